========================================
Run 009: first placements of both levels
========================================

1. Run
======

The slice and the top were placed with ``make layout`` (slice floorplan,
grid, scan swap and stitching, global and detailed placement, slice views,
then the top on those views), first at 32 open bins and then, at commit
8035f73, at 24 open bins with eight top core chains. Timing is at SS with
5% derates, 27 ps setup uncertainty and ideal clocks.

2. Top timing and the spine
===========================

The first top placements missed the clock by 32 to 209 ps. The worst paths
joined the engine buffers in the north strip to the tracker in the spine,
across the 125 um upper row of slices. Fencing the tracker, the dispatch or
the engine buffers into one strip made timing worse (-780 to -2,385 ps),
because the fences split logic that talks across both strips, so no fence
was kept. Widening the spine from 30.2 to 40.5 um gave the spine logic room
near the crossbar and brought the top to met timing. The north and south
strips are 10.8 and 5.4 um.

3. Scan chains
==============

At six top core chains the top's 14,840 flops gave chains of 2,447 flops,
over the limit of 2,000. The top now has eight core chains (scan ports 57
wide), which hold 1,835 or 1,836 flops each.

4. Results
==========

The results at 24 bins are listed below.

=====  ==========  ========  ====================  ================  =========
level  WNS (ps)    TNS (ps)  die (um)              utilization       cells
=====  ==========  ========  ====================  ================  =========
slice  +97.4       0         129.924 x 118.260     50.0% at start    31,139
top    +47.8       0         554.148 x 295.380     82% with slices   61,132
=====  ==========  ========  ====================  ================  =========

The slice's worst paths are logic depth in the packer (23 to 25 stages);
the top's are placement on the tracker's wires across the upper row. Hold
and the clock tree were not judged here.

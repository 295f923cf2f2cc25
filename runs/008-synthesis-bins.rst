==========================================
Run 008: slice size against open bins
==========================================

1. Run
======

The slice was synthesized at every accepted number of open bins with
``make synth-slice BINS=N``, which edits a copy of the package, on the RTL of
commit 7f9dd95 (the slice as first committed). The aim was the setting that
comes nearest the planned 25,000 instances per slice.

2. Results
==========

The counts of synthesis are listed below. Slack is the synthesis estimate
after layout repair, from ideal clocks and fan-out wires.

==========  =========  ======  ===========  ==========  =====  ==============
open bins   instances  flops   clock gates  area (um2)  SLVT   estimate (ps)
==========  =========  ======  ===========  ==========  =====  ==============
24          27,375     10,041  526          8,360       5.7%   -21
32          30,570     11,109  582          8,947       5.0%   -15
40          35,578     12,255  638          9,688       8.9%   -19
48          37,737     13,451  694          10,246      5.4%   -24
==========  =========  ======  ===========  ==========  =====  ==============

Each bin costs about 400 instances and 134 flops. The fixed part is large:
2,048 flops of slot links, the four packer lanes with 16 open quads, and
the 256-slot pool. So even 24 bins stays 9% above the plan, and
``BINS_PER_SLICE`` was set to 24 (commit 8035f73). The top, synthesized
with the slices as black boxes, has 43,399 instances and 14,840 flops,
against a plan of 17,000; 9,100 of those flops are the four output merges'
link buffers of 8 quads per slice.

3. What follows
===============

The 24-bin slice still reaches 3.53 quads per cycle in the workload run,
so the setting costs no throughput there. The overflow rate at 24 bins on
other workloads was not measured. The size overrun of both levels is listed
as open in the README. The first synthesis of an earlier RTL gave 41,932 to
57,928 instances. The slice then moved its load multiplexers behind clock
gates, which brought the counts down to the table above.

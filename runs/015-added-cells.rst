====================================================
Run 015: cells added by layout, by class and cause
====================================================

1. Run
======

The first design's top grew from 43,111 synthesized cells to 76,094
placed ones, and its slice carried 2,927 hold buffers for 10,041 flops.
The cells that layout added were counted by class and stage on the layouts
of runs 010 and 012, and each class was traced to a cause. The fixes went
into commit f9e3be9 (router settings) and commit 309a362 (flow). Both
levels of the revised base were then built with them (run 014).
The tables below come from ``scripts/added_cells.py``, which compares the
synthesized netlist with the final DEF by instance name and reads the class
from the name that each repair step gives its cells. The first design's
slice is counted from the same analysis of run 010's layout, whose DEF was
not kept.

2. Causes and fixes
===================

Scan order against the clock tree. Stitched by location after the first
global placement, 71% of the top's scan links (10,567 of 14,831) joined
flops on different leaves of the clock tree. Across leaves the 5% early
and late derates on up to 470 ps of unshared clock path ate the hold
margin, and 9,892 of the top's 11,662 hold buffers (2,671 of the slice's
2,927) sat on scan links. No link within one leaf needed a buffer. The
chains are now stitched again after the clock tree is built, by walking
the tree, with the same heads, tails, lengths and port buffers, and the
design rules are repaired again with the scan inputs live. Scan-link hold
buffers fell to 70 at the top and 56 in the slice (run 012 layouts, old
RTL), and the shift simulation flushes every chain.

Crosstalk buffering. The router's repairs buffer and size every net of the
top's spine, which runs between and over the slices, against crosstalk
from its neighbours. No limit asks for it and sign-off times without
crosstalk. For 39 ends short by 22 ps at most on the global routes, the
repair inserted 11,804 buffers and resized 13,459 cells, against no buffer
and 5,811 resized cells with the cures off (a router setting in
``tools/pnr_settings.tcl``).

Hold padding past the margin. The slow-corner hold passes also padded ends
that already met the 10 ps margin: 871 buffers for 21 ends at the top and
533 buffers for 801 ends in the slice. They now repair only ends that miss
it, as the fast-corner passes did.

Constant nets hidden from repair. ``scan_en`` is held by case analysis in
both modes, so the timer gave its net no wire load, the enable tree reached
1.1 ns of slew and was taken apart by repair, which the crosstalk buffers
had masked. The enable now gets a design-rule repair with the case
analysis lifted and is then kept from later repairs. One tie cell that fed
16 port buffers across 430 um was split into one tie per buffer.

Input-port registers, not fixed. About 1,100 hold buffers of the top stand
at its link-input registers. The input budget counts from the mean clock
arrival at the port registers, and the check gets no credit for the clock
path that the register shares with that mean, so the derates on about
470 ps of insertion cost about 45 ps of hold. Six tree settings (skew
bound, larger buffers, cluster size, slew targets, buffer spacing) lowered
the insertion by 30 ps at most, and most made hold worse. The constraints
stay as the specification sets them.

3. Added cells
==============

The table below gives the cells of each class in the final layout, with
fill and taps left out.

=========================  ============  ============  ============  ============
class                      top, run 012  top, run 014  slice, 010    slice, 014
=========================  ============  ============  ============  ============
synthesized                43,119        44,243        27,369        31,658
kept as synthesized        23,511        23,604        27,140 (1)    18,039
resized                    19,437        19,900        (1)           13,202
removed                    171           739           229           417
setup buffers              5,953         5,455         905           1,395
design-rule buffers        12,387        710           0             3
hold buffers               6,491         1,230         1,009         3
hold delay cells           5,173         1,204         1,918         202
clock tree                 1,124         1,185         874           984
port buffers               951           943           338           338
scan-enable tree           399           657           177           510
tie cells                  460           472           305           304
rebuilt logic              216           153           105           388
placed                     76,102        55,513        32,771        35,368
=========================  ============  ============  ============  ============

(1) The analysis of run 010 counted kept and resized cells together.

Hold cells (buffers and delay cells) fell from 11,664 to 2,434 at the top
and from 2,927 to 205 in the slice, and design-rule buffers at the top from
12,387 to 710. The rest of the top's growth is the placer's timing-driven
buffering of high-fanout nets in dispatch and the crossbar (5,455) and
sizing (19,900 cells resized, most of them on the placement's first
repair).

4. Slack and power
==================

The figures below come from the whole sign-off runs named.

==================  ============  ============  ============  ============
figure              top, run 012  top, run 014  slice, 010    slice, 014
==================  ============  ============  ============  ============
setup at SS         +8.1 ps       +40.9 ps      +67.7 ps      +64.2 ps
hold (worst)        +3.2 ps       +4.0 ps       +1.3 ps       +2.9 ps
power at TT         401.6 mW      406.9 mW      47.7 mW       48.4 mW
==================  ============  ============  ============  ============

The top's runs 012 and 014 differ in RTL as well as in flow, so its
power compares two designs. The slice's hold margin stays thin at FF, on
a bank's write data.

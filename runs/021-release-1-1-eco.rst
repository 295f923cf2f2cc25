=========================================================
Run 021: release 1.1 as an ECO on the 1.0 layouts
=========================================================

1. Run
======

Release 1.1 fixes the livelock of design review T13. The fix is the patch
``eco/livelock/rtl.patch`` of three slice modules (``spc_slice``,
``spc_slice_input``, ``spc_tile_match``): the send-back rule acts only on a
record behind the failed one in its stream, and only the first record of W
may take the bypass register (review V2). It applies to the base RTL for
``base11`` and after the coarse-pixel patch for ``final11``. Each revision
was laid out as an ECO on the routed databases of its 1.0 parent, with the
netlist ECO stages of the final revision (``make REVISION=base11 rev-slice
rev-top``, ``make REVISION=final11 rev-slice rev-top``), in the build of
run 017, whose 1.0 layouts were not rebuilt. The layouts come from commit
090cc23 (patch and flow as at commit 226c6cd). The slices were then signed
off in whole runs with ``--release``, and every configuration was recorded
with ``--record`` on the checks that give the recorded figures (bench, size,
placement, routing, power, slack, constrained and exceptions).

A first version of the patch had no rule for the bypass register and a
second one added a wake at the end of a bin's hold. The review cases showed
the first to leave the first record of W waiting for 2,397 cycles (V2), and
the second's wake to come one cycle ahead of the bin event that already
wakes the records (V4), so it was taken out again. Both were laid out and
their slice runs stopped; the figures below are of the third.

2. What the ECO changed
=======================

The table below gives the ECO stage's counts against the 1.0 parent
(``changes.rpt`` of each ``eco`` stage) and the scan chains' changes.

==========================  ==============  ==============  ==============  ==============
figure                      slice, base11   slice, final11  top, base11     top, final11
==========================  ==============  ==============  ==============  ==============
cells added                 424             415             60              15
cells removed               51              74              0               0
cells resized               15              25              63              33
cells moved                 1               0               0               0
nets rerouted (ECO stage)   30              73              75              50
flops gone, added           22, 7           22, 7           0, 0            0, 0
utilization, 1.0 parent     54.4%           54.6%           24.3%           24.4%
utilization, 1.1            54.7%           54.9%           24.3%           24.4%
==========================  ==============  ==============  ==============  ==============

The top's RTL is unchanged, so its netlist change took no gate (0 of 62,452
inputs with another signal), and the top's cells were added and resized by
the timing repair against the new slice views. The slice's 22 flops gone
are the engine and tile of the failed record, which the tile match no
longer compares; the 7 added are the entry of the last pick, its valid bit,
and the stream and first-record bits of the tile match.

The slowest paths out of and into the tile match's registers at SS, from
the sign-off netlists and parasitics (``make tile-match-paths``), are these.

=====================================  ==========  ==========
path                                   1.0 base    base11
=====================================  ==========  ==========
from the tile match's registers        +95.0 ps    +92.7 ps
into the tile match's registers        +92.5 ps    +74.0 ps
=====================================  ==========  ==========

The path into the tile match is the slice input's pick, which now also
selects the stream and first-record bits; the tile match's own cycle lost
2.3 ps. Both paths end at registers of the tile match and the bin table
that the 1.0 layout already had.

3. Sign-off
===========

The slices' whole runs with ``--release`` (folders
``build/signoff/spc_slice-base11`` and ``spc_slice-final11``) passed 29 of
30 checks each and failed only ``record``, because ``runs/signoff.csv`` had
no rows for the new configurations yet. Among them ``frozen`` found 0
changes of pins, pin order and outline against the 1.0 DEF, ``equiv``
proved the routed netlist equal to the synthesized one (11,074 registers),
``rtl`` the synthesized netlist equal to the patched RTL, and ``goals`` the
outline within 16,930 um2 (16,928). The record runs then wrote the rows.
The figures are these.

=============================  ==================  ==================  ==================  ==================
figure                         slice, base11       slice, final11      top, base11         top, final11
=============================  ==================  ==================  ==================  ==================
setup slack at SS              +63.8 ps            +50.3 ps            +39.5 ps            +6.5 ps
hold slack                     +3.6 ps             +4.0 ps             +4.0 ps             +4.0 ps
static IR drop                 0.39%               0.39%               not run             not run
power, workload at TT          48.4 mW             48.3 mW             406.9 mW            405.3 mW
synthesized, placed cells      32,014, 35,744      32,126, 35,913      44,235, 55,567      44,091, 55,743
mutants, all and control       96.7%, 90%          96.7%, 90%          not run             not run
coverage, lines and branches   100%, 99.7%         100%, 99.7%         not run             not run
DRC and LVS                    clean               clean               not run             not run
=============================  ==================  ==================  ==================  ==================

The final11 top's setup slack fell from the +36.0 ps of the 1.0 final
top to +6.5 ps. Its RTL is unchanged, but the timing ECO on its routed
database, run against the new slice views, resized 62 cells (41 of them
down) and inserted 2 hold buffers, and the worst path is now internal to
the top: from ``batch_mask[4]`` through the tracker's ripple adder of the
next owned id to ``u_seq_tracker.g_engine[3].open_next[13]``. The base11
top kept +39.5 ps (+40.9 ps in release 1.0).

The slices' mutants that survive are those of release 1.0 (bit 20 of
``OVERFLOW`` and two link gates' reset terms). No mutant of the new logic
survived: those drawn in the first-record and stream logic were caught by
the ``large`` and ``pick`` runs.

The slice runs read the bench of commit 090cc23 with the review cases of
``large`` and ``hot``; the record runs read that of commit fa73b28, whose
``tags`` run ends with the livelock case (``+livelock``), which passed on
both revisions.

4. Equivalence
==============

The equivalence tool proved the tops' synthesized netlists of base11 and
final11 equal to their RTL, with the slice as a black box. On the slice it
gave no answer: the synthesized netlist of base11 ran 429 s and the routed
one 1,126 s, and both ended with no relation found between the registers.
The same check proves the 1.0 base slice in 8 s. Named resets and
registers chosen after the reset (a weaker claim) were tried on the routed
netlist and gave no answer either. The slices' equivalence therefore rests
on the sign-off command's ``rtl`` and ``equiv`` checks above.

5. Not checked
==============

The tops' whole runs (DRC, LVS, IR drop, mutants, gate-level simulation,
levels and the rest) were not made in this run; they are part of the
clean-clone run of ``make signoff RELEASE=1``. Flat timing, the own checks,
the netlist simulations and the hand-off views were not made here either.

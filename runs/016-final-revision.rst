==========================================================
Run 016: final revision as an ECO on the base, release 1.0
==========================================================

1. Run
======

The final revision is the frozen base RTL (commit 482f0ee) with the
coarse-pixel drop of ``eco/coarse`` applied to a copy: edits of eight
existing modules (``rtl.patch``, 86 changed lines) and one new module,
``spc_coarse_mode``. It was laid out as an ECO on the base's routed
databases of run 014 (``make REVISION=final final-slice final-top``) and
signed off with ``signoff/spc_slice_final.toml`` and
``signoff/spc_top_final.toml``, whose ``[frozen]`` tables keep pins, pin
order and outline against the base's DEF. The figures below come from the
flow of commit 107eac1 and the sign-off runs named in section 4.

With coarse mode off, the final RTL runs every bench run with the base's
figures and cycle counts (workload 3,251 cycles, unaligned mesh 3.510).
In coarse mode the workload mesh gives ``quads_per_cycle_coarse`` 1.381,
with 1.88 coarse pixels per record and 3.47 coarse quads per stamp, against
the specification's estimates of 1.9 and 3.5.

2. ECO stages
=============

Each level has two stages in ``flow/LEVEL/eco.tcl``. ``eco_scan`` swaps
the final netlist's flops to scan flops and stitches them in the base's
chain order, taken from the base's chain report, with the new flops at the
ends (slice: 38 flops added to the seven chains, top: 72). ``eco`` opens
the base's routed database, removes the fillers, and lets the router's
netlist change take that netlist: registers, blocks and ports pair by name,
nets that still carry the new netlist's signals keep their cells and wires,
and only the logic whose function changed is replaced. The new cells are
legalized with every unchanged cell locked, the changed nets are routed
globally, design rules and failing setup paths are repaired, and the
changed nets are routed in detail. The base's timing ECO on extracted wires
and the final checks follow as in the base. Outline, SRAMs, slices, pins
and grid are found by query and written before and after the change.

The router's netlist change reported the following.

==========================================  =============  =============
figure                                      slice          top
==========================================  =============  =============
inputs of registers, blocks and ports       47,095         62,740
of which with another signal                187            314
nets proved equal to the new netlist's      3,991          5,187
registers added                             38             72
cells of the base removed, of all           53 of 37,765   30 of 59,701
cells added                                 246            124
==========================================  =============  =============

Three causes were found and fixed on the way:

* The repair of the new logic first resized 4,599 cells of the slice, most
  of them on paths that met, because the router sizes every cell before
  detailed routing. It is now limited to failing paths (68 cells).
* Nets whose pins changed were rerouted whole with every net of their
  cell, and the top's eight slices each lost the wires of all their pins
  when quad bit 124 became read (2,998 nets). Only the nets of changed pins
  are rerouted now (91).
* The slice's first sign-off run failed only its clock check: the new
  register ``lane_coarse``, which drives the quad port, took a clock leaf
  arriving 57.7 ps before the mean of the port registers (bound 45.45 ps).
  New port registers more than 20 ps from their clock's mean are now moved
  to the leaf within 40 um that carries the same clock through buffers and
  arrives nearest the mean (``lane_coarse``: 158.8 ps to 216.4 ps at
  placement estimates, mean 202.3 ps). The clock check then passed.

3. What the ECO changed
=======================

The table below compares each final layout with the base layout it started
from, as the ECO stage counts it. Utilization is the standard-cell area
without fillers over the core less the SRAMs (slice) or less the slices and
SRAMs (top).

==========================  ==============  ==============
figure                      slice           top
==========================  ==============  ==============
cells added                 250             242
cells removed               53              30
cells resized               67              78
cells moved                 1               0
nets rerouted (ECO stage)   157             91
hold cells of timing ECO    11              5
utilization, base           54.4%           24.3%
utilization, final          54.6%           24.4%
==========================  ==============  ==============

The slice's allowance was 2,000 instances and 54% of the outline. The drop
took 197 more cells after the ECO stage and 0.2 points of utilization,
against the specification's estimate of 111 instances (section 13.8). The
floorplan check, which counts the cells without taps, gives 54.1% for the
final slice against 53.9% for the base. Sign-off's ``frozen`` check, which
compares the final DEF with the base's after the timing ECO as well,
counted the changes below.

==========================  ==============  ==============
figure (sign-off)           slice           top
==========================  ==============  ==============
cells added                 261             249
cells removed               53              30
cells resized               67              191
cells moved                 13              4
nets rerouted               885             2,355
pins, pin order, outline    0 changes       0 changes
==========================  ==============  ==============

Sign-off counts a net as rerouted wherever its wires differ from the
base's, so its counts include the nets that the detailed router rerouted
around the changed ones, and the sizing of the timing ECO.

4. Sign-off
===========

Each revision of each level was signed off in a whole run with
``--record`` and then with ``--release``, which compares its figures with
the record and allows nothing open. The table below gives the figures of
the final revision's record runs (folders ``build/signoff/spc_slice-final``
and ``spc_top-final-record``), with the base's of run 014 beside them.

=============================  ==================  ==================  ==================  ==================
figure                         slice, base         slice, final        top, base           top, final
=============================  ==================  ==================  ==================  ==================
verdict                        PASS                PASS                PASS                PASS
setup slack at SS              +64.2 ps            +50.3 ps            +40.9 ps            +36.0 ps
hold slack                     +2.9 ps             +3.9 ps             +4.0 ps             +4.0 ps
static IR drop                 0.39%               0.39%               1.21%               1.20%
power, workload at TT          48.4 mW             48.3 mW             406.9 mW            405.3 mW
mutants, all and control       96.7%, 80%          96.7%, 80%          90%, 85%            86.7% and 80%
coverage, lines and branches   100%, 99.7%         100%, 99.7%         100%, 99.6%         100% and 99.6%
DRC                            clean               clean               clean               clean, 360 of 1,798 windows
=============================  ==================  ==================  ==================  ==================

The release runs of this run were ``spc_slice-base-release2`` (commit
fbfa8ce), ``spc_top-base-release`` (commit d88ed10) and
``spc_slice-final-release`` (commit 7bab258), each of which gave ``SIGNOFF
PASS``. The final top's (``spc_top-final-release``, commit fbfa8ce) was cut
off in its mutation and DRC checks when the machine was shut down, and gave
no verdict. All four release runs were made again, from a clean clone, in
run 017. Flat timing of the final revision (``make
REVISION=final flat-timing``) read setup +41.4 ps at SS and hold +3.5 ps at
FF in both modes. The own checks of outline, rows, channels, pins, layers,
SLVT share (slice 2.0%, top 10.7%, all 3.4%) and macros held against the
base pass on the final layouts, and so do the shift simulation of all 57
chains (longest 1,861 flops) and the reset simulations of both levels.
``make handoff REVISION=final`` wrote the final views, and ``make
read-views`` read both revisions back: 56 arcs a corner within the limits
(worst +8.55 ps, pessimistic, at SS), and equal slice and top LEFs.

Two runs were lost on the way: a whole run of the final top stopped when
the disk filled with old sign-off folders, and the next was ended by the
out-of-memory killer while three sign-off runs went side by side. Neither
had failed a check.

The final slice's mutation draw put one mutant in ``spc_coarse_mode`` and
two more in the drop's edits (the slice's mode register and the load flag
that holds picks). The first run left the mode wait's mutant and the load
flag's mutant alive; the better tests of commit 218a5e9 catch both, and
the only survivor of the 30 is bit 20 of ``OVERFLOW``.

5. Not done
===========

* The hold of picks before a slice's first load is tested only in a window
  of three ring cycles of the reset's timing, found on the RTL.
* The pipeline model of the specification's section 12 has no coarse mode.

=====================================================================
Run 031: release 1.3, recorded figures and make signoff RELEASE=1
=====================================================================

1. Run
======

The run was made in one clone of the repository under ``/work``, with
``build/`` linked to an empty folder and an empty HOME, in three parts:

1. ``make signoff RELEASE=1 RECORD=1`` on commit 6f34d24, from 17:13 to
   18:03. It built every layout of releases 1.0 to 1.3 from the sources
   (the 1.3 slices as ECOs from 17:20 to 17:24, the tops from 17:41 to
   17:52) and ran the steps after them, but each of the four sign-off runs
   stopped at once: the sign-off command refuses ``--record`` together with
   ``--release`` ("CI and releases compare figures with the record; write
   it in a run of your own"), so the own checks and the tile-match report,
   which read the sign-off folders, failed too. The ECO equivalence, the
   netlist simulations, the hand-off views and their read-back passed.
2. ``signoff run signoff/CONFIG.toml --record`` on the same layouts, for
   each configuration of release 1.3, from 18:09 to 18:50: once with
   ``--only design,bench,size,placement,parasitics,power,corners,slack,constrained,exceptions``
   and once with ``--only routing`` (the check that gives the wire length),
   each in a folder of its own. Every check that ran passed. The rows that
   they wrote into ``runs/signoff.csv`` were committed as d283f54, with as
   many figures for each configuration as release 1.2 has.
3. The clone was brought to commit d283f54, which changes
   ``runs/signoff.csv`` alone, and ``make signoff RELEASE=1`` ran from
   18:51 to 21:25 (2 h 34 min). Make found every layout current, since no input of a
   layout stage had changed, and ran every step after the layouts.

The SHA-256 sums of the DEFs and routed netlists of the twelve layouts of
releases 1.0 to 1.2 equal those listed in run 026. The 1.3 layouts equal
those of the working tree's build of the same sources (first 16 digits,
DEF and netlist).

=============================  ================  ================
layout                         DEF               netlist
=============================  ================  ================
base13 slice                   9d39bff26744deeb  85d830af4bbdaa8d
base13 top                     81061f88ce5db543  95f12c254ac5ba0b
final13 slice                  426d07d43f96abe2  d837e0d69395fca2
final13 top                    4a2a1c55fc222072  6715c6bb34c40dae
=============================  ================  ================

=============================  ========  ========  ==========  ===============
step of part 3                 start     end       minutes     result
=============================  ========  ========  ==========  ===============
layouts, all releases          18:51     18:52     1           current, exit 0
parasitics of the 1.2 slices   18:51     19:02     10, 10      exit 0
base13 slice sign-off          18:52     19:17     25          ``SIGNOFF PASS``
final13 slice sign-off         18:52     19:19     27          ``SIGNOFF PASS``
equivalence, base13, final13   18:52     18:56     3 and 1     equivalent
base13 top sign-off            19:20     20:11     51          ``SIGNOFF FAIL``, record
final13 top sign-off           20:11     21:05     54          ``SIGNOFF PASS``
base13 own checks              20:11     20:56     45          every check
final13 own checks             21:05     21:18     12          every check
tile-match paths               20:56     21:18     1 each      exit 0
netlist simulations            20:57     21:19     under 1     exit 0
hand-off, base13 and final13   20:58     21:19     under 1     exit 0
read-back and bad views        21:20     21:25     6           exit 0
=============================  ========  ========  ==========  ===============

The script ended with one failed step, the base13 top's sign-off, which
passed 30 checks and failed ``record`` on one figure: ``power_mw: 408.5,
recorded as 19.377``. The first record run of part 2 had run the top's
power before the slices' own runs existed in the clone, so it counted the
top's cells alone. ``signoff run ... --only power --record`` on each top,
after the slices' runs, recorded 408.5 mW and 407.0 mW (commit 9e34e25,
from 20:37 to 20:46); the final13 top's record check, at the end of its
run, read the corrected file and passed. The base13 top was then signed off
again with ``--release`` in a folder of its own
(``build/signoff/spc_top-base13-release2``), with the clone brought to
commit 9e34e25, from 20:48 to 21:10, when the kernel stopped it for
memory (exit 137) while the final13 top's run filled the machine. A new
run on the idle machine (``build/signoff/spc_top-base13-release3``), from
21:46 to 22:38, ended::

    SIGNOFF PASS spc_top-base13: 31 passed; not applicable: antenna, rebuilt, faults

with every figure of the first run, the record's 32 items included, and
the same draw of mutants. This time the command proved mutant 10 (tag bit
0 of the input crossbar) equivalent, which the first run had left as a
survivor, so the signed-off figure reads 28 of 30 (93.3%) on that proof,
and 27 of 30 (90%) without it. The own checks, the
tile-match report and the hand-off views of base13 read the folder of the
run whose only failure was that record item; their inputs are the same
layouts and parasitics. Besides the run, the machine
ran the own checks' bad inputs (section 5) and, from 17:13 to 17:15, the
four-state runs of section 4 in the same clone, at the lowest priority.

2. Results
==========

The ``record`` check found every figure of the four runs within the rows
of part 2.

=============================  ==============  ==============  ==============  ==============
figure                         slice, base13   slice, final13  top, base13     top, final13
=============================  ==============  ==============  ==============  ==============
verdict with ``--release``     PASS            PASS            PASS (2nd run)  PASS        
setup slack at SS              +50.3 ps        +40.2 ps        +22.6 ps        +33.6 ps
hold slack                     +3.1 ps         +3.9 ps         +3.0 ps         +3.8 ps
synthesized cells              31,972          32,047          44,036          44,186
cells in the routed netlist    36,273          36,532          55,517          55,637
static IR drop (worst rail)    0.391%          0.391%          1.213%          1.209%
power, workload at TT          48.6 mW         48.5 mW         408.5 mW        407.0 mW
mutants, all and control       29/30, 18/20    29/30, 18/20    28/30, 18/20    28/30, 17/20
mutants caught (percent)       96.7%, 90%      96.7%, 90%      93.3%, 90%      93.3%, 85%
coverage, lines and branches   100%, 99.72%    100%, 99.73%    100%, 99.59%    100%, 99.60%
DRC deck, judged markers       0               0               0               0
bench runs, time in all        90 s            114 s           85 s            100 s
=============================  ==============  ==============  ==============  ==============

The sign-off runs ended with these lines::

    SIGNOFF PASS spc_slice-base13: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_slice-final13: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL spc_top-base13 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spc_top-final13: 31 passed; not applicable: antenna, rebuilt, faults

The ``lock`` check compared the four locked limits files and found none
changed. The ``frozen`` check passed at both levels of both revisions
against the 1.0 layouts, and ``goals`` found the outlines within the
locked areas. The ``crossings`` check passed at both levels. The DRC deck
ran on 37 of the slice's 182 windows and 360 of the top's 1,798; the
markers of the rules that stock blocks also break are not judged by the
sign-off command. The equivalence steps proved both tops equal to their
patched RTL with the slices as boxes and scan held off, and the chain of
block proofs passed on both slices.

The own checks passed at both revisions::

    PASS  flat func SS  setup WNS +22.6 ps, TNS 0.0 ps, 0 failing endpoints   (base13)
    PASS  flat shift SS setup WNS +717.3 ps, TNS 0.0 ps, 0 failing endpoints  (base13)
    PASS  flat func FF  hold WNS +1.5 ps, TNS 0.0 ps, 0 failing endpoints     (base13)
    PASS  flat shift FF hold WNS +1.5 ps, TNS 0.0 ps, 0 failing endpoints     (base13)
    PASS  flat func SS  setup WNS +33.6 ps, TNS 0.0 ps, 0 failing endpoints   (final13)
    PASS  flat shift SS setup WNS +708.1 ps, TNS 0.0 ps, 0 failing endpoints  (final13)
    PASS  flat func FF  hold WNS +0.8 ps, TNS 0.0 ps, 0 failing endpoints     (final13)
    PASS  flat shift FF hold WNS +0.8 ps, TNS 0.0 ps, 0 failing endpoints     (final13)
    PASS  total  0.391% + 1.213% = 1.604% (at most 3%)                       (base13)
    PASS  total  0.391% + 1.209% = 1.600% (at most 3%)                       (final13)
    PASS  macros_held  6 macros at the base's places and orientations, die ( 0 0 ) ( 136296 124200 )
    PASS  macros_held  8 macros at the base's places and orientations, die ( 0 0 ) ( 579960 307260 )

The macro check compared each 1.3 layout with its 1.0 ancestor's, and
passed at both. The floorplan and top checks passed as well. The SLVT
shares were 2.8%, 10.5% and 4.0% (base13) and 3.3%, 10.3% and 4.4%
(final13) of slice, top and all cells (at most 35%).

The scan simulations flushed the seven chains of each slice and all 57
chains of each top (longest 1,852 flops in base13, 1,861 in final13), the
reset simulations passed at both levels of both revisions, and the broken
netlists of base13 failed as expected (``SCAN FAIL 1 of 7 chains``,
``RESET FAIL 4 outputs unknown after reset``). ``make read-views`` read
the views of both revisions back at SS, TT and FF, found 56 of 56 arcs
within the limit at each corner (worst +8.59 ps, the ``ring_in_flit``
setup arc at SS), and passed; the bad views were rejected.

The tile-match and pick paths of the report were these (SS, sign-off
parasitics; each revision beside its 1.2 parent, whose figures equal run
030's).

=====================================  ==========  ==========  ==========  ==========
path                                   base12      base13      final12     final13
=====================================  ==========  ==========  ==========  ==========
from the tile match's registers        +43.5 ps    +66.3 ps    +41.2 ps    +42.3 ps
into the tile match's registers        +52.9 ps    +82.7 ps    +46.5 ps    +64.2 ps
into the release registers (pick)      +55.7 ps    +76.1 ps    +71.5 ps    +56.2 ps
into the pick registers                +262.7 ps   +262.2 ps   +258.4 ps   +259.1 ps
=====================================  ==========  ==========  ==========  ==========

The final13 top's setup slack, +33.6 ps, is below final12's +42.7 ps; the
path was not read in this run.

3. Mutants
==========

The survivors are those of runs 027 and 030: in both slices
``u_quad_out.overflow_count[20]`` and two reset terms of the bin writer's
link gates; in both tops the clock gate clocked by the inverted clock, a
reset term of the bin writer's link gates, the tracker's
``next_entry_hit`` term and the ring node's ``!snap_ack_ring`` term (in
the ring's request logic, a line that ``eco/ringreset`` leaves as it was),
in the base13 top's first run tag bit 0 of the input crossbar, and in the final13 top
the packer's ``emit_record`` in coarse mode. In the final13 top the command
proved one drawn mutant equivalent, so its 28 of 30 (93.3%) rests on that
proof; without it the figure reads 27 of 30 (90%). The base13 top's first
run left the same mutant of the input crossbar undecided (27 of 30, 90%),
and its second run proved it equivalent (28 of 30, 93.3%), so the figure
of each top rests on that one proof. The table gives the second run's
figure for the base13 top. The command set aside by rule and redrew 20 (base13) and
21 (final13) mutants in the tops, and each top's figure lists one drawn
mutant as set aside.

4. Four-state runs with the ring node checks
============================================

All 16 runs of ``tb/runs.txt`` (with the revision's plusargs of
``designs/REV/spc_top.json`` where it gives them) ran on base13 and final13
in the four-state simulator with ``+ring_node_checks``, so that the
crossing checks of ``tb/spc_counters.sv`` ran in every run and every ring
node, with seed 1, at 2 threads, by ``make sim-bench`` in the clone of
commit 6f34d24. All 32 ended ``BENCH PASS`` with no error.

Earlier on the same day, from the working tree with the same bench and
patches, the ``core_reset`` and ``ring_reset`` runs failed on base12 and
final12 (release 1.2) as the crossing checks require: in ``core_reset``
all nine nodes reported ``status_held changed ... in a core cycle in which
snap_ack went from 0 to 0`` (or from 1 to 0) at the core reset, and in
``ring_reset`` all four kinds of check fired: ``status_ring copied
status_held while the core's snap_ack was 0`` at the setup's core reset
(the fault of a core reset inside the snapshot's copy window), ``cfg_held
changed ... in which load_ack went from 0 to 0`` at the ring reset in all
nine nodes, ``status_ring changed ... outside the snapshot handshake``
during the ring reset, and ``status_held changed`` at the later core
reset. These four runs stand in CI as the listed miss
``bench_ring_node_1_2``.

5. Bad inputs of the own checks
===============================

``make REVISION=base13 own-checks-bad`` ran in the same clone during the
base13 top's sign-off. Each of the seven own checks rejected its bad input
with its own line (port off the south edge, overfull core, lower row not
mirrored, SLVT over its share, IR drop over the slice share, SRAM moved
against the base, flat run without parasitics).

6. Not checked
==============

The crossing checks judge the handshake's rules in a simulation without
delays; no simulation here shows a mixed or metastable copy, and the
sign-off command's ``crossings`` check, which also passed on release 1.2,
sees the structure of each crossing but not when a reset may change a held
register. The checks ran on the resets of the ``core_reset`` and
``ring_reset`` runs and of the other runs, at the bench's phases of the two
clocks only. The clock-ratio bound of the load handshake (Sevan-SPC
specification, section 8) is derived, not simulated. The sign-off
command's DRC deck ran on a sample of windows, as it does by default.

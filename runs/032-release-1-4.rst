=====================================================================
Run 032: release 1.4, the snapshot handshake out of the core reset
=====================================================================

1. Cause and fix
================

In releases 1.0 to 1.3 a core reset reached the core's side of the ring
node's status snapshot handshake. In release 1.3 the reset raised
``snap_ack`` with no request and started the request synchronizer as set.
A core reset of four to seven ``clk`` cycles that began within about a
ring cycle after the core dropped ``snap_ack`` put the handshake out of
phase: the core withdrew the acknowledge that its reset had raised, the
ring raised its next request on a stale low sample, and the core answered
that request with a new ``status_held`` while the ring's acknowledge
synchronizer still carried the withdrawn acknowledge. The ring then copied
``status_held`` 1.3 to 2.1 ns after it changed, in every snapshot until the
next reset. Without delays the copies are clean, which is why the
sign-off's bench passed release 1.3; with crossing delays inside the
909 ps maximum-delay bound a copy can mix old and new bits.

The patch ``eco/snapshot``, applied after ``eco/ringreset``, takes
``u_sync_snap_req``, ``snap_ack`` and ``status_held`` out of the core
reset. The acknowledge now rises with a capture only on a synchronized
request and falls only once the request has dropped, so ``status_held``
never changes between the ring's first sample of the acknowledge and its
copy. The ring's reset clears the request, so the acknowledge settles low
before the ring leaves its reset (specification, section 8). No flop is
added or removed, and ports, registers, formats and ring cycles are
unchanged.

The bench's ``core_reset`` run gained 112 core resets, of 4 to 7 cycles,
started 0 to 27 core cycles after a ring edge, and the ring node checks a
fifth rule: at each copy, ``snap_ack`` must have stayed high since the
first stage of the ring's acknowledge synchronizer sampled it. On base13
and final13 the run fails in all nine nodes::

    ERROR cycle 621: spc_tb.dut.u_ring_node: status_ring copied status_held at 563.337 ns
      on a withdrawn acknowledge (snap_ack fell at 559.489 ns, after the ring's first
      synchronizer stage sampled it high at 555.337 ns)

together with the older rule ``status_ring copied status_held while the
core's snap_ack was 0`` (18 errors in each run). On base14 and final14 it
passes.

2. Run
======

The run was made in one clone of the repository under ``/work``, with
``build/`` linked to an empty folder and an empty HOME, in four parts. The
steps are those of ``scripts/signoff.sh`` (``make signoff RELEASE=1``),
started one by one in the script's order by a shell script outside the
repository, so that the recorded figures could be written between them.

1. At commit 818fc25 the layouts of releases 1.0 to 1.4 were built from
   empty with the make targets of the script's layout steps, from 00:55 to
   02:02. The DEFs of the 1.0 to 1.2 layouts equal those listed in run
   026, the DEFs of the 1.3 layouts those of run 031, and the 1.4
   layouts equal those of the working tree's build of the same sources
   (first 16 digits, DEF and netlist, below).
2. With the clone at commit a1fe784 (the testbench and CI of release 1.4),
   ``signoff run signoff/spc_slice_REV.toml --record`` ran for each 1.4
   slice, once with ``--only
   design,bench,size,placement,parasitics,power,corners,slack,constrained,exceptions``
   and once with ``--only routing``, each in a folder of its own, from
   01:15 to 01:35. The rows were committed as 4ac0047.
3. At 4ac0047 both slices were signed off with ``--release`` side by side,
   from 01:36 to 02:04, in the folders that the script uses. The tops'
   figures were then recorded the same way, with ``power`` and ``routing``
   in a run of their own after the slices' runs, since the top's power
   counts the slices' own runs (base14 from 01:53 to 02:25, final14 from
   02:15 to 02:46), and committed as bcdced7 and 3e6c9d4.
4. The base14 top was signed off with ``--release`` from 02:36 (commit
   bcdced7) to 03:25, and the final14 top from 03:25 (commit 3e6c9d4) to
   04:19, one at a time. The equivalence steps, the netlist
   simulations and the parasitics of the 1.3 slices ran from 02:16 to
   02:34, the own checks, tile-match reports and hand-off views of each
   revision after its top's sign-off, and the read-back at the end.

=============================  ================  ================
layout                         DEF               netlist
=============================  ================  ================
base14 slice                   2860616d2758779f  e3cdf943eadf9786
base14 top                     7902e3278d2d9660  7731dd277c9fa16a
final14 slice                  e1a1f19863ad9594  5774a554cb593a1e
final14 top                    3ae2c63031f50872  7985d07e4ba2bafa
=============================  ================  ================

3. Results
==========

The ``record`` check found every figure of the four release runs within
the recorded rows. The table gives the main figures beside release 1.3's
(run 031).

=============================  ==============  ==============  ==============  ==============
figure                         slice, base14   slice, final14  top, base14     top, final14
=============================  ==============  ==============  ==============  ==============
verdict with ``--release``     PASS            PASS            PASS            PASS
setup slack at SS              +53.6 ps        +51.1 ps        +21.8 ps        +29.8 ps
  (release 1.3)                (+50.3 ps)      (+40.2 ps)      (+22.6 ps)      (+33.6 ps)
hold slack                     +3.7 ps         +3.7 ps         +3.8 ps         +3.8 ps
synthesized cells              32,113          32,247          43,926          44,185
cells in the routed netlist    36,272          36,530          55,522          55,656
registers                      11,219          11,257          14,968          15,040
static IR drop (worst rail)    0.391%          0.391%          1.213%          1.209%
power, workload at TT          48.6 mW         48.5 mW         408.5 mW        407.0 mW
mutants, all and control       29/30, 18/20    29/30, 18/20    28/30, 18/20    27/30, 17/20
mutants caught (percent)       96.7%, 90%      96.7%, 90%      93.3%, 90%      90.0%, 85%
coverage, lines and branches   100%, 99.72%    100%, 99.73%    100%, 99.59%    100%, 99.60%
DRC deck, judged markers       0               0               0               0
bench runs, time in all        100 s           105 s           88 s            101 s
=============================  ==============  ==============  ==============  ==============

The register counts equal release 1.3's, since the patch removes reset
logic and no flop. Synthesis maps the whole patched RTL again, so the
synthesized cell counts move by more than the ring node's change (slice
+141 and +200, top -110 and -1 against release 1.3). The netlist ECO
places the cells that changed and keeps the rest of the 1.3 layout.

The sign-off runs ended with these lines::

    SIGNOFF PASS spc_slice-base14: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_slice-final14: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_top-base14: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spc_top-final14: 31 passed; not applicable: antenna, rebuilt, faults

The ``lock`` check compared the four locked limits files and found none
changed. The ``frozen`` check passed at both levels of both revisions
against the 1.0 layouts. The DRC deck ran on 37 of the slice's 182 windows
and 360 of the top's 1,798; the markers of the rules that stock blocks also
break are not judged by the sign-off command. The worst setup path of both
tops is dispatch's grant into the slice-input credit counters, from
``g_ge[1].u_ge_input.occupied[4]`` (base14) and
``g_ge[0].u_ge_input.dispatched[4]`` (final14) to
``u_dispatch.credit_count``.

The own checks passed at both revisions::

    PASS  flat func SS  setup WNS +21.8 ps, TNS 0.0 ps, 0 failing endpoints   (base14)
    PASS  flat shift SS setup WNS +717.3 ps, TNS 0.0 ps, 0 failing endpoints  (base14)
    PASS  flat func FF  hold WNS +1.2 ps, TNS 0.0 ps, 0 failing endpoints     (base14)
    PASS  flat shift FF hold WNS +1.2 ps, TNS 0.0 ps, 0 failing endpoints     (base14)
    PASS  flat func SS  setup WNS +29.8 ps, TNS 0.0 ps, 0 failing endpoints   (final14)
    PASS  flat shift SS setup WNS +707.7 ps, TNS 0.0 ps, 0 failing endpoints  (final14)
    PASS  flat func FF  hold WNS +3.7 ps, TNS 0.0 ps, 0 failing endpoints     (final14)
    PASS  flat shift FF hold WNS +3.7 ps, TNS 0.0 ps, 0 failing endpoints     (final14)
    PASS  total  0.391% + 1.213% = 1.604% (at most 3%)                       (base14)
    PASS  total  0.391% + 1.209% = 1.600% (at most 3%)                       (final14)
    PASS  macros_held  6 macros at the base's places and orientations, die ( 0 0 ) ( 136296 124200 )
    PASS  macros_held  8 macros at the base's places and orientations, die ( 0 0 ) ( 579960 307260 )

The SLVT shares were 2.8%, 10.5% and 4.1% (base14) and 3.7%, 10.3% and
4.7% (final14) of slice, top and all cells (at most 35%).

The scan simulations flushed the seven chains of each slice (longest 1,844
flops in base14, 1,850 in final14) and all 57 chains of each top (longest
1,852 and 1,861), the reset simulations passed at both levels of both
revisions, and the broken netlists of base14 failed as expected (``SCAN
FAIL 1 of 7 chains``, ``RESET FAIL 4 outputs unknown after reset``).
``make read-views`` read the views of both revisions back at SS, TT and
FF, found 56 of 56 arcs within the limit at each corner (worst +8.59 ps,
the ``ring_in_flit`` setup arc at SS of final14), and passed; the bad views
were rejected, and a slice LEF rewritten without change was accepted.

The tile-match and pick paths of the report were these (SS, sign-off
parasitics; each revision beside its 1.3 parent, whose figures equal run
031's).

=====================================  ==========  ==========  ==========  ==========
path                                   base13      base14      final13     final14
=====================================  ==========  ==========  ==========  ==========
from the tile match's registers        +66.3 ps    +66.3 ps    +42.3 ps    +58.1 ps
into the tile match's registers        +82.7 ps    +82.6 ps    +64.2 ps    +73.9 ps
into the release registers (pick)      +76.1 ps    +76.0 ps    +56.2 ps    +82.6 ps
into the pick registers                +262.2 ps   +263.2 ps   +259.1 ps   +259.2 ps
=====================================  ==========  ==========  ==========  ==========

The final14 top's flat hold slack at FF is +3.7 ps, against +0.8 ps in
final13; base14 reads +1.2 ps (base13 +1.5 ps).

4. Mutants
==========

The survivors in both slices are those of runs 027 to 031:
``u_quad_out.overflow_count[20]`` and two reset terms of the bin writer's
link gates. In both tops the clock gate clocked by the inverted clock, a
reset term of the bin writer's link gates, the tracker's
``next_entry_hit`` term and the ring node's ``!snap_ack_ring`` term
survived, and in the final14 top also the packer's ``emit_record`` in
coarse mode and tag bit 0 of the input crossbar. The command proved that
last mutant equivalent in both 1.3 tops in run 031; here it survived in
the final14 top, and in the base14 top the command set it aside by its
rule for mutants that change only RAM pins, unused reads, word order or
scan mode, and drew another. No mutant was proved equivalent in this run.
Each top listed one mutant that hung in each draw, which the command
counts as caught.

A copy of base14's RTL with the ``!snap_ack_ring`` term stuck at 1, as the
drawn mutant has it, was run outside the sign-off with the ring node checks
on. The ring then raises its next request while the acknowledge is still
high, and the ``core_reset``, ``ring_reset``, ``workload`` and
``batch_write`` runs each failed at cycle 75 in all nine nodes with
``status_ring copied status_held while the core's snap_ack was 0``. The
mutant survives only the sign-off's bench, which cannot read the nodes.

5. Four-state runs with the ring node checks
============================================

All 16 runs of ``tb/runs.txt`` ran on base14 and final14 in the four-state
simulator with ``+ring_node_checks``, with seed 1, by ``make sim-bench``
in the working tree at commit a1fe784, and so did, at commit bcdced7 with
the same testbench and RTL patches, ``pick`` with
``+idwrap`` and ``tags`` with ``+livelock``, as the designs' bench lists
them. All 36 ended ``BENCH PASS`` with no error; ``core_reset`` took 6,433
cycles against 1,808 before the sweep. The ``core_reset`` run failed on
base13 and final13 (18 errors each, the new rule and the older copy rule
in all nine nodes) and still fails on base12 and final12 with
``u_ring_node: status_held changed from``, now in two nodes before the
bench stops at 20 errors. The sign-off's bench passed with the new
``spc_tb.sv`` in all four release runs.

The sweep starts each reset a whole number of core cycles after a ring
edge, but the phase of the snapshot handshake at that moment depends on
the resets before it. An instrumented copy of the bench, not kept, counted
where the resets fell after the core's last drop of ``snap_ack``: on
base14 at 9 of the 16 pairs of length (4 to 7 cycles) and offset (1 to 4
core cycles) in the window in which release 1.3 fails, 24 resets in all,
and on base13 at 11 pairs before the handshake first went out of phase.
The same copy showed that resets of seven cycles also trigger the fault in
release 1.3. The sweep ran at the rated clocks and with seed 1 only.

6. Bad inputs of the own checks
===============================

``make REVISION=base14 own-checks-bad`` ran in the same clone during the
final14 top's sign-off. Each of the seven own checks rejected its bad input
with its own line (port off the south edge, overfull core, lower row not
mirrored, SLVT over its share, IR drop over the slice share, SRAM moved
against the base, flat run without parasitics).

7. Not checked
==============

``make signoff RELEASE=1`` was not run as one command: its steps ran one by
one, each with the script's own command, in the script's order, apart from
the netlist scan and reset simulations, which ran before the tops'
sign-off, where the script runs them after it; they read only the
layouts. No simulation with delays was run on the crossings, so no torn
copy was shown on release 1.3 or ruled out on release 1.4 beyond the
handshake rules that the checks test.

8. CI
=====

After the release run, ``.ci/run`` ran in a clean clone of commit b70a241
with an empty HOME on the otherwise idle machine, and ended::

    11 listed misses run (signoff/pending)
    41 passed, 0 failed

in 4,153 s. The four sign-off steps of the 1.4 configurations took 486,
1,091, 608 and 1,281 s, and both ``core_reset`` runs of release 1.3 failed
as the listed miss ``bench_ring_node_1_3`` requires.

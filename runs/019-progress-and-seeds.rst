========================================================
Run 019: progress check, W-record probe and twenty seeds
========================================================

1. Run
======

The livelock of design review T13 showed only as the drain time-out of one
case of the ``hot`` run. Every bench run now also checks progress at
the top's ports, with the bound of Sevan-SPC specification, section 5.7.
A cycle counts when fragments are outstanding, every quad port is ready,
and every engine is either held by the design (a record to send and no
link credit) or has sent every record it was given. The count restarts
when a quad leaves or an engine gets a credit back, and the run fails at
2,048. The check reads only the ports and the bench's own state, so it
runs in the sign-off's bench and on netlists.

The runs of ``make sim-bench`` also compile a probe in the counter file,
which reads each slice's input entries and quad credits. It fails a run
when a W record is not written or bypassed within 2,048 cycles in which
its slice's quad port has a credit, and prints the longest wait as
``FIGURE w_record_wait_max``. The sign-off's bench leaves that file out.

The sign-off's bench takes twelve runs, so the livelock case now also ends
the ``tags`` run when ``+livelock`` is given, on primitives counted from
the run's own state. The sign-off benches of base11 and final11 give it,
and those of release 1.0 do not, since that RTL carries the livelock. The
``livelock`` run stays as a short repeat from reset, and
``+no_livelock_bound`` drops the case's own 256-cycle bound so that the
progress check alone judges it.

The figures below come from the bench of commit 29def01, whose code equals
that of commit db7a31e (the later commits change a comment and the
specification). Four-state runs used ``make sim-bench`` with
``TOOL_THREADS=1`` and a ``SIM_DIR`` of their own, two at a time. The
two-state runs used scratch sign-off configurations in
``build/signoff_seeds``, each a copy of the top's base11 or final11
configuration whose design file lists the twelve runs with ``+seed=N``,
run as ``signoff run build/signoff_seeds/REV_sN.toml --only bench -j 1
--out build/signoff/hb-seeds-REV-sN``, four at a time.

2. Release 1.0
==============

The table below gives the first failure of each check on the RTL of
release 1.0, seed 1. The third row uses the sign-off's file list, without
the counter file, and the others that of ``make sim-bench``.

====================================  ===========  ==========================================================
run                                   revisions    first failure
====================================  ===========  ==========================================================
``livelock``                          base, final  livelock bound at cycle 557
``livelock``, ``+no_livelock_bound``  base, final  W-record probe at cycle 2,321, progress check at 2,376
the same, sign-off's file list        base, final  progress check at cycle 2,376
``tags``, ``+livelock``               base, final  livelock bound at cycle 18,489
``tags``, ``+livelock``,              base         W-record probe at cycle 20,253, progress check at 20,308
``+no_livelock_bound``
====================================  ===========  ==========================================================

The progress check stopped the base revision's run with this line::

    ERROR cycle 2376: no progress for 2048 cycles: 26 fragments outstanding, every quad port ready, ge0 done, ge1 done, ge2 done, ge3 done, last quad out in cycle 328, last credit in cycle 269

and the probe, 55 cycles earlier, once for each of the three waiting
records of primitive 24 (entries 1 to 3)::

    ERROR cycle 2321: slice 1: W record of primitive 24 in slice-input entry 1 not written or bypassed in 2048 cycles in which the quad port takes quads

In the ``tags`` run the case reached the same loop at primitive 2456,
with the message of the ``livelock`` run. The livelock bound's message
still comes first in the ``livelock`` run, as CI's listed miss expects.

Without ``+livelock`` the twelve runs of seed 1 passed on both revisions of
release 1.0 in the four-state simulator, with the cycle counts of run 018
(``hot``: 30,279 cycles), and the base top's sign-off bench passed
(``signoff run signoff/spc_top.toml --only bench``, 16 of 16 items), so
the new checks leave the release's own runs passing.

3. Seeds
========

All twelve runs draw their stimulus from the seed (mesh cuts, coverage,
tiles and draw states). The ``livelock`` run draws only the tile and
draw state of its empty primitives, which dispatch drops, and was run with
each seed as well. Each run was made with seeds 1 to 20 on base11 and
final11, with ``+coarse`` on final11's ``workload`` and ``hot`` runs as in
its sign-off. The table below gives the four-state results, with the
longest stop that the progress check counted and the longest wait of a W
record that the probe saw, over both revisions and all seeds.

================  ============  ============  ===============  ===================
run               base11        final11       longest stop     longest W wait
================  ============  ============  ===============  ===================
``workload``      20 of 20      20 of 20      3                279 (final11)
``batch1``        20 of 20      20 of 20      0                3
``overlap``       20 of 20      20 of 20      24               283
``large``         20 of 20      20 of 20      7                363
``hot``           20 of 20      20 of 20      131 (final11)    228
``pick``          20 of 20      20 of 20      24               195
``backpressure``  20 of 20      20 of 20      2                164
``core_reset``    20 of 20      20 of 20      22               202
``ring_reset``    20 of 20      20 of 20      20               289
``batch_write``   20 of 20      20 of 20      49               3
``tags``          20 of 20      20 of 20      49               123
``unaligned``     20 of 20      20 of 20      0                178
``livelock``      20 of 20      20 of 20      49               49
================  ============  ============  ===============  ===================

Both bounds of 2,048 cycles were met at least 5.6 times over. A run took
1.0 to 4.4 s, compilation included.

The table below gives the two-state results, one sign-off configuration
per seed and revision. Every configuration ended with ``PASS  bench  16
of 16 items passed``, and every run gave the same cycle count as the
four-state run of its seed, so both simulators drove the same stimulus.

=========  ==============  ======  ===========  ============  ====================
revision   configurations  runs    passed       longest stop  runs' time in all
=========  ==============  ======  ===========  ============  ====================
base11     20              240     240          49            45 to 61 s
final11    20              240     240          131           66 to 81 s
=========  ==============  ======  ===========  ============  ====================

Every configuration's runs took longer than the 40 s that sign-off advises
for its gate-level and mutation runs, as in run 018. No run hung or failed
in either simulator.

4. Not checked
==============

The progress check does not count cycles in which the bench holds an
engine back or an engine stops inside a primitive, since W may then wait
for the bench. A stop of the design in such a phase is caught only by the
case's own drain bound or the watchdog. The probe counts a cycle when the
slice's quad credits are not zero, which is how it reads "the quad port
takes quads".

Not run: the slice's sign-off bench (the same runs at ``dut.u_slice0``),
the gate-level simulations, coverage and mutants with the new bench, the
final revision's sign-off bench of release 1.0, and release 1.0 with seeds
other than 1. CI was not run. The protocol models were not changed.

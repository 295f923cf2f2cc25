==========================================================
Run 020: W-record probe and twenty seeds of release 1.1
==========================================================

1. Run
======

Since run 019 the livelock fix of release 1.1 lets only the first record
of W in the slice input take the bypass register (Sevan-SPC design review,
finding V2), and the bench gained the V2 case of the ``large`` run, the V4
and V7 cases of the ``hot`` run and the ``id_wrap`` run (V1). The seeds of
run 019 ran on the older RTL and bench, so they were run again on
base11 and final11.

Two bench changes came first.

* The W-record probe of the counter file now counts the cycles of its
  slice's own activity, in which the slice sends a quad on its link
  (``quad_valid``), the packer reads a bank (``read_enable``) or a record
  is written into a bin (``bank_write``), while a W record waits in the
  slice input. It fails at 4,096 such cycles and prints the longest wait
  as ``FIGURE w_record_wait_max``, as Sevan-SPC specification, sections
  5.7 and 11, count the drains. Until now it counted the cycles in which
  the slice's quad port had a credit and failed at 2,048.
* ``expect_watermark`` compared ``WATERMARK`` with the id sign-extended
  from 16 bits, so that it could not pass for an id of 32,768 or more. The
  expected value is now the id modulo 65,536, and the ``id_wrap`` run's
  own copy of the check, which worked around it, was dropped.

The bench of the four-state runs is that of commit cf0ae37. The two-state
runs were started from commit 5cf8473, whose sign-off bench files equal
those of cf0ae37 (the later commits change only the counter file, which the
sign-off's bench leaves out, and the specification). The RTL of base11 and
final11 is that of commit fa73b28, patched by ``make`` from ``rtl/``,
``eco/coarse`` and ``eco/livelock``.

Four-state runs used ``make sim-bench REVISION=REV TEST=RUN SEED=N
TOOL_THREADS=1`` with a ``SIM_DIR`` of their own and ``PLUSARGS`` holding
the run's plusargs and ``--build-threads 1``, one at a time. The two-state
runs used scratch sign-off configurations, each a copy of
``signoff/spc_top_base11.toml`` or ``spc_top_final11.toml`` whose design
file lists the twelve runs with ``+seed=N``, run as ``signoff run
build/signoff_seeds/REV_sN.toml --only bench -j 1 --out
build/signoff/hb3-seeds-REV-sN``, three and later four at a time.

2. Bench changes on release 1.0
===============================

The table below gives the first failure of each run on the RTL of release
1.0, seed 1, with the probe of run 019 and with the new one. The base and
final revisions gave the same lines, except that run 019 ran the fourth
row on the base revision alone.

=========================================  =====================================  =====================================
run                                        probe of run 019                       new probe
=========================================  =====================================  =====================================
``livelock``                               livelock bound at cycle 557            livelock bound at cycle 557
``livelock``, ``+no_livelock_bound``       probe at cycle 2,321 (wait 2,101),     progress check at cycle 2,376,
                                           progress check at 2,376                longest W wait 41
``tags``, ``+livelock``                    livelock bound at cycle 18,489         livelock bound at cycle 18,489
``tags``, ``+livelock``,                   probe at cycle 20,253, progress        progress check at cycle 20,308,
``+no_livelock_bound``                     check at 20,308 (run 019)              longest W wait 126
``large``                                  V2 order at cycle 2,049, probe at      V2 order at cycle 2,049, V2 wait at
                                           4,084 (wait 2,399), V2 wait at 4,442   4,442, longest W wait 598
=========================================  =====================================  =====================================

Once the livelock of release 1.0 has formed, its slice is idle. The two
records of W are sent back in turn by the tile match, no quad leaves and no
bank is read or written, so the new probe counts nothing more while they
wait. These runs still
fail, by the case's own 256-cycle bound and, with ``+no_livelock_bound``, by
the progress check at the ports::

    ERROR cycle 2376: no progress for 2048 cycles: 26 fragments outstanding, every quad port ready, ge0 done, ge1 done, ge2 done, ge3 done, last quad out in cycle 328, last credit in cycle 269

In the V2 case of the ``large`` run on release 1.0, record 1 of W waits
2,397 clock cycles while the 598 records behind it bypass, which is 598
cycles of slice activity. The probe was seen to fail on a scratch copy of
the bench with the case lengthened to 4,500 records, which was not
committed. On the base revision of release 1.0 it stopped record 1 at
4,096 cycles of activity, and on base11 the run passed with a longest wait
of 88::

    ERROR cycle 18424: slice 3: W record of primitive 256 in slice-input entry 1 not written or bypassed in 4096 cycles of slice activity

``expect_watermark`` was checked by running every run of the bench with
seed 1, and ``tags`` with ``+livelock``, ``livelock`` with
``+no_livelock_bound`` and ``workload`` and ``hot`` with ``+coarse`` on the
final revisions, on base, final, base11 and final11 before and after the
change (68 runs each). Every run gave the same verdict, first error and
cycle count. On scratch copies of the bench, the ``id_wrap`` run's check
at primitive 32,832 failed with the old comparison and with the new one
expecting an id one too high::

    ERROR cycle 9028: id wrap, culled primitives with qd2 held: WATERMARK reads 32832, expected -32704 (engines at 32832 32848 32864 32880)
    ERROR cycle 9028: id wrap, culled primitives with qd2 held: WATERMARK reads 32832, expected 32833 (engines at 32832 32848 32864 32880)

3. Seeds
========

Each run was made with seeds 1 to 20 on base11 and final11, with
``+coarse`` on final11's ``workload`` and ``hot`` runs and ``+livelock`` on
``tags`` as the sign-off benches give them. The ``livelock`` and
``id_wrap`` runs, which stand outside the sign-off's twelve, were run with
each seed as well. The table below gives the four-state results, with the
longest stop that the progress check counted and the longest wait of a W
record that the probe saw, over both revisions and all seeds, and the
revision and seed of the first run that reached it.

================  ============  ============  ====================  ====================
run               base11        final11       longest stop          longest W wait
================  ============  ============  ====================  ====================
``workload``      20 of 20      20 of 20      3 (final11, 1)        269 (final11, 1)
``batch1``        20 of 20      20 of 20      0                     1
``overlap``       20 of 20      20 of 20      24 (base11, 4)        261 (base11, 19)
``large``         20 of 20      20 of 20      17 (base11, 1)        380 (base11, 6)
``hot``           20 of 20      20 of 20      131 (final11, 1)      293 (base11, 5)
``pick``          20 of 20      20 of 20      24 (base11, 3)        175 (base11, 20)
``backpressure``  20 of 20      20 of 20      2 (base11, 1)         226 (base11, 10)
``core_reset``    20 of 20      20 of 20      22 (base11, 1)        180 (base11, 4)
``ring_reset``    20 of 20      20 of 20      20 (base11, 10)       254 (base11, 8)
``batch_write``   20 of 20      20 of 20      49 (base11, 1)        2
``tags``          20 of 20      20 of 20      49 (base11, 1)        129 (base11, 4)
``unaligned``     20 of 20      20 of 20      0                     189 (base11, 4)
``livelock``      20 of 20      20 of 20      49 (base11, 1)        38 (base11, 1)
``id_wrap``       0 of 20       0 of 20       2                     1
================  ============  ============  ====================  ====================

The progress check's bound of 2,048 cycles was met at least 15 times over,
and the probe's bound of 4,096 at least 10 times over. A run took 0.7 to
6.2 s, compilation included.

Every ``id_wrap`` run failed with the same first error, in cycle 19,282
of 19,454, on both revisions and with every seed. The run draws nothing from the
seed that changes its course (seeds 1 and 2 gave the same log), and it is
the listed miss of design review V1::

    ERROR cycle 19282: qd2 quad tile (34,0) position (0,0) coverage 0001: pixel 0 of primitive 32832 left before older primitive 48

The table below gives the two-state results, one sign-off configuration
per seed and revision. Every configuration ended with ``PASS  bench  16
of 16 items passed``, and every run gave the same cycle count as the
four-state run of its seed, so both simulators drove the same stimulus.

=========  ==============  ======  ======  ============  =================  ===================
revision   configurations  runs    passed  longest stop  runs' time in all  configuration time
=========  ==============  ======  ======  ============  =================  ===================
base11     20              240     240     49            48 to 56 s         187 to 223 s
final11    20              240     240     131           64 to 71 s         211 to 246 s
=========  ==============  ======  ======  ============  =================  ===================

Every configuration's runs took longer than the 40 s that sign-off advises
for its gate-level and mutation runs, as in runs 018 and 019. No run of the
twelve, nor the ``livelock`` run, hung or failed in either simulator.

4. Not checked
==============

The probe counts no cycle in which its slice is idle, so a W record that
waits in an idle slice is judged by the progress check alone, which reads
only the ports and skips cycles in which the bench holds an engine. The
specification's section 5.7 says that the packer reads or writes a bank,
while the bin writes that its count includes come from the bin writer. The
probe reads ``bank_write``, which is the bin writer's write.

Not run: the slice's sign-off bench (the same runs at ``dut.u_slice0``),
the gate-level simulations, coverage and mutants with the new bench,
release 1.0 with seeds other than 1, and ``id_wrap`` in the two-state
simulator, which is not among the sign-off's runs. CI was not run. The
protocol models were not changed.

=================================================
Run 023: the slice model's T13 case at the ports
=================================================

1. Run
======

The slice pipeline model reaches the loop of design review T13 from a
record that finds no bin, and the bench's livelock case reaches it from a
held bin. The ``tags`` run now ends, when ``+livelock`` is given, with four
missing-bin cases after the held-bin case (Sevan-SPC specification, section
11). Each case fills slice 1 with younger records, lets the bin of tile A
be picked while ``qd1`` is held, and queues record 1 and the two stamps 2a
and 2b of primitive 17 behind the closed bin. Once W reaches record 1, it
bypasses, W moves to 17, and ``qd1`` takes a quad in every second cycle
from a delay of 0 to 3 cycles. The quads of primitive 17 must leave within
38 cycles of the quad of record 1, which is 3 cycles for each record of W
once nothing older holds it (section 5.7) and the 32 cycles of a lone
release. ``+no_held_bin_case`` leaves the held-bin case out, so that the
new cases can be judged on release 1.0.

The exact cycles of the model cannot be forced at the ports, and the case
differs from the model in three ways.

* Record 1 is the W record when it finds no bin, so it bypasses behind the
  closed bin of A instead of waiting and being written later. 2a first
  fails for the busy bypass register, not for a missing bin and slot.
* The slot frees that set the phase of the loop come from the read of A's
  own closed bin, not from another tile. A second drained tile would leave
  two free bins, and the free-bin candidate then no longer leaves and
  returns.
* After the drain, the loop is kept going by the single free bin of the
  slice, whose candidate leaves and returns in alternate cycles while the
  tile match is busy, as in the held-bin case. The model used wakes from
  outside the slice.

All runs were made from commit f50ad2e with ``make sim-bench REVISION=REV
TEST=RUN SEED=1 TOOL_THREADS=1`` and a ``SIM_DIR`` of their own, four at a
time, with the plusargs of ``designs/base11`` and ``designs/final11``
(``+livelock`` on ``tags``, ``+coarse`` on final11's ``workload`` and
``hot``). The RTL of base11, final11 and final was patched by ``make``
from ``rtl/``, ``eco/coarse`` and ``eco/livelock``.

2. Release 1.0
==============

The table below gives the first failure of the ``tags`` run with
``+livelock`` on the RTL of release 1.0, seed 1. The base and final
revisions gave the same lines and cycles.

====================================================  ======================================================
plusargs                                              first failure
====================================================  ======================================================
``+livelock``                                         held-bin case, livelock bound at cycle 18,489
``+livelock +no_held_bin_case``                       missing-bin case, delay 2, bound at cycle 20,677
``+livelock +no_held_bin_case +no_livelock_bound``    progress check at cycle 22,704
====================================================  ======================================================

The cases with delays 0 and 1 passed on this RTL, with the quads of
primitive 17 two cycles after the quad of record 1. At a delay of 2 the
bound stopped the run with these lines::

    ERROR cycle 20677: records of W behind a missing bin, delay 2: livelock, primitive 2577 has fragments left 38 cycles after record 1 left qd1
    ERROR cycle 20677: records of W behind a missing bin, delay 2: tile (117,1) pixel (0,0) still holds primitive 2577

and without the bound the progress check stopped it::

    ERROR cycle 22704: no progress for 2048 cycles: 232 fragments outstanding, every quad port ready, ge0 done, ge1 done, ge2 done, ge3 done, last quad out in cycle 20639, last credit in cycle 20656

The W-record probe did not fire, since the looping slice neither reads,
writes nor sends a quad. A trace of the slice's signals on the base
revision, taken with a scratch probe outside the repository, showed 2a and
2b in the tile match in alternate cycles, each sent back for the failure of
the other, with the bypass register empty, no bank read and the free-bin
candidate valid in every second cycle. The delay-2 case also failed in the
same way with seeds 2, 3 and 4 on the base revision, and base11 passed the
``tags`` run with ``+livelock`` with those seeds.

3. Release 1.1
==============

The table below gives every run of ``tb/runs.txt`` on base11 and final11,
seed 1, with the run's cycles, the longest stop that the progress check
counted and the longest wait of a W record that the probe saw (in cycles of
slice activity).

================  ====================  ====================  ============  ============
run               base11                final11               longest stop  W wait
================  ====================  ====================  ============  ============
``workload``      PASS, 3,251           PASS, 3,251           0 and 3       1 and 269
``batch1``        PASS, 1,790           PASS, 1,790           0             1
``overlap``       PASS, 19,185          PASS, 19,185          17            127
``large``         PASS, 5,315           PASS, 5,315           17            88
``hot``           PASS, 34,041          PASS, 64,739          34 and 131    276
``pick``          PASS, 1,821           PASS, 1,821           15            173
``backpressure``  PASS, 1,949           PASS, 1,949           2             125
``core_reset``    PASS, 1,808           PASS, 1,808           22            97
``ring_reset``    PASS, 2,811           PASS, 2,811           9             118
``batch_write``   PASS, 5,042           PASS, 5,042           49            2
``tags``          PASS, 22,794          PASS, 22,794          49            126
``unaligned``     PASS, 6,538           PASS, 6,538           0             3
``livelock``      PASS, 695             PASS, 695             49            38
``id_wrap``       FAIL, 19,454          FAIL, 19,454          2             1
================  ====================  ====================  ============  ============

In the ``tags`` run each missing-bin case sent the quads of primitive 17
two cycles after the quad of record 1, against the bound of 38. The new
cases lengthen the run from 18,626 to 22,794 cycles on base11, and the run
took 2.1 to 2.5 s with compilation. ``id_wrap`` failed as the
specification lists it, with the later primitive sent first::

    ERROR cycle 19282: qd2 quad tile (34,0) position (0,0) coverage 0001: pixel 0 of primitive 32832 left before older primitive 48

The sign-off's two-state bench of the top was run on both revisions with
``signoff run signoff/spc_top_base11.toml --only bench -j 2`` and the same
for final11. Both ended with ``PASS  bench  16 of 16 items passed``, and
the ``tags`` run printed the same four notes at the same cycles as the
four-state run. The runs took 53 s (base11) and 72 s (final11) in all,
over the 40 s that sign-off advises for its gate-level and mutation runs,
as in run 020.

4. Seeds of the tags run
========================

After the merge, the ``tags`` run with ``+livelock`` was run with seeds 1
to 20 on base11 and final11 at commit 321b0fc, in the four-state simulator
(``make sim-bench REVISION=REV TEST=tags SEED=N PLUSARGS=+livelock``, 40
runs) and in the sign-off's two-state simulator (four scratch
configurations of the top listing ``+test=tags +livelock +seed=N``, run
with ``signoff run CONFIG --only bench -j 1``). Every run passed. The runs
took 22,758 to 22,838 cycles, the longest stop that the progress check
counted was 49 cycles and the longest W-record wait 129 cycles of slice
activity. The other runs did not change since run 020.

5. Not checked
==============

The case reproduces the loop at one delay of four. The other delays pass
on release 1.0, and a change of the slice's timing could move the loop to
another delay or out of the sweep. The bound is measured from the quad of
record 1 at ``qd1``, which leaves a few cycles after the bypass register
is empty, so it is looser than section 5.7 by the latency of the merge.
Not run by this run: the slice's sign-off bench, the whole
sign-off, gate-level simulations, coverage and mutants with the new bench,
CI, and the protocol models, which were not changed.

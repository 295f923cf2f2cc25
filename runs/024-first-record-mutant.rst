==========================================================
Run 024: the first record of W in every slice of the bench
==========================================================

1. Cause
========

The mutation check of the base11 top (``signoff run
signoff/spc_top_base11.toml``) left mutant 3 of its ``all`` draw alive::

    3,all,survived: spc_slice_input.sv:296: u_slice4.u_slice_input.older[81] inverted in 'j != i && watermark_entry[j] && older[j][i]', in the logic of u_slice4.u_slice_input.first_watermark

The mutant changes the choice of the first record of W in the slice input
of slice 4 (Sevan-SPC specification, section 5.7). The ``older`` matrix is
packed as ``[ENTRIES-1:0][ENTRIES-1:0]`` with 13 entries, so bit 81 is
``older[6][3]`` (6 x 13 + 3), and the mutant inverts whether entry 6 is
seen as older than entry 3 when the first record of W is chosen for entry
3. The V2 case of the ``large`` run sends its records of W to slice 3
alone, so no fault of that logic in another slice was seen. A mutant of
the same logic in slice 3 (``older[115]``, which is ``older[8][11]``,
mutant 27) was caught by that case.

2. Fix
======

The ``large`` run now ends with a second case after the V2 case
(Sevan-SPC specification, section 11). Primitive 16 (engine 1) opens all
24 bins of every slice, and primitive 0 (engine 0) sends 160 single-pixel
records to other tiles of each slice, 1,280 in all. The records come in
runs of 1 to 48 for one slice drawn at random, so each slice input fills
while its run arrives and drains to a varying depth while the other slices
take theirs. Entries are refilled from the lowest free one, so the order
in which the 13 entries hold records of W keeps changing. Every record
must bypass, the quads of each slice must leave its port in the order in
which its records were sent, and each record must leave within 32 cycles
of becoming the first record of W in its slice. The design was not
changed.

The bench was changed at commits b21f86c and 893c74b, and commit 36b2afe
changed only the case's comment. The first version used runs of 1 to 16
records and 100 records per slice, which the sweep of section 3 showed to
be too few.

3. Runs
=======

All runs below were made from commit 893c74b, except the first two rows of
the sweep, which used the bench of commit b21f86c and a working copy with
runs of 1 to 40 records. The mutant and the sweep were run on scratch copies of the base11 RTL from ``make rtl-rev
REVISION=base11``, outside the repository.

The slices are eight instances of one module with no parameter, so an edit
of ``spc_slice_input.sv`` alone cannot single out slice 4. The mutant was
therefore applied to a copy of the module (``spc_slice_input_mutant``,
with ``older[j][i]`` replaced by ``older[j][i] ^ (j == 6 && i == 3)`` in
the first-record loop), used by a copy of ``spc_slice`` that the copied
top instantiates as ``u_slice4`` alone. The ``large`` run, seed 1, in the
four-state simulator (``make sim-bench`` with ``BENCH_FILES`` naming the
copied files) failed on it. The V2 case on slice 3 passed, and the new
case stopped. With entry 3 of slice 4 holding the oldest record of W and
entry 6 a younger one, the mutant leaves no entry counted as the first, so
that record can never bypass::

    NOTE  cycle 5040: records of W bypassing: 600 records left, 0 out of order, first record 17 cycles after its offer, longest wait as first record of W 17 cycles (record 0)
    ERROR cycle 7747: no progress for 2048 cycles: 1469 fragments outstanding, every quad port ready, ge0 held, ge1 done, ge2 done, ge3 done, last quad out in cycle 5699, last credit in cycle 5695

The sign-off's own run of mutant 3 stopped at the same cycle. On the
unmutated base11 and final11 the ``large`` run passed with this note from
the new case::

    NOTE  cycle 9408: records of W bypassing in every slice: 1280 records left in 3738 cycles, 0 out of order, longest wait as first record of W 19 cycles (slice 0, record 106)

A second scratch copy inverted, or held at 0, one ``older[j][i]`` term of
the first-record loop, chosen by plusargs for one slice, and ran the
``large`` run in the sign-off's two-state simulator with the sign-off's
options, for each of the 156 ordered pairs of entries of slice 4. The
table below gives how many were caught.

====================================  ==========================  ================
bench                                 inverted                    held at 0
====================================  ==========================  ================
runs of 1 to 16, 100 per slice        151 of 156                  not run
runs of 1 to 40, 120 per slice        155 of 156                  not run
runs of 1 to 48, 160 per slice        156 of 156                  31 of 156
====================================  ==========================  ================

The first bench left (4,6), (4,7), (5,7), (8,11) and (9,11) alive, and the
second (9,11). An inverted term is caught as soon as the entry that holds
the oldest record of W has the other entry holding a younger one, because
the stall above follows. A term held at 0 changes only the case in which
the other entry holds the oldest record of W and the entry the second
oldest, which may then take the bypass register out of turn. Both entries
are picked in alternate cycles while the register is busy, and with every
port ready the register frees in the cycle in which the oldest record is
in the tile match nearly every time, so the second record seldom gets the
register. The 31 caught terms failed the order check. This half of the
pairs is listed as a weakness in section 6.

4. Mutation check
=================

``signoff run signoff/spc_top_base11.toml --only mutants -j 4 --out
build/signoff/mut-top-base11`` ran with the new bench in 1,344 s and ended
with ``PASS  mutants  2 of 2 items passed`` and ``SIGNOFF PARTIAL``, as
``--only`` gives. It did not ask for the layout. The table below compares
it with the release run's check of the same draw.

=================  ======================================  ======================================
draw               release run                             this run
=================  ======================================  ======================================
``all``            26 of 30 (86.7%), 3, 9, 10 and 14 live  28 of 30 (93.3%), 9 and 14 live
``control``        18 of 20 (90%), 93 and 108 live         18 of 20 (90%), 93 and 108 live
=================  ======================================  ======================================

Mutant 3 is caught by the ``large`` run. Mutant 10 (a tag bit of the input
crossbar) was proved equivalent in this run and replaced by mutant 31,
which was caught, so that change of the score comes from the proof and not
from the bench. Mutants 9, 14, 93 and 108 are the survivors of the top
that the README lists, and mutant 20 was set aside by the sign-off's rule
for a RAM's idle pins, as before.

5. Bench runs
=============

Every run of ``tb/runs.txt`` was run on base11 and final11 with ``make
sim-bench REVISION=REV TEST=RUN SEED=1 TOOL_THREADS=1`` and a ``SIM_DIR``
of its own, three at a time, with the plusargs of ``designs/base11`` and
``designs/final11`` (``+livelock`` on ``tags``, ``+coarse`` on final11's
``workload`` and ``hot``). The table below gives the verdict, the cycles
and the wall time with compilation.

================  ==========================  ==========================
run               base11                      final11
================  ==========================  ==========================
``workload``      PASS, 3,251, 1.6 s          PASS, 3,251, 1.6 s
``batch1``        PASS, 1,790, 1.4 s          PASS, 1,790, 1.3 s
``overlap``       PASS, 19,185, 2.3 s         PASS, 19,185, 2.2 s
``large``         PASS, 9,680, 1.6 s          PASS, 9,680, 1.7 s
``hot``           PASS, 34,041, 2.6 s         PASS, 64,739, 3.6 s
``pick``          PASS, 1,821, 1.1 s          PASS, 1,821, 1.1 s
``backpressure``  PASS, 1,949, 1.2 s          PASS, 1,949, 1.2 s
``core_reset``    PASS, 1,808, 1.2 s          PASS, 1,808, 1.2 s
``ring_reset``    PASS, 2,811, 1.3 s          PASS, 2,811, 1.3 s
``batch_write``   PASS, 5,042, 1.4 s          PASS, 5,042, 1.4 s
``tags``          PASS, 22,794, 2.0 s         PASS, 22,794, 2.0 s
``unaligned``     PASS, 6,538, 1.7 s          PASS, 6,538, 1.8 s
``livelock``      PASS, 695, 0.7 s            PASS, 695, 0.7 s
``id_wrap``       FAIL, 19,454, 1.9 s         FAIL, 19,454, 1.9 s
================  ==========================  ==========================

Only ``large`` changed, from 5,315 cycles (run 023). Its W-record probe
read at most 88 cycles of slice activity and its longest stop at the ports
was 17 cycles, as before. ``id_wrap`` failed as the listed miss of design
review V1 does::

    ERROR cycle 19282: qd2 quad tile (34,0) position (0,0) coverage 0001: pixel 0 of primitive 32832 left before older primitive 48

The sign-off's bench of the base11 top (``signoff run
signoff/spc_top_base11.toml --only bench``) passed its 16 items before and
after the change, run with ``-j 4`` and ``-j 1``. The table below gives its
times, which vary with the load of the machine.

=========================  ===================  ===================
figure                     commit 54e781a       commit 893c74b
=========================  ===================  ===================
``large`` run, wall time   2.55 s               4.58 s
``large`` run, cycles      5,315                9,680
all twelve runs            51 s                 52 s
=========================  ===================  ===================

6. Not checked
==============

The new case sees every pair of entries of a slice holding records of W in
both orders while the older of the two is the first record of W, which is
what the sign-off's inverted mutant needs. It rarely shows a second record
of W taking the register out of turn: 125 of the 156 terms held at 0
survived in slice 4. Holding the ports not ready at random during the case
would move the cycle in which the register frees, but the 32-cycle bound
assumes ready ports and would then need another form, and this was not
tried. The sweep covered slice 4 alone. The other slices take the same
stimulus through the same entries, but their runs arrive in another order,
and their pairs were not swept. Stuck-at-1 terms were not swept. The
sign-off's bench stays over the 40 s that sign-off advises. Not run: the
slice configurations' checks, coverage, gate-level simulations and more
seeds.

After the merge (commit d08f398) the final11 top's mutation check was run
the same way (``signoff run signoff/spc_top_final11.toml --only mutants -j
6``, 1,272 s). Its draw, the same as in run 022, now catches mutant 3 with
the ``large`` run: 27 of 30 (90%) and 17 of 20 control (85%), against 26 of
30 and 17 of 20 in run 022. The survivors are 9, 10 and 14, and 93, 103 and
109 of the control draw, all of release 1.0's kinds.

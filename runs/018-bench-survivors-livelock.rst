=====================================================
Run 018: better tests for survivors, and a livelock
=====================================================

1. Run
======

After release 1.0 the bench was given cases for the surviving mutants of
the release runs, and its random draws were taken one per statement. The
sign-off command's source checks (lock, design, bench, coverage and
mutants) were then run on both levels of both revisions at commit 6b13b07,
in a clean clone (folders ``build/signoff/r18-LEVEL-REVISION``).

The new cases are these.

=====================  ====================================================================  ==================
run                    case                                                                  mutant
=====================  ====================================================================  ==================
``batch_write``        a second ``CONFIG`` write zero to three ring cycles after the first,   slice 96
                       which must reach the core within the release latency limit
``hot``                a third round of every bin open, with the full bin at bins 21, 3,     slice 102
                       10, 17, 4, 11, 18 and 5 and the quad ports held for 100 cycles
``tags``               each engine's records behind full bins on 31 tags until W reaches     top 13
                       them
``tags``               255 records younger than W in every slice, so that the W record must  top 101
                       take the last free record slot
=====================  ====================================================================  ==================

2. Results
==========

The table below gives the mutation figures before (run 017) and after.

=====================  ======================  ======================
configuration          run 017, all / control  run 018, all / control
=====================  ======================  ======================
slice, base            29/30, 16/20            29/30, 18/20
slice, final           29/30, 16/20            29/30, 18/20
top, base              27/30, 17/20            28/30, 18/20
top, final             26/30, 16/20            27/30, 17/20
=====================  ======================  ======================

Bench, coverage and the bench figures are unchanged: every run passes,
lines and branches stay at 100% and 99.6 to 99.7%, and the workload,
unaligned, shifted and batch-of-one figures equal the recorded ones. The
bench's runs took 76 to 102 s in the sign-off's simulator, against 61 to
93 s in run 017.

The survivors that stay are listed in the README with the reason why no
test at the ports can see them: in the slice bit 20 of ``OVERFLOW`` and two
link gates' reset terms, at the top a link gate on the inverted clock, a
link gate's reset term, the tracker's ``next_pending`` term and the ring
node's ``snap_req`` term, and in the final top also a tag bit of the input
crossbar and ``u_coarse_mode.load_fragment``. The sign-off's summary of the
base top reads::

    PASS  mutants      2 of 2 items passed, 1317 s
    all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

3. Draw order
=============

The bench passed several random draws as the arguments of one call. The
four-state simulator evaluates them from left to right and the sign-off's
two-state simulator from right to left, so one seed drove different
stimulus in the two. Each draw is now taken in a statement of its own, in
the four-state simulator's order. Its stimulus is unchanged, and the
two-state simulator now gives the same cycle counts (``hot``, seed 1:
30,279 cycles in both, where it gave 30,424 before).

4. Livelock
===========

With the old order, the ``hot`` run hung in the two-state simulator with
seed 2::

    bypass behind a closed bin, delay 12: not drained after 6000 cycles, 285 fragments left

Two records of W from engine 1 on tile (1,0) of slice 1 wait behind their
bin's partial release. Each is then sent back by the tile match's
send-back rule on the other, in every cycle, and a wake in every second
cycle clears both waiting flags, so neither is written and W stops. The
stimulus is legal traffic, and the specification's rules of section 5.7
allow the loop. It is finding T13 of Sevan-SPC design review.

The ``livelock`` run reproduces it from reset without random values and
fails on both revisions in both simulators, for seeds 1 to 3::

    ERROR cycle 557: livelock of two W records: livelock, 26 fragments left 256 cycles after engine 0 let W pass to primitive 24 (slice 1 BYPASS +1)

Added as a thirteenth run of the sign-off's bench (commit 2d15d37), it
failed the design check, which allows twelve runs::

    FAIL  design       13 of 14 items passed, 7 s
            fail bench/runs: 13 runs (at most 12)

It therefore stands outside the sign-off's bench, as the listed miss
``bench_livelock`` in ``signoff/pending``, and CI runs it on both
revisions and checks that it still fails by the livelock alone. That CI
step failed, as it must, with the row taken out of ``signoff/pending``.

5. Not checked
==============

The gate-level simulation ran the new bench on the layouts of run 017 at
commit b000834, whose bench equals that of commit 6b13b07, and passed all
24 items (both corners) at both levels of both revisions (folders
``build/signoff/r18-gs-LEVEL-REVISION``). Power and the record check were
not run on the new bench; its figures equal the recorded ones. The livelock has no fix
yet: its fix changes the send-back rule of the specification and the RTL
of both revisions, and needs new layouts and sign-off runs of both.

=================
Sevan-SPC run log
=================

1. Runs
=======

Every run that decided something is listed below, with the commit it was
made from. WNS is setup slack at SS and hold is the worst hold slack that
the run judged; a dash means that the run did not judge the figure. Area is
the standard-cell area with scan flops, or the design area that the flow
reports where marked (d).

=====  =======  =====  ===================  ========  ========  ==========  ========  =====  ============  ==========================
run    commit   level  stage reached        WNS (ps)  TNS (ps)  hold (ps)   overflow  DRC    area (um2)    record
=====  =======  =====  ===================  ========  ========  ==========  ========  =====  ============  ==========================
008    7f9dd95  slice  synthesis, 24 bins   -21 est.  -         -           -         -      8,360         008-synthesis-bins.rst
009    8035f73  slice  placement            +97.4     0         -           -         -      9,434 (d)     009-first-placement.rst
009    8035f73  top    placement            +47.8     0         -           -         -      132,690 (d)   009-first-placement.rst
001    554eac3  slice  routed, GDS          +68.1     0         +11.4 SS    0         0      9,737 (d)     001-slice-route.rst
002    554eac3  slice  sign-off             +73.6     0         -51.7       0         0      6,140         002-slice-signoff.rst
004    554eac3  top    routed, sign-off     +9.7      0         -58.4       0         0      133,670 (d)   004-top-route.rst
003    5588e34  both   scan and reset sims  -         -         -           -         -      -             003-scan-and-reset-sim.rst
007    eefabcf  both   flat timing          +16.2     0         -40.6 FF    -         -      -             007-own-checks.rst
005    6eb7840  slice  routed, sign-off     +68.1     0         +1.3        0         0      6,234         005-hold-and-port-buffers.rst
006    6eb7840  top    routed, sign-off     -5.8      -9.2      -1.3        0         0      76,099 cells  006-top-signoff.rst
010    d20d145  slice  sign-off, PASS       +67.7     0         +1.3        0         0      6,234         010-slice-signoff-pass.rst
011    6990319  top    ECO, sign-off, PASS  +8.1      0         +3.2        0         0      76,092 cells  011-top-route-eco.rst
011    6990319  both   flat timing          +19.9     0         -8.0 FF     -         -      -             011-top-route-eco.rst
012    d63ac0d  top    scan heads, PASS     +8.1      0         +3.2        0         0      76,094 cells  012-flat-hold-and-handoff.rst
012    d63ac0d  both   flat timing          +19.9     0         +2.3 FF     -         -      -             012-flat-hold-and-handoff.rst
013    0c378e1  slice  bench, cause         -         -         -           -         -      -             013-unaligned-cause.rst
014    a364054  slice  sign-off, FAIL       +68.8     0         -0.4 FF     0         0      7,064         014-revised-base.rst
014    a364054  slice  sign-off, PASS       +64.2     0         +2.9        0         0      6,914         014-revised-base.rst
014    3b07f66  slice  sign-off, PASS       +64.2     0         +2.9        0         0      6,914         014-revised-base.rst
014    3b07f66  top    sign-off, PASS       +40.9     0         +4.0        0         0      55,513 cells  014-revised-base.rst
014    3b07f66  both   flat timing          +40.9     0         +1.2 FF     -         -      -             014-revised-base.rst
015    309a362  both   added cells          -         -         -           -         -      -             015-added-cells.rst
016    107eac1  slice  final ECO, PASS      +50.3     0         +3.9        0         0      6,944         016-final-revision.rst
016    107eac1  top    final ECO, PASS      +36.0     0         +4.0        0         0      55,724 cells  016-final-revision.rst
016    107eac1  both   final flat timing    +41.4     0         +3.5 FF     -         -      -             016-final-revision.rst
016    fbfa8ce  all    release, 3 of 4 run  -         -         -           -         -      -             016-final-revision.rst
017    63d5a63  slice  release base, PASS   +64.2     0         +2.9        0         0      6,914         017-clean-release.rst
017    63d5a63  slice  release final, PASS  +50.3     0         +3.9        0         0      6,944         017-clean-release.rst
017    63d5a63  top    release base, PASS   +40.9     0         +4.0        0         0      55,513 cells  017-clean-release.rst
017    63d5a63  top    release final, PASS  +36.0     0         +4.0        0         0      55,724 cells  017-clean-release.rst
017    63d5a63  both   flat timing          +40.9     0         +1.2 FF     -         -      -             017-clean-release.rst
018    6b13b07  all    bench and mutants    -         -         -           -         -      -             018-bench-survivors-livelock.rst
018    2d15d37  slice  13 bench runs, FAIL  -         -         -           -         -      -             018-bench-survivors-livelock.rst
018    b000834  all    gate-level sims      -         -         -           -         -      -             018-bench-survivors-livelock.rst
019    29def01  top    bench, 20 seeds      -         -         -           -         -      -             019-progress-and-seeds.rst
020    cf0ae37  top    bench, 20 seeds      -         -         -           -         -      -             020-seeds-release-1-1.rst
021    090cc23  slice  base11 whole, rec.   +63.8     0         +3.6        0         0      6,949         021-release-1-1-eco.rst
021    090cc23  slice  final11 whole, rec.  +50.3     0         +4.0        0         0      6,975         021-release-1-1-eco.rst
021    fa73b28  top    base11 record        +39.5     0         +4.0        -         -      9,847         021-release-1-1-eco.rst
021    226c6cd  top    final11 record       +6.5      0         +4.0        -         -      9,881         021-release-1-1-eco.rst
022    b590924  slice  rel. base11, PASS    +63.8     0         +3.6        0         0      6,949         022-clean-release-1-1.rst
022    b590924  slice  rel. final11, PASS   +50.3     0         +4.0        0         0      6,975         022-clean-release-1-1.rst
022    b590924  top    rel. base11, PASS    +39.5     0         +4.0        0         0      9,847         022-clean-release-1-1.rst
022    b590924  top    rel. final11, PASS   +6.5      0         +4.0        0         0      9,881         022-clean-release-1-1.rst
025    143cb16  slice  base12 ECO, partial  +39.2     0         +3.7        -         -      -             025-release-1-2-eco.rst
025    143cb16  top    final12 ECO, part.   +42.7     0         +3.9        -         -      -             025-release-1-2-eco.rst
026    c9502a7  all    clean run, FAIL      -         -         -           -         -      -             026-clean-run-c9502a7.rst
026    5b7e6e9  slice  base12 record        +39.2     0         +3.7        0         -      7,043         026-clean-run-c9502a7.rst
026    5b7e6e9  slice  final12 record       +39.8     0         +3.9        0         -      7,078         026-clean-run-c9502a7.rst
026    5b7e6e9  top    base12 record        +22.1     0         +3.9        0         -      9,857         026-clean-run-c9502a7.rst
026    5b7e6e9  top    final12 record       +42.7     0         +3.9        0         -      9,887         026-clean-run-c9502a7.rst
027    5b7e6e9  all    review, mutants      -         -         -           -         -      -             027-review-cases-and-mutants.rst
028    c9502a7  top    bench, 20 seeds      -         -         -           -         -      -             028-seeds-release-1-2.rst
029    278813c  slice  rel. base12, PASS    +39.2     0         +3.7        0         0      7,043         029-clean-release-1-2.rst
029    278813c  slice  rel. final12, PASS   +39.8     0         +3.9        0         0      7,078         029-clean-release-1-2.rst
030    aac2c34  slice  rel. base12, PASS    +39.2     0         +3.7        0         0      7,043         030-release-1-2.rst
030    aac2c34  slice  rel. final12, PASS   +39.8     0         +3.9        0         0      7,078         030-release-1-2.rst
030    aac2c34  top    rel. base12, PASS    +22.1     0         +3.9        0         0      9,857         030-release-1-2.rst
030    aac2c34  top    rel. final12, PASS   +42.7     0         +3.9        0         0      9,887         030-release-1-2.rst
030    aac2c34  both   flat timing          +22.1     0         +1.6 FF     -         -      -             030-release-1-2.rst
031    6f34d24  all    release, no record   -         -         -           -         -      -             031-release-1-3.rst
031    6f34d24  all    --record runs        -         -         -           -         -      -             031-release-1-3.rst
031    d283f54  slice  rel. base13, PASS    +50.3     0         +3.1        0         0      7,045         031-release-1-3.rst
031    d283f54  slice  rel. final13, PASS   +40.2     0         +3.9        0         0      7,079         031-release-1-3.rst
031    d283f54  top    rel. base13, record  +22.6     0         +3.0        0         0      9,842         031-release-1-3.rst
031    9e34e25  top    rel. base13, PASS    +22.6     0         +3.0        0         0      9,842         031-release-1-3.rst
031    d283f54  top    rel. final13, PASS   +33.6     0         +3.8        0         0      9,873         031-release-1-3.rst
031    d283f54  both   flat timing          +22.6     0         +1.5 FF     -         -      -             031-release-1-3.rst
032    818fc25  all    layouts from empty   -         -         -           -         -      -             032-release-1-4.rst
032    a1fe784  all    --record runs        -         -         -           -         -      -             032-release-1-4.rst
032    4ac0047  slice  rel. base14, PASS    +53.6     0         +3.7        0         0      7,045         032-release-1-4.rst
032    4ac0047  slice  rel. final14, PASS   +51.1     0         +3.7        0         0      7,081         032-release-1-4.rst
032    bcdced7  top    rel. base14, PASS    +21.8     0         +3.8        0         0      9,842         032-release-1-4.rst
032    3e6c9d4  top    rel. final14, PASS   +29.8     0         +3.8        0         0      9,875         032-release-1-4.rst
032    3e6c9d4  both   flat timing          +21.8     0         +1.2 FF     -         -      -             032-release-1-4.rst
022    b590924  both   flat timing          +40.8     0         +1.0 FF     -         -      -             022-clean-release-1-1.rst
023    f50ad2e  top    bench, missing bin   -         -         -           -         -      -             023-model-case.rst
024    893c74b  top    bench, mutants       -         -         -           -         -      -             024-first-record-mutant.rst
=====  =======  =====  ===================  ========  ========  ==========  ========  =====  ============  ==========================

Runs 001, 002, 004, 005 and 006 were made from the working tree just
before the commit named, which holds the scripts they ran. Run 011 was made
from commit 6990319 with the top's slack and record rows taken out of
``signoff/pending``. Run 007 read
the layouts of runs 002 and 004, before the hold repair of run 005. The
rows of run 014 are the slice's sign-off runs 14, 16 and 19 and the top's
run 18 (folders ``build/signoff/spc_slice-r14`` and so on); the flat timing
read the top's partial run 15 and the slice's partial run 15 of the same
layouts. The rows of run 016 are the final revision's whole runs with
``--record`` (folders ``build/signoff/spc_slice-final`` and
``spc_top-final``) and three ``--release`` runs that passed
(``spc_slice-base-release2``, ``spc_top-base-release`` and
``spc_slice-final-release``); the final top's release run was cut off
without a verdict. The final layouts were built by the flow of commit
107eac1. The rows of run 017 are the four ``--release`` runs of ``make
signoff RELEASE=1`` in a clean clone of commit 63d5a63 (the flat timing
row is the base's; the final's read +41.4 ps and +3.5 ps). The rows of run
018 are the source checks of the four configurations with the new bench,
and the slice's run with a thirteenth bench run. The row of run 019 is the
bench of base11 and final11 with seeds 1 to 20 in both simulators, the
two-state runs through scratch copies of the top's configurations. The row of
run 020 is the same on the bench of release 1.1 with the W-record probe in
cycles of slice activity, the two-state runs made from commit 5cf8473,
whose sign-off bench files equal those of cf0ae37. The row of run 023 is
every bench run of base11 and final11 with seed 1 and the ``tags`` run of
release 1.0 with the missing-bin cases of the T13 loop, in the four-state
simulator. The row of run 024 is the base11 top's mutation check with the
new ``large`` run and every bench run of base11 and final11 with seed 1 in
the four-state simulator.
The rows of run 022 are the four ``--release`` runs of ``make signoff
RELEASE=1`` in a clean clone of commit b590924 (the flat timing row is
base11's; final11's read +6.5 ps and +3.1 ps).
The rows of run 030 are the four ``--release`` runs of ``make signoff
RELEASE=1`` in a clean clone of commit aac2c34, the release run of 1.2
(the flat timing row is base12's; final12's read +41.2 ps and +0.9 ps).
Run 029 is the same command on commit 278813c, cut off before the tops'
verdicts.
The rows of run 031 are the release run of 1.3 in one clone: the first
``make signoff RELEASE=1 RECORD=1`` of commit 6f34d24, whose sign-off runs
the command refused (``--record`` with ``--release``), the runs with
``--record`` that wrote the figures of the four configurations, and ``make
signoff RELEASE=1`` at commit d283f54, in which the base13 top failed only
the record item of its power, recorded too low, and then the base13 top's
release run of its own at commit 9e34e25, which passed (the flat timing row is base13's;
final13's read +33.6 ps and +0.8 ps).
The rows of run 032 are the release run of 1.4 in one clone: the layouts
of releases 1.0 to 1.4 built from empty at commit 818fc25, the runs with
``--record`` that wrote the figures of the four configurations (the tops'
power and routing after the slices' release runs), and the steps of
``make signoff RELEASE=1`` started one by one in the script's order at the
commits named, as the recorded figures were committed (the flat timing
row is base14's; final14's read +29.8 ps and +3.7 ps).

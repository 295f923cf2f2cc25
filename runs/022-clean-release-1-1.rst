===============================================================
Run 022: release 1.1 from a clean clone, make signoff RELEASE=1
===============================================================

1. Run
======

``make signoff RELEASE=1`` was run as one command in a fresh clone of
commit b590924, with an empty build folder and an empty HOME, from 23:41 to
01:55 (2 h 14 min). It built the 1.0 layouts of the base and final
revisions from their sources, laid out ``base11`` and ``final11`` as ECOs
on them, ran the sign-off command with ``--release`` on the four
configurations of release 1.1, and then the own checks, the tile-match path
report, the netlist scan and reset simulations, the hand-off views and their
read-back. Steps whose inputs were ready ran side by side, with one
top-level sign-off run at a time. A CI rehearsal of the same commit ran
beside it at low priority. The step logs are in ``build/make_signoff`` of
that clone.

=============================  ========  ========  ==========  ===============
step                           start     end       minutes     result
=============================  ========  ========  ==========  ===============
base slice layout (1.0)        23:41     23:44     3           exit 0
base top layout (1.0)          23:44     23:55     11          exit 0
final slice, top ECO (1.0)     23:44     00:03     2, 7        exit 0
base11 slice, top ECO          23:44     00:02     2, 7        exit 0
final11 slice, top ECO         23:46     00:08     2, 5        exit 0
parasitics of the 1.0 slices   23:44     23:54     7, 8        exit 0
base11 slice sign-off          23:46     00:06     20          ``SIGNOFF PASS``
final11 slice sign-off         23:49     00:09     20          ``SIGNOFF PASS``
base11 top sign-off            00:09     00:54     44          ``SIGNOFF PASS``
final11 top sign-off           00:54     01:38     44          ``SIGNOFF PASS``
base11 own checks              00:54     01:30     36          every check
final11 own checks             01:38     01:48     10          every check
tile-match paths               01:30     01:49     1 each      exit 0
netlist simulations            01:31     01:49     under 1     exit 0
hand-off, base11 and final11   01:31     01:50     1 each      exit 0
read-back and bad views        01:50     01:55     5           exit 0
=============================  ========  ========  ==========  ===============

The final revision's own checks ran four flat-timing sessions at a time,
since no top sign-off was left beside them.

2. Results
==========

The DEFs and netlists of the 1.0 revisions equal those of run 017 byte for
byte, and those of base11 and final11 equal run 021's. Every figure of the
four release runs lies within the record of ``runs/signoff.csv``. The table
below gives the main figures.

=============================  ==============  ==============  ==============  ==============
figure                         slice, base11   slice, final11  top, base11     top, final11
=============================  ==============  ==============  ==============  ==============
verdict with ``--release``     PASS            PASS            PASS            PASS
setup slack at SS              +63.8 ps        +50.3 ps        +39.5 ps        +6.5 ps
hold slack                     +3.6 ps         +4.0 ps         +4.0 ps         +4.0 ps
static IR drop (worst rail)    0.39%           0.39%           1.21%           1.20%
power, workload at TT          48.4 mW         48.3 mW         406.9 mW        405.3 mW
mutants, all and control       29/30, 18/20    29/30, 18/20    26/30, 18/20    26/30, 17/20
coverage, lines and branches   100%, 99.7%     100%, 99.7%     100%, 99.6%     100%, 99.6%
=============================  ==============  ==============  ==============  ==============

The sign-off runs ended with these lines::

    SIGNOFF PASS spc_slice-base11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_top-base11: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spc_slice-final11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_top-final11: 31 passed; not applicable: antenna, rebuilt, faults

The ``frozen`` check found 0 changes of pins, pin order and outline at both
levels of both revisions against the 1.0 DEFs, and ``goals`` the outlines
within the locked areas (16,928 of 16,930 um2, 178,199 of 178,200 um2).
The own checks passed at both revisions::

    PASS  flat func SS  setup WNS +40.8 ps, TNS 0.0 ps, 0 failing endpoints   (base11)
    PASS  flat func FF  hold WNS +1.0 ps, TNS 0.0 ps, 0 failing endpoints     (base11)
    PASS  flat func SS  setup WNS +6.5 ps, TNS 0.0 ps, 0 failing endpoints    (final11)
    PASS  flat func FF  hold WNS +3.1 ps, TNS 0.0 ps, 0 failing endpoints     (final11)
    PASS  macros_held  6 macros at the base's places and orientations, die ( 0 0 ) ( 136296 124200 )
    PASS  macros_held  8 macros at the base's places and orientations, die ( 0 0 ) ( 579960 307260 )

The macro check compared each 1.1 layout with its 1.0 parent's. The SLVT
shares were 1.8%, 10.9% and 3.3% (base11) and 2.1%, 10.7% and 3.5%
(final11) of slice, top and all cells. The scan simulations flushed all 57
chains of both revisions (longest 1,852 and 1,861 flops), the reset
simulations passed at both levels, and the broken netlists failed as
expected. ``make read-views`` read both revisions' views back, found the
final11 LEFs equal to the base11 ones, and ended ``READ-BACK PASS``; the
four bad views were rejected and the rewritten LEF accepted.

The tile-match paths of the report were these (SS, sign-off parasitics).

=====================================  ==========  ==========  ==========  ==========
path                                   base        base11      final       final11
=====================================  ==========  ==========  ==========  ==========
from the tile match's registers        +95.0 ps    +92.7 ps    +93.1 ps    +65.8 ps
into the tile match's registers        +92.5 ps    +74.0 ps    +73.3 ps    +58.7 ps
=====================================  ==========  ==========  ==========  ==========

In final11 the slowest path out of the tile match ends at
``bypass_coarse``, the coarse-mode bit of the bypass register, which the
first-record bit now also gates.

3. Mutants
==========

The base11 and final11 tops each left mutant 3 of their draw alive, an
inverted bit of the age order in slice 4's first-record logic. The bench
of commit b590924 ran the first-record contention only in slice 3. Run 024
added a case in every slice, which catches it. The other survivors are
those of release 1.0 with the reasons given in the README.

4. Not checked
==============

The bench of the release runs is that of commit b590924. The case of run
024, added later, was checked by the base11 top's mutation run of run 024
and by CI, not by a release run.

=======================================================
Run 017: both revisions from a clean clone, release 1.0
=======================================================

1. Run
======

``make signoff RELEASE=1`` was run as one command in a fresh clone of
commit 63d5a63, with an empty build folder and an empty HOME. It built both
revisions of both levels from their sources to GDS, ran the sign-off
command with ``--release`` on the four configurations, and then the own
checks, the netlist scan and reset simulations, the hand-off views and
their read-back of each revision. Steps whose inputs were ready ran side by
side, with one top-level sign-off run at a time. The step logs are in
``build/make_signoff`` of that clone.

The table below gives each step's wall time.

=========================  ========  ========  ==========  ===============
step                       start     end       minutes     result
=========================  ========  ========  ==========  ===============
base slice layout          13:27     13:31     4           exit 0
base top layout            13:31     13:55     24          exit 0
final slice ECO layout     13:31     13:35     3           exit 0
final top ECO layout       13:55     14:10     16          exit 0
base slice sign-off        13:31     14:15     43          ``SIGNOFF PASS``
final slice sign-off       13:35     14:18     43          ``SIGNOFF PASS``
base top sign-off          14:18     15:20     62          ``SIGNOFF PASS``
final top sign-off         15:20     16:28     68          ``SIGNOFF PASS``
base own checks            15:20     16:21     61          every check
final own checks           16:28     17:28     60          every check
netlist simulations        16:21     17:28     1 each      exit 0
hand-off, base and final   16:22     17:30     2 each      exit 0
read-back and bad views    17:30     17:38     8           exit 0
=========================  ========  ========  ==========  ===============

2. Results
==========

Every figure of the four release runs equals the one recorded in
``runs/signoff.csv`` by runs 014 and 016 to the digits that the file
holds, so the clean clone rebuilt layouts that time, draw and simulate as
the signed-off ones. The table below repeats the main figures.

=============================  ==============  ==============  ==============  ==============
figure                         slice, base     slice, final    top, base       top, final
=============================  ==============  ==============  ==============  ==============
verdict with ``--release``     PASS            PASS            PASS            PASS
setup slack at SS              +64.2 ps        +50.3 ps        +40.9 ps        +36.0 ps
hold slack                     +2.9 ps         +3.9 ps         +4.0 ps         +4.0 ps
power, workload at TT          48.4 mW         48.3 mW         406.8 mW        405.3 mW
mutants, all and control       29/30, 16/20    29/30, 16/20    27/30, 17/20    26/30, 16/20
DRC windows                    37 of 182       37 of 182       360 of 1,798    360 of 1,798
=============================  ==============  ==============  ==============  ==============

The base top's run left six survivors: a slice's link gate on the
inverted clock, a tag-id compare bit in the tracker, a link gate's reset
term, the tracker's ``next_pending`` term, a node of the slot search and
the ring node's ``snap_req`` term. Run 018 answers two of them with better
tests.

The sign-off runs ended with these lines::

    SIGNOFF PASS spc_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS spc_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS spc_slice-final: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS spc_top-final: 31 passed; not applicable: antenna, rebuilt, faults

The own checks, netlist simulations and read-back gave the figures of runs
014 and 016. Flat timing read setup +40.9 ps (base) and +41.4 ps (final)
at SS and hold +1.2 ps and +3.5 ps at FF, in both modes. The SLVT shares
were 1.7%, 10.8% and 3.2% (base) and 2.0%, 10.7% and 3.4% (final), and the
macros stood at the base's places in both final layouts::

    PASS  flat func FF  hold WNS +3.5 ps, TNS 0.0 ps, 0 failing endpoints
    PASS  macros_held  8 macros at the base's places and orientations, die ( 0 0 ) ( 579960 307260 )

The scan simulation flushed all 57 chains of each revision (longest 1,852
and 1,861 flops), the reset simulations passed at both levels, and the
broken netlists failed as expected. ``make read-views`` passed on both
revisions (``READ-BACK PASS``), with equal slice and top LEFs, and
``make read-views-test`` rejected each bad view. The whole command took
4 hours and 11 minutes, beside a CI rehearsal and, from 15:30, bench work
at four threads.

3. Not checked
==============

The earlier layouts of runs 014 and 016 were no longer on the machine, so
the rebuilt DEFs and GDS were compared with them only through the sign-off
figures above, not byte for byte.

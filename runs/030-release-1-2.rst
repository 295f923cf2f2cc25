==================================================================
Run 030: release 1.2 from a clean clone, make signoff RELEASE=1
==================================================================

1. Run
======

``make signoff RELEASE=1`` was run as one command in a fresh clone of
commit aac2c34, with ``build/`` linked to an empty folder and an empty
HOME, from 19:33 to 22:05 (2 h 32 min). The commit holds the RTL, bench,
flow and recorded figures of commit 278813c, whose release run (run 029)
was cut off; later commits changed only documents and run records. The run
built the 1.0 layouts of the base and final revisions from their sources,
laid out ``base11`` and ``final11`` as ECOs on them and ``base12`` and
``final12`` as ECOs on those, ran the sign-off command with ``--release``
on the four configurations of release 1.2, proved the 1.2 netlists equal
to their patched RTL, and then ran the own checks, the tile-match path
report, the netlist scan and reset simulations, the hand-off views and
their read-back. Steps whose inputs were ready ran side by side, with one
top-level sign-off run at a time. Nothing else ran on the machine but the
own checks' bad inputs (section 4). The step logs are in
``build/make_signoff`` of that clone.

=============================  ========  ========  ==========  ===============
step                           start     end       minutes     result
=============================  ========  ========  ==========  ===============
base slice layout (1.0)        19:33     19:36     3           exit 0
base top layout (1.0)          19:36     19:44     8           exit 0
final slice, top ECO (1.0)     19:36     19:52     2, 8        exit 0
base11 slice, top ECO          19:36     19:51     2, 7        exit 0
final11 slice, top ECO         19:38     19:59     2, 7        exit 0
base12 slice, top ECO          19:38     20:05     2, 14       exit 0
final12 slice, top ECO         19:40     20:08     2, 9        exit 0
parasitics of the 1.1 slices   19:38     19:47     6, 7        exit 0
base12 slice sign-off          19:40     20:02     22          ``SIGNOFF PASS``
final12 slice sign-off         19:42     20:06     24          ``SIGNOFF PASS``
equivalence, base12, final12   20:05     20:10     2 each      equivalent
base12 top sign-off            20:07     20:55     49          ``SIGNOFF PASS``
final12 top sign-off           20:55     21:46     50          ``SIGNOFF PASS``
base12 own checks              20:56     21:35     39          every check
final12 own checks             21:46     21:57     11          every check
tile-match paths               21:35     21:58     1 each      exit 0
netlist simulations            21:36     21:58     under 1     exit 0
hand-off, base12 and final12   21:36     22:00     2 each      exit 0
read-back and bad views        22:00     22:05     5           exit 0
=============================  ========  ========  ==========  ===============

The script ended with ``every step passed``. The base12 own checks ran
their flat-timing sessions one at a time beside the final12 top's
sign-off; the final12 ones ran four at a time.

2. Results
==========

The SHA-256 sums of the DEFs and routed netlists of all twelve layouts
(1.0, 1.1 and 1.2, slice and top) equal those listed in run 026, so the
1.2 layouts and the 1.0 and 1.1 layouts that their ECOs start from
repeat exactly from a clean clone. The ``record`` check found every figure
of the four runs within the rows of ``runs/signoff.csv`` (run 026); they
differ from those rows only in rounding.

=============================  ==============  ==============  ==============  ==============
figure                         slice, base12   slice, final12  top, base12     top, final12
=============================  ==============  ==============  ==============  ==============
verdict with ``--release``     PASS            PASS            PASS            PASS
setup slack at SS              +39.2 ps        +39.8 ps        +22.1 ps        +42.7 ps
hold slack                     +3.7 ps         +3.9 ps         +3.9 ps         +3.9 ps
synthesized cells              32,103          32,201          44,006          44,255
static IR drop (worst rail)    0.391%          0.391%          1.212%          1.209%
power, workload at TT          48.6 mW         48.5 mW         408.4 mW        406.9 mW
mutants, all and control       29/30, 18/20    29/30, 18/20    27/30, 18/20    27/30, 17/20
mutants caught (percent)       96.7%, 90%      96.7%, 90%      90%, 90%        90%, 85%
coverage, lines and branches   100%, 99.72%    100%, 99.73%    100%, 99.59%    100%, 99.60%
DRC deck, judged markers       0               0               0               0
bench runs, time in all        76 s            98 s            83 s            115 s
=============================  ==============  ==============  ==============  ==============

The sign-off runs ended with these lines::

    SIGNOFF PASS spc_slice-base12: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_slice-final12: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spc_top-base12: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spc_top-final12: 31 passed; not applicable: antenna, rebuilt, faults

The ``frozen`` check passed at both levels of both revisions against the
1.0 layouts, and ``goals`` found the outlines within the locked areas
(16,928 of 16,930 um2, 178,199 of 178,200 um2). The DRC deck ran on 360
of the top's 1,798 windows; the markers of the 14 rules that stock blocks
also break (376,372 in base12, 378,095 in final12) are not judged by the
sign-off command. The equivalence check proved both tops equal to their
patched RTL with the slices as boxes and scan held off, and the chain of
block proofs passed on both slices.

The own checks passed at both revisions::

    PASS  flat func SS  setup WNS +22.1 ps, TNS 0.0 ps, 0 failing endpoints   (base12)
    PASS  flat shift SS setup WNS +720.0 ps, TNS 0.0 ps, 0 failing endpoints  (base12)
    PASS  flat func FF  hold WNS +1.6 ps, TNS 0.0 ps, 0 failing endpoints     (base12)
    PASS  flat shift FF hold WNS +1.6 ps, TNS 0.0 ps, 0 failing endpoints     (base12)
    PASS  flat func SS  setup WNS +41.2 ps, TNS 0.0 ps, 0 failing endpoints   (final12)
    PASS  flat shift SS setup WNS +661.4 ps, TNS 0.0 ps, 0 failing endpoints  (final12)
    PASS  flat func FF  hold WNS +0.9 ps, TNS 0.0 ps, 0 failing endpoints     (final12)
    PASS  flat shift FF hold WNS +0.9 ps, TNS 0.0 ps, 0 failing endpoints     (final12)
    PASS  total  0.391% + 1.212% = 1.603% (at most 3%)                       (base12)
    PASS  total  0.391% + 1.209% = 1.600% (at most 3%)                       (final12)
    PASS  macros_held  6 macros at the base's places and orientations, die ( 0 0 ) ( 136296 124200 )
    PASS  macros_held  8 macros at the base's places and orientations, die ( 0 0 ) ( 579960 307260 )

The macro check compared each 1.2 layout with its 1.0 ancestor's (the base
for base12, the final for final12), and passed at both. The floorplan and
top checks passed as well (slice utilization 54.9% and 55.1%, seven chains
of 156 to 1,844 and 158 to 1,850 flops in the slice). The SLVT shares were
2.3%, 10.9% and 3.7% (base12) and 3.2%, 10.6% and 4.4% (final12) of slice,
top and all cells (at most 35%).

The scan simulations flushed the seven chains of each slice and all 57
chains of each top (longest 1,852 flops in base12, 1,861 in final12), the
reset simulations passed at both levels of both revisions, and the broken
netlists of base12 failed as expected (``SCAN FAIL 1 of 7 chains``,
``RESET FAIL 4 outputs unknown after reset``). ``make read-views`` read
the views of both revisions back at SS, TT and FF, found 56 of 56 arcs
within the limit at each corner (worst +8.56 ps, the ``ring_in_flit``
setup arc at SS), found the final12 LEFs equal to the base12 ones, and
ended ``READ-BACK PASS``; the four bad views were rejected and the
rewritten LEF accepted.

The tile-match and pick paths of the report were these (SS, sign-off
parasitics; each revision beside its 1.1 parent).

=====================================  ==========  ==========  ==========  ==========
path                                   base11      base12      final11     final12
=====================================  ==========  ==========  ==========  ==========
from the tile match's registers        +92.7 ps    +43.5 ps    +65.8 ps    +41.2 ps
into the tile match's registers        +74.0 ps    +52.9 ps    +58.7 ps    +46.5 ps
into the release registers (pick)      +116.2 ps   +55.7 ps    +114.3 ps   +71.5 ps
into the pick registers                +292.3 ps   +262.7 ps   +284.7 ps   +258.4 ps
=====================================  ==========  ==========  ==========  ==========

The base11 and base12 columns equal those of run 025, which gave no
final12 column. The pick's row of run 025 is named there "into the pick's
eligibility registers".

3. Mutants
==========

The mutation figures above are those of this run. The survivors are the
same as in run 027: in both slices ``u_quad_out.overflow_count[20]`` and
two reset terms of the bin writer's link gates; in both tops the clock
gate clocked by the inverted clock, tag bit 0 of the input crossbar (the
mutant that run 024 proved equivalent and the clean run of commit 98c08af
left undecided), a reset term of the bin writer's link gates, the
tracker's ``next_entry_hit`` term and the ring node's ``snap_ack_ring``
term, and in the final12 top the packer's ``emit_record`` in coarse mode.
No mutant was proved equivalent in this run, so no figure here rests on a
proof that another run might leave undecided. Besides the 20 (base12) and
21 (final12) mutants that the command set aside by rule and redrew, each
top's figure lists one drawn mutant as set aside: the descriptor bank's
chip enable held on (``read_enable | write_enable`` stuck at 1 at the
RAM's ``ce_in``), which changes only the RAM's idle cycles. Mutants that
hung a run count as caught, as the command counts them.

4. Bad inputs of the own checks
===============================

``make REVISION=base12 own-checks-bad`` ran in the same clone during the
base12 top's sign-off. Each of the seven own checks rejected its bad input
with its own line (port off the south edge, overfull core, lower row not
mirrored, SLVT over its share, IR drop over the slice share, SRAM moved
against the base, flat run without parasitics).

5. Not checked
==============

The bench of this run is that of commit 5b7e6e9 (run 027); the seeds are
those of run 028. The sign-off command's DRC deck ran on a sample of the
top's windows, as it does by default; no other seed was drawn. The flat
hold slack at FF is thin (+1.6 ps and +0.9 ps) against the +3.9 ps that
the sign-off reads from the views.

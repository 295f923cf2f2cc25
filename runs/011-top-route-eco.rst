=============================================
Run 011: timing ECO on the routed top, PASS
=============================================

1. Run
======

The routed top of run 006 went through the new stage ``route_eco``
(``flow/spc_top/route_eco.tcl``) and the final stage with ``make top-final``,
and was signed off as a whole with ``signoff run signoff/spc_top.toml -j 10
--record --out build/signoff/spc_top-eco``. The flow is that of commit
6990319, the slice is that of run 010, and the rows of the top's slack
misses and record had been taken out of ``signoff/pending``. The sign-off
run took 47 minutes, 44 of them in the DRC deck. Flat timing
(``make flat-timing``) then read the slice of run 010 and this top.

2. Cause
========

Run 006 missed setup by 5.8 ps at ``ge0_record[1]`` and hold by 1.3 ps on one
scan link at FF. The flow had read both paths as met after routing. Its
extraction of the routed wires was the cause. On the routed top of run 006
the router's own extraction, with the kit's via resistances, gave the
flow's timer +1.7 ps of setup and +2.6 ps of hold, while the open
extractor that sign-off uses gave -5.6 ps and -1.3 ps. On the layout of a
first ECO trial, which repaired on the router's extraction and which
sign-off read at -3.0 ps and -1.33 ps, the flow's timer gave -1.6 ps and
-1.34 ps from sign-off's own SPEF. The timer agrees with sign-off once the
wires are extracted alike.

3. Fix
======

``route_eco`` extracts the routed DEF with the open extractor that
sign-off uses, with the kit's via resistances. The SPEF is read before the
SDC, so that the port budgets count from the mean clock arrival on the
extracted clock tree. Setup is repaired with a 5 ps margin and hold misses
with a 3 ps margin, in both modes at SS and FF. Only new and resized cells
are legalized, and only the nets that changed are rerouted. The ECO took
under three minutes.

The stage's own figures are listed below.

+-------------------------------+------------+------------+
| Figure                        | Before ECO | After ECO  |
+===============================+============+============+
| Setup slack, func SS (ps)     | -5.6       | +8.4       |
+-------------------------------+------------+------------+
| Hold slack, func FF (ps)      | -1.3       | +3.2       |
+-------------------------------+------------+------------+
| Hold slack, shift FF (ps)     | -1.3       | +3.2       |
+-------------------------------+------------+------------+
| Cells resized                 |            | 6          |
+-------------------------------+------------+------------+
| Hold buffers added            |            | 1          |
+-------------------------------+------------+------------+
| Nets rerouted                 |            | 12         |
+-------------------------------+------------+------------+
| Router violations             | 0          | 0          |
+-------------------------------+------------+------------+

4. Sign-off
===========

The verdict is ``SIGNOFF PASS spc_top-base``: 29 checks passed, and frozen,
antenna, rebuilt, faults and record had nothing to judge. The run wrote the
top's figures to ``runs/signoff.csv``. The check ``levels`` found the
slice's run 010 passing on the same GDS and RTL.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 614 s
   slack setup/func/SS 0.008088 ns (at least 0), ge1_record[65] to g_ge[1].u_ge_input.input_record[65]$_DFF_P_/D
   slack hold/func/FF 0.003193 ns (at least 0), g_merge[0].u_out_merge.out_quad[22]$_DFF_P_/QN to g_merge[0].u_out_merge.skid_quad[7]$_DFF_P_/SI
   slack hold/shift/FF 0.003193 ns (at least 0), same path
   PASS  ir           2 of 2 items passed, 1298 s
   ir drop/VDD 1.319 % (at most 2.3), 9.23 mV at u_slice2 (347.49, 223.917)
   ir drop/VSS 1.3331 % (at most 2.3), 9.33 mV at u_slice4 (65.826, 66.447)
   PASS  drc          3 of 3 items passed, 2801 s
           note: the deck ran on 336 of the die's 1680 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2151 s
   mutants all 90 % (at least 85), 27 of 30 caught
   mutants control 85 % (at least 70), 17 of 20 caught
   coverage lines 99.67 % (at least 90), 1209 of 1213 covered
   coverage branches 99.107 % (at least 90), 444 of 448 covered
   SIGNOFF PASS spc_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the whole top are compared with run 006 below.

+--------------------------+------------------------+------------------------+
| Figure                   | Run 006                | Run 011                |
+==========================+========================+========================+
| Setup slack, func SS     | -5.8 ps, 2 ends        | +8.1 ps                |
+--------------------------+------------------------+------------------------+
| Hold slack, func FF      | -1.3 ps, 1 end         | +3.2 ps                |
+--------------------------+------------------------+------------------------+
| Hold slack, shift FF     | -1.3 ps, 1 end         | +3.2 ps                |
+--------------------------+------------------------+------------------------+
| IR drop, VDD and VSS     | 1.32%, 1.33%           | 1.32%, 1.33%           |
+--------------------------+------------------------+------------------------+
| Port skew, clk at SS     |                        | 25.5 ps (at most 45.5) |
+--------------------------+------------------------+------------------------+
| Power (TT, workload)     |                        | 401.6 mW               |
+--------------------------+------------------------+------------------------+
| DRC                      | not finished           | pass, 336 windows      |
+--------------------------+------------------------+------------------------+
| Mutants, all and control | 27 of 30, 17 of 20     | 27 of 30, 17 of 20     |
+--------------------------+------------------------+------------------------+
| Wire length              |                        | 769,817 um             |
+--------------------------+------------------------+------------------------+

5. Flat timing and own checks
=============================

Flat timing read the top of this run and the slice of run 010, with each
slice's SPEF read by instance. It passes in three of its four sessions and
misses hold in shift mode at FF at two ends.

.. code-block:: text

   PASS  flat func SS  setup WNS +19.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS  flat shift SS setup WNS +537.6 ps, TNS 0.0 ps, 0 failing endpoints
   PASS  flat func FF  hold WNS +2.3 ps, TNS 0.0 ps, 0 failing endpoints
   FAIL  flat shift FF hold WNS -8.0 ps, TNS -15.4 ps, 2 failing endpoints

Both ends are the first scan flop of chain 4 in slices 0 and 4
(``u_packer.read_bin[2]``), fed from ``scan_in[4]`` and ``scan_in[28]`` at the
west edge over short wires. Sign-off times the slice by its Liberty view
and passes them. In the flat session the port budgets count from the mean
clock arrival over the slices' registers as well, which lies about 15 ps
earlier at FF than over the top's own registers, so part of the miss comes
from that reference. The two ends are listed in ``signoff/pending``.

The floorplan, top, threshold-voltage and IR-share checks pass on this
layout: slice utilization 55.2% as routed (50.0% at the floorplan), top
1.876:1, channels 10.9 um, spine 40.5 um, SLVT 1.2% of the slice's cells
and 9.6% of the top's, IR drop 0.388% + 1.333% = 1.721% against 3%.

6. Not checked
==============

The DRC deck ran on a sample of 336 of 1680 windows, and 343,602 markers in
14 rules that stock blocks break too were not judged. The SRAM banks are
black boxes in DRC and LVS. The slices are timed by their views at the top;
only flat timing reads them flat. The hold margins at FF (3.2 ps at the
top, 2.3 ps flat) are thin.

====================================================
Run 003: scan shift and reset simulation of netlists
====================================================

1. Run
======

The routed netlists of the slice (``build/spc_slice/final/spc_slice.v``)
and of the top (``build/spc_top/final/spc_top.v``, with the slice's routed
netlist linked into its eight slice instances) were simulated in four
states, without delays, from all-X. The targets of
``tools/netlist_sim.mk`` were run one after the other on 4 threads. Every
target ended as required, as the table below shows. The times are wall
clock for the whole make call, tracing and copies included.

+----------------------+----------------------------------+----------+--------+
| Target               | Result                           | Expected | Time   |
+======================+==================================+==========+========+
| ``scan-sim-slice``   | ``SCAN PASS`` 7 chains           | pass     | 4.5 s  |
+----------------------+----------------------------------+----------+--------+
| ``scan-sim-top``     | ``SCAN PASS`` 57 chains          | pass     | 11.7 s |
+----------------------+----------------------------------+----------+--------+
| ``scan-sim-broken``  | ``SCAN FAIL`` on chain 2, exit 1 | failure  | 5.6 s  |
+----------------------+----------------------------------+----------+--------+
| ``reset-sim-slice``  | ``RESET PASS`` 4 core outputs    | pass     | 0.9 s  |
+----------------------+----------------------------------+----------+--------+
| ``reset-sim-top``    | ``RESET PASS`` 8 core outputs    | pass     | 3.6 s  |
+----------------------+----------------------------------+----------+--------+
| ``reset-sim-broken`` | ``RESET FAIL`` 4 outputs, exit 1 | failure  | 1.2 s  |
+----------------------+----------------------------------+----------+--------+

The same four passing targets also passed on the placed netlists of both
levels (``SLICE_SIM_NETLIST`` and ``TOP_SIM_NETLIST`` set on the make
command line).

2. Scan chains
==============

The chain lengths were traced through each netlist by
``tests/scan/scan_chains.py`` and agree with the flop counts of the
placement's chain reports. A chain of odd length returns its input
inverted, because every scan flop drives the next one from its inverted
output. The chains that were flushed are listed below.

+-----------------------------+--------+---------------+-------------------+
| Chains                      | Clock  | Length        | Inverting         |
+=============================+========+===============+===================+
| slice ``[5:0]``             | core   | 1647 and 1648 | 0, 2 and 4        |
+-----------------------------+--------+---------------+-------------------+
| slice ``[6]``               | ring   | 156           | no                |
+-----------------------------+--------+---------------+-------------------+
| top ``[47:0]``, through the | core   | 1647 and 1648 | even indices      |
| slices                      |        |               |                   |
+-----------------------------+--------+---------------+-------------------+
| top ``[55:48]``             | core   | 1835 and 1836 | all but 51 and 55 |
+-----------------------------+--------+---------------+-------------------+
| top ``[56]``, ring          | ring   | 1406 (8 x 156 | no                |
|                             |        | + 158)        |                   |
+-----------------------------+--------+---------------+-------------------+

Each chain was shifted for its length plus 112 cycles at least (1760
cycles for the slice, 1948 for the top), with ``0011`` repeated in a phase
of its own and a walking one at a position of its own. The top's log ends
as follows.

::

   chain 55  length  1836  inverting 0  bits checked   113  mismatches     0
   chain 56  length  1406  inverting 0  bits checked   543  mismatches     0
   SCAN PASS 57 chains, longest 1836 flops

3. Failure checks
=================

``scan-sim-broken`` ties low the scan input of the 100th flop of slice
chain 2 (``u_bin_table.g_bin[0].youngest_q[12]$_DFF_P_``) in a copy of the
netlist and keeps the lengths of the intact one. Only that chain failed.

::

   scan: chain 2 cycle 1646 scan_out 1, expected 0
   chain  2  length  1647  inverting 1  bits checked   114  mismatches    27
   SCAN FAIL 1 of 7 chains

``reset-sim-broken`` ties every pin on the slice's ``rst_n`` port high in a
copy. The core outputs stayed unknown after release, while
``ring_out_valid``, on the intact ring reset, was known.

::

   reset: rec_credit is x at 64.0 ns
   RESET FAIL 4 outputs unknown after reset

The same cut was made once by hand on the top's ``rst_n``, and all eight
core outputs of the top stayed unknown. That case has no make target.

4. Not checked
==============

The simulations have no delays, so they say nothing about shift timing. The
hold misses in shift mode of run 002 (down to -51.7 ps at SS) are not seen
here. Capture cycles (``scan_en`` low between shifts), test patterns and the
data outputs (``qdN_quad``, ``quad_data``, ``ring_out_flit``) were not
checked. The reset run holds the inputs idle for 16 ring clock cycles after
release and checks only the listed control outputs. Both failure targets
act on the slice netlist alone.

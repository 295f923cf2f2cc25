==========================================
Run 004: top detailed routing and sign-off
==========================================

1. Run
======

The top was built with ``make top-final`` on the routed slice of run 001.
Placement times the slices by the placed views and the clock tree by the
views behind the slice's tree, as before. Routing and the final stage time
them by the views of the routed slice (``build/spc_slice/views_routed``),
which are written one corner a session from extracted wires. The abstract
LEF of the routed slice is the same as that of the placed slice. The GDS
takes the slice's own GDS, whose via cells keep their own names (suffix
``$1``) beside the top's.

The whole build took 7 minutes 44 seconds, of which synthesis took about
100 s and routing 126 s. The layout and timing groups were then run with
``signoff run ... --only layout,timing``.

2. Results of the flow
======================

Results at SS from the flow's reports are listed below.

+-----------------------------+-------------+-------------+-------------+
| Figure                      | Placement   | Guides      | Routed      |
+=============================+=============+=============+=============+
| Setup slack (ps)            | +30.5       | +15.0       | +3.6        |
+-----------------------------+-------------+-------------+-------------+
| Hold slack (ps)             |             | +5.9        | +11.7       |
+-----------------------------+-------------+-------------+-------------+
| Global-route overflow       |             | 0           |             |
+-----------------------------+-------------+-------------+-------------+
| Router violations           |             |             | 0           |
+-----------------------------+-------------+-------------+-------------+
| Design area (um2)           | 132,681     | 133,670     | 133,670     |
+-----------------------------+-------------+-------------+-------------+

The routed wire is 772,800 um, and the rows hold 633,964 fillers.

3. Sign-off and the slice's views
=================================

The first partial run read the slice's Liberty named in
``signoff/spc_top.toml``, which is the placed view. Its clock pin carries
every register of the slice (2,319 fF, against 6.5 fF in the routed view),
so the top's clock leaves looked overloaded and every timing result was
wrong:

.. code-block:: text

   fail slew/func/SS: 46 pins over; worst u_slice5/clk 5.409 ns (at most 0.32)
   fail setup/func/SS: -1.8258 ns (at least 0), u_slice5/quad_valid to ...
   fail drop/VDD: 5.7881 % (at most 2.3)

That run was stopped, and the same layout was signed off again from a copy of
the configuration that names the routed views
(``build/spc_top/signoff_cfg/spc_top_routed.toml``, not committed). The
``[[macro]]`` line of ``signoff/spc_top.toml`` must name
``build/spc_slice/views_routed`` for the top to be signed off. The results
of both runs are compared below.

+-----------------------------+--------------------+--------------------+
| Figure                      | Placed views       | Routed views       |
+=============================+====================+====================+
| Setup slack func SS (ns)    | -1.826             | +0.010             |
+-----------------------------+--------------------+--------------------+
| Hold slack func FF (ns)     | -1.512             | -0.016             |
+-----------------------------+--------------------+--------------------+
| Hold slack shift SS (ns)    | -2.031             | -0.058             |
+-----------------------------+--------------------+--------------------+
| Slew violations (SS)        | 46 pins            | 32 pins            |
+-----------------------------+--------------------+--------------------+
| IR drop VDD, VSS            | 5.79%, 3.16%       | 2.38%, 2.31%       |
+-----------------------------+--------------------+--------------------+

4. Failures left
================

The run with the routed views took 25 minutes. Placement, grid, macros,
routing, power, parasitics, corners, clocks, sdc, constrained and exceptions
passed, with a clock skew of 87 ps, a latency of 411 ps and 400.5 mW. Each
check that still fails is listed below.

+-------------+-----------------------------------+--------------------------------------------+
| Check       | Figure                            | Cause                                      |
+=============+===================================+============================================+
| electrical  | slew: 32 pins, worst              | Scan inputs on the west edge drive slice   |
|             | ``u_slice3/scan_in[5]`` 3.52 ns   | scan pins up to 550 um away with no        |
|             | (at most 0.28)                    | buffer. The nets are held constant in the  |
|             |                                   | functional SDC, so placement repair left   |
|             |                                   | them.                                      |
+-------------+-----------------------------------+--------------------------------------------+
| electrical  | port_buffers: 102 ports           | No buffer is put on the ports.             |
+-------------+-----------------------------------+--------------------------------------------+
| slack       | hold func TT -5.5 ps, FF -15.9 ps | Hold is repaired at SS only (out merge     |
|             | (144 endpoints)                   | skid to output registers).                 |
+-------------+-----------------------------------+--------------------------------------------+
| slack       | hold shift SS -58.4 ps, TT -42.4, | The flow never times the shift mode        |
|             | FF -33.2 ps                       | (``scan_in[48]`` into the first SI).       |
+-------------+-----------------------------------+--------------------------------------------+
| ir          | VDD 2.38%, VSS 2.31% (at most     | The worst drop lies over slices 0 and 4,   |
|             | 2.3%)                             | next to the west edge.                     |
+-------------+-----------------------------------+--------------------------------------------+

A trial ``repair_design`` on the top's guides with the routed views cleared
all 36 slew and capacitance violations, but inserted 13,610 buffers and
resized 5,592 cells. It was not taken into the flow.

5. Not checked
==============

The decks (drc, lvs) and the function and logic groups were not run at the
top. The slices are timed by their Liberty views, not flat.

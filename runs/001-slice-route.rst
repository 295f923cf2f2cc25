==================================
Run 001: slice detailed routing
==================================

1. Run
======

The slice was taken from the global-route stage (``eco``) through
detailed routing, fill and the final DEF, netlist and GDS with
``make slice-final``, on 4 threads. The router starts only with no
global-route overflow and with setup slack on the guides above -18 ps (2% of
the 909 ps period).

2. First attempt and fix
========================

The first detailed route stopped before its first iteration, with 532 bank
pins that had no access point.

.. code-block:: text

   [ERROR DRT-0073] No access point for g_bin_bank\[0\].u_bin_bank.u_ram/rd_out[0]

The banks were placed on the row grid (0.27 um) only. Their M4 pins lie
0.060 um above a 0.048 um grid of their own, and the M4 tracks start at
0.012 um, so a bank's pins fall on tracks only where its origin is a multiple
of 0.048 um. The floorplan now snaps the bank rows to 2.16 um from the die
origin, the common multiple of the row height and the M4 pitch. The bank
positions moved as the table below shows.

+----------------------+----------------------+----------------------+
| Bank                 | y before (um)        | y after (um)         |
+======================+======================+======================+
| bin banks, upper row | 75.060               | 73.440               |
+----------------------+----------------------+----------------------+
| bin banks, lower row | 32.940               | 30.240               |
+----------------------+----------------------+----------------------+
| descriptor banks     | 95.580               | 95.040               |
+----------------------+----------------------+----------------------+

Fill then stopped because it found no filler for the SLVT implant, since
only the LVT fillers were offered. Both flavours are now given. A third problem was
found by sign-off's gate-level simulation: 460 buffers of the scan enable
tree share their name with their output net, which Verilog readers refuse.
The routing stage now renames such nets with a ``_net`` suffix.

3. Results
==========

Results at the slow corner (SS) from the flow's own reports are listed below.

+-----------------------------+-------------+-------------+-------------+
| Figure                      | Placement   | Guides      | Routed      |
+=============================+=============+=============+=============+
| Setup slack (ps)            | +90.8       | +62.7       | +68.1       |
+-----------------------------+-------------+-------------+-------------+
| Hold slack (ps)             |             | +12.8       | +11.4       |
+-----------------------------+-------------+-------------+-------------+
| Global-route overflow       |             | 0           |             |
+-----------------------------+-------------+-------------+-------------+
| Router violations           |             |             | 0           |
+-----------------------------+-------------+-------------+-------------+
| Design area (um2)           | 9437        | 9737        | 9737        |
+-----------------------------+-------------+-------------+-------------+

The stage times were 35 s (place), 24 s (clock), 9 s (eco), 12 s (route), 5 s
(final) and about 50 s for the GDS. Detailed routing itself took 5 s, with
2322 violations after the first iteration and none from the fifth. The routed
wire is 191,800 um with 344,165 vias, and the rows hold 154,985 fillers. The
antenna check finds nothing, as the ASAP7 technology LEF has no antenna rules.

4. Not checked here
===================

The flow times the slow corner and the functional mode only. Hold at the
fast corner and in scan shift is left to sign-off (run 002). The SRAM banks
have no layout in the kit and stay empty cells in the GDS.

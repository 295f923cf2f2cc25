=====================================================
Run 006: top port buffers, scan nets, grid and hold
=====================================================

1. Run
======

The top was rebuilt with ``make top-final`` on the slice of run 005 and
signed off as a whole with
``signoff run signoff/spc_top.toml -j 8 --out build/signoff/spc_top-full``.
The ``[[macro]]`` entry of ``signoff/spc_top.toml`` now names the routed
views of the slice (``build/spc_slice/views_routed/``), and ``patience`` was
raised from 3 to 6 for the decks, which run 004 left out.

2. Causes
=========

Run 004 left four failures at the top, besides the views that the
configuration named. Hold was repaired at SS in func mode only, as at the
slice. No buffer was put on the ports (102 ports met logic). The scan inputs
on the west edge drove slice scan pins up to 550 um away with no buffer,
because their nets are constant in the functional SDC and placement repair
leaves such nets alone.

.. code-block:: text

   fail slew/func/SS: 32 pins over; worst u_slice3/scan_in[5] 3.518 ns (at most 0.2793)
   fail drop/VDD: 2.3797 % (at most 2.3), 16.7 mV at u_slice0 (65.826, 223.917)
   fail drop/VSS: 2.3141 % (at most 2.3), 16.2 mV at u_slice4 (65.826, 66.447)

The drop report of run 004 (``ir/VDD.current.csv``) shows how the current
of a slice leaves it. Sign-off feeds the 47.6 mW of each slice into the
middle of each of its M6 straps (x = 65.8 um in slice 0), and the M9 straps
are fed over their whole length. The largest currents around the worst
point were 2.2 mA along the slice's M6 strap to the next M7 strap, 2.9 um
away, 2.3 mA down M7 to the next M8 strap, and 2.7 mA along M8 to M9. The
0.288 um M6 strap (1.3 ohm/um) and the 0.544 um M7 strap (0.74 ohm/um)
carry the largest part of the 16.7 mV. More source points on M9 cannot
help, since the whole of each M9 strap is already a source.

3. Fixes
========

The slice's changes of run 005 (scenes of both modes, hold repair at FF and
in shift, port buffers, net names) apply to the top too. The two changes
below are the top's own.

3.1 Scan nets
-------------

Placement defines the shift scene before ``repair_design``, where the scan
inputs are live nets, so the long scan nets are buffered with the rest.
``repair_design`` inserted the numbers of buffers below, against 13,610 for
the trial global repair on the guides in run 004.

+-----------------------------+--------------------+--------------------+
| Figure                      | Run 004            | Run 006            |
+=============================+====================+====================+
| Buffers, nets repaired      | 536 in 381 nets    | 722 in 462 nets    |
+-----------------------------+--------------------+--------------------+
| Slew violators after        | 32 pins at         | none in either     |
| placement (flow)            | sign-off           | mode               |
+-----------------------------+--------------------+--------------------+

3.2 Grid
--------

Two strap pitches of ``flow/spc_top/pdn.tcl`` changed. The M8 straps stand
a pair every 8.75 um instead of 17.5 um, which halves the run along M7 to
the next M8 strap. M8 carries no signal, so its tracks cost nothing. Over
the slices the M7 straps stand a pair every 5.4 um instead of 10.8 um, which
halves the run along the slices' M6 straps. They take about 30% of the M7 tracks
over a slice, against the 7% that the crossing nets need. The M9 straps
stay at 17.5 um, under the bumps at 35 um.

4. Results
==========

The flow's own results at SS are listed below.

+-----------------------------+-------------+-------------+
| Figure                      | Run 004     | Run 006     |
+=============================+=============+=============+
| Setup slack, guides (ps)    | +15.0       | -7.2        |
+-----------------------------+-------------+-------------+
| Setup slack, routed (ps)    | +3.6        | +9.0        |
+-----------------------------+-------------+-------------+
| Hold slack, routed (ps)     | +11.7       | +12.7       |
+-----------------------------+-------------+-------------+
| Router violations           | 0           | 0           |
+-----------------------------+-------------+-------------+
| Cells in the netlist        | 61,140      | 76,099      |
+-----------------------------+-------------+-------------+
| Hold buffers                | 7,897       | 11,661      |
+-----------------------------+-------------+-------------+
| Port buffers                | 0           | 951         |
+-----------------------------+-------------+-------------+
| Design area (um2)           | 133,670     | 134,554     |
+-----------------------------+-------------+-------------+
| Wire on the guides (um)     |             | 938,008     |
+-----------------------------+-------------+-------------+

The cells grew mostly in the setup repair on the global routes, which found
39 ends short by up to 22 ps and then sized 13,459 cells and inserted
11,804 buffers before routing. The port buffers add a stage to every port
path, whose budgets at the top are tight.

The sign-off run had not ended when this record was written (section 5).
Its results so far are compared with run 004 below.

+--------------------------+------------------------------+------------------------------+
| Check                    | Run 004 (routed views)       | Run 006                      |
+==========================+==============================+==============================+
| electrical, slew         | 32 pins, worst               | pass, 0 pins                 |
|                          | ``u_slice3/scan_in[5]``      |                              |
|                          | 3.52 ns                      |                              |
+--------------------------+------------------------------+------------------------------+
| electrical, port_buffers | 102 ports                    | pass, 0 ports                |
+--------------------------+------------------------------+------------------------------+
| ir, VDD                  | 2.38% (16.7 mV, slice 0)     | pass, 1.32% (9.2 mV,         |
|                          |                              | slice 2)                     |
+--------------------------+------------------------------+------------------------------+
| ir, VSS                  | 2.31% (16.2 mV, slice 4)     | pass, 1.33% (9.3 mV,         |
|                          |                              | slice 4)                     |
+--------------------------+------------------------------+------------------------------+
| setup func SS            | +0.010 ns                    | -0.006 ns, 2 ends            |
+--------------------------+------------------------------+------------------------------+
| hold func TT             | -0.005 ns, 22 ends           | +0.004 ns                    |
+--------------------------+------------------------------+------------------------------+
| hold func FF             | -0.016 ns, 144 ends          | -0.0013 ns, 1 end            |
+--------------------------+------------------------------+------------------------------+
| hold shift SS            | -0.058 ns                    | +0.017 ns                    |
+--------------------------+------------------------------+------------------------------+
| hold shift FF            | -0.033 ns, 147 ends          | -0.0013 ns, 1 end            |
+--------------------------+------------------------------+------------------------------+

These checks passed as well: lock, size, structure, design, placement,
crossings, rtl, bench, equiv, grid, coverage, macros, parasitics, corners,
lvs, power, gatesim, routing, exceptions, constrained, clocks and sdc.

The three misses are listed below.

.. code-block:: text

   fail setup/func/SS: -0.005802 ns (at least 0), ge0_record[1] to g_ge[0].u_ge_input.input_record[1]$_DFF_P_/D
   fail hold/func/FF: -0.001326 ns (at least 0), g_ge[0].u_ge_input.g_entry[4].record[59]$_DFF_P_/QN to g_ge[0].u_ge_input.g_entry[5].record[59]$_DFF_P_/SI
   fail hold/shift/FF: -0.001326 ns (at least 0), same path

The setup miss is a geometry-engine input whose path now holds its port
buffer, with 590 ps of the 909 ps period taken outside the top. The hold miss at FF is one scan
stitch between neighbouring flops, which the flow read 0.7 ps above zero
after global routing.

5. Not checked
==============

The run in ``build/signoff/spc_top-full`` was still going at the time of
writing, with drc, mutants, levels and record not yet reported. Its log is ``build/signoff/spc_top-full.log``.
The setup miss on ``ge0_record[1]`` and the hold miss at FF are open, and
the 15,000 cells that the repairs added are more than the fixes needed. The
slices are timed by their Liberty views, not flat, and the IR check takes
each slice as one load fed into its M6 straps, as in run 004.

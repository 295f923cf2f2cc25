===========================================
Run 005: slice hold repair and port buffers
===========================================

1. Run
======

The slice was rebuilt from the floorplan to GDS and its routed views with
``make slice-final slice-routed-views`` on 4 threads, and signed off with
``signoff run signoff/spc_slice.toml -j 8 --out build/signoff/spc_slice-full2``.
The changes of this run also apply to the top, whose results are given in
run 006.

2. Causes
=========

Run 002 left two timing failures and one electrical failure at the slice.

Hold was repaired in one session at SS in the functional mode, so the fast
corner was never repaired, and neither were the scan paths. In the
functional SDC ``scan_en`` and ``scan_in`` are held at 0, so no path from a
scan input or into an SI pin is timed there. The worst misses were into the
write data of the descriptor banks at FF and from ``scan_in[0]`` straight
into an SI pin at SS.

.. code-block:: text

   fail hold/func/FF: -0.015796 ns (at least 0), u_bin_writer.bw_attr[6]$_DFFE_PP_/QN to g_desc_bank[0].u_desc_bank.u_ram/wd_in[22]
   fail hold/shift/SS: -0.051726 ns (at least 0), scan_in[0] to u_quad_out.overflow_count[11]$_SDFF_PP0_/SI

No buffer was put on the ports, so 122 ports met logic directly.

3. Fixes
========

3.1 Scenes of both modes
------------------------

Every stage now reads the functional SDC into a mode named ``func``.
``stage_scenes`` in ``flow/common/stage.tcl`` reads the shift SDC
(``constraints/<level>.shift.sdc``, passed by the stage rule as
``SHIFT_SDC``) into a mode ``shift`` and defines one scene for each mode and
corner. The fast libraries are read into scenes of their own. A library
that is read without a scene takes over the delays of the whole session, so
the first scene stays at SS in func mode, and every report without a scene
still shows that one.

Placement defines the SS scenes of both modes before ``repair_design``. The
clock-tree and global-route stages keep their SS repair with the 10 ps
margin, then define the SS and FF scenes of both modes and repair hold again
with ``-hold_missed_only``. Each stage writes the worst hold slack of every
scene to ``hold_scenes.rpt``.

A first build with a 4 ps margin in both stages left 2.6 ps at FF after
global routing, and its sign-off missed one end by less than a tenth of a
picosecond (section 4). The global-route stage now aims 4 ps further (8 ps),
and that build is the one signed off.

3.2 Hold margin and delay cells
-------------------------------

The scene repair keeps 4 ps in hand behind the tree and 8 ps on the global
routes. A trial on the slice's clock-tree database compared the settings
below, all without ``-hold_missed_only``, with which the repair also pads
ends that already meet the margin.

+-------------------------------------------+------------+------------------+
| Setting (FF and shift scenes)             | Ends found | Buffers inserted |
+===========================================+============+==================+
| 10 ps margin                              | 3,633      | 3,640            |
+-------------------------------------------+------------+------------------+
| 4 ps margin                               | 670        | 1,707            |
+-------------------------------------------+------------+------------------+
| 4 ps margin, HB cells allowed             | 670        | 1,550            |
+-------------------------------------------+------------+------------------+

The HB delay cells (``HB*xp67``), which the platform bars with the other
``*xp*`` cells, are allowed only during the scene repair.

3.3 Port buffers
----------------

Placement puts a ``BUFx4`` on every input and output port before
``repair_design``, with ``buffer_ports``. That command leaves out inputs
under case analysis, so ``scan_en`` and each ``scan_in`` get theirs from
``insert_buffer`` at the port's own pin. Setup repair took some of the
buffers out or turned them into inverter pairs, so every port buffer is now
kept from repair (``setDoNotTouch``). ``check_port_buffers`` stops the
placement, clock-tree and global-route stages if a data port meets anything
but one buffer.

3.4 Net names
-------------

The scan-enable tree named each buffer and its output net alike, which the
route stage used to mend by renaming the nets. The tree now names the
output net with the suffix ``_out``, and ``check_net_names`` stops the
placement and route stages if any net shares the name of an instance.

4. Results
==========

The hold repairs of the flow are listed below for each stage of the final
build.

+-----------------+--------------------------+----------------------------+
| Stage           | SS func, 10 ps           | FF and shift scenes        |
+=================+==========================+============================+
| Clock tree      | 284 ends, 577 buffers    | 4 ps: 646 ends, 675        |
|                 |                          | buffers                    |
+-----------------+--------------------------+----------------------------+
| Global routes   | 533 buffers              | 8 ps: 1,221 ends, 1,142    |
|                 |                          | buffers                    |
+-----------------+--------------------------+----------------------------+

The worst hold slack of each scene after global routing was 21.4 ps (func
SS), 7.0 ps (func FF), 13.0 ps (shift SS) and 7.0 ps (shift FF), against
17.9, 2.6, 5.6 and 2.6 ps in the first build. Routing ended with 0 router
violations, setup slack of +62.7 ps and hold slack of +20.2 ps at SS.

The layout before and after these changes is compared below.

+-----------------------------+----------------+----------------+
| Figure                      | Run 002        | Run 005        |
+=============================+================+================+
| Cells in the netlist        | 31,145         | 32,777         |
+-----------------------------+----------------+----------------+
| Hold buffers                | 1,156          | 2,927          |
+-----------------------------+----------------+----------------+
| HB cells among them         | 0              | 1,918          |
+-----------------------------+----------------+----------------+
| Port buffers                | 0              | 338            |
+-----------------------------+----------------+----------------+
| Utilization                 | 65.6%          | 66%            |
+-----------------------------+----------------+----------------+

Sign-off of the final build ended with 27 checks passed and only ``record``
failed, since the run was not made with ``--record``. The electrical check
passed with no port left without a buffer, and the IR drop was 0.39% on
both supplies. Hold slack from extracted wires is compared below (ns).

+--------------+------------+---------------+---------------+---------------+
| Mode         | Corner     | Run 002       | First build   | Run 005       |
+==============+============+===============+===============+===============+
| func         | SS         | +0.012        |               | +0.020        |
+--------------+------------+---------------+---------------+---------------+
| func         | TT         | +0.002        |               | +0.010        |
+--------------+------------+---------------+---------------+---------------+
| func         | FF         | -0.016        |               | +0.004        |
+--------------+------------+---------------+---------------+---------------+
| shift        | SS         | -0.052        |               | +0.006        |
+--------------+------------+---------------+---------------+---------------+
| shift        | TT         | -0.039        |               | +0.005        |
+--------------+------------+---------------+---------------+---------------+
| shift        | FF         | -0.030        | -0.00007      | +0.001        |
+--------------+------------+---------------+---------------+---------------+

The first build failed only at shift FF, on one end:

.. code-block:: text

   fail hold/shift/FF: -6.6e-05 ns (at least 0), scan_in[3] to u_packer.g_queue[1].fragment_q[0]$_DFF_P_/SI

Setup slack at func SS fell from +0.074 to +0.068 ns, and the wire length
from 191,800 to 191,540 um. Power was 47.7 mW.

5. Not checked
==============

The first build's sign-off (``build/signoff/spc_slice-full2-first.log``)
was stopped once its timing had been read, because the slice was rebuilt
under it. The record check fails until a run is made with ``--record`` and
its row is committed. The slack at shift FF (+1.3 ps) and func FF (+4.0 ps)
leaves little in hand. The SRAM banks keep their typical views at every
corner, as in run 002. The equivalence check of the placed netlist in the
CI path was not run again, although placement now adds the port buffers.

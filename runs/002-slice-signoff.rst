=================================
Run 002: slice full sign-off
=================================

1. Run
======

The routed slice of run 001 was signed off in full with
``signoff run signoff/spc_slice.toml -j 8 --out build/signoff/spc_slice-full``.
The run took 19 minutes. The verdict is ``SIGNOFF FAIL``, with 23 checks
passed and bench, mutants, slack, electrical and record failed.

2. Layout results
=================

The layout checks passed: placement, grid, macros, routing (no router
marker, no open or short), drc (no marker outside the rules that stock
blocks break) and lvs (the GDS traced to every pin, every well tied). The
main figures are listed below.

+----------------------------+----------------+
| Figure                     | Value          |
+============================+================+
| Placed cells               | 31,139         |
+----------------------------+----------------+
| Utilization                | 65.6%          |
+----------------------------+----------------+
| Wire length                | 191,800 um     |
+----------------------------+----------------+
| Vias                       | 344,165        |
+----------------------------+----------------+
| Router violations          | 0              |
+----------------------------+----------------+
| DRC markers (judged)       | 0              |
+----------------------------+----------------+
| Power                      | 47.6 mW        |
+----------------------------+----------------+
| IR drop                    | 0.39% (2.7 mV) |
+----------------------------+----------------+
| Clock skew, latency        | 25 ps, 189 ps  |
+----------------------------+----------------+

Slack from extracted wires at each mode and corner is listed below (ns).

+--------------+------------+------------+------------+
| Mode         | Corner     | Setup      | Hold       |
+==============+============+============+============+
| func         | SS         | +0.074     | +0.012     |
+--------------+------------+------------+------------+
| func         | TT         | +0.190     | +0.002     |
+--------------+------------+------------+------------+
| func         | FF         | +0.242     | -0.016     |
+--------------+------------+------------+------------+
| shift        | SS         | +0.701     | -0.052     |
+--------------+------------+------------+------------+
| shift        | TT         | +0.766     | -0.039     |
+--------------+------------+------------+------------+
| shift        | FF         | +0.802     | -0.030     |
+--------------+------------+------------+------------+

3. Failures
===========

Each failed check is listed below with its cause.

+-------------+---------------------------------+----------------------------------------------+
| Check       | Figure                          | Cause                                        |
+=============+=================================+==============================================+
| slack       | hold func FF -15.8 ps, 62       | Hold is repaired at SS only. The misses are  |
|             | endpoints                       | into the SRAM write data (typical views, 10% |
|             |                                 | derate), such as ``wd_in[22]`` of            |
|             |                                 | descriptor bank 0.                           |
+-------------+---------------------------------+----------------------------------------------+
| slack       | hold shift SS -51.7 ps, TT      | The flow times the functional mode alone,    |
|             | -39.3 ps, FF -30.5 ps (7, 6 and | where ``scan_in`` is held at 0. The worst    |
|             | 69 endpoints)                   | path is ``scan_in[0]`` straight into the SI  |
|             |                                 | pin of a late-clocked scan flop.             |
+-------------+---------------------------------+----------------------------------------------+
| electrical  | port_buffers: 122 ports         | No buffer is put on the ports in placement.  |
+-------------+---------------------------------+----------------------------------------------+
| bench       | pending row ``test=tags``       | The tags test now passes, so the pending row |
|             |                                 | must be removed.                             |
+-------------+---------------------------------+----------------------------------------------+
| mutants     | 73.3% caught (at least 85%), 22 | The testbench misses mutants in the bin      |
|             | of 30                           | table, bin writer and quad output.           |
+-------------+---------------------------------+----------------------------------------------+
| record      | no row for spc_slice-base       | The run was not made with ``--record``.      |
+-------------+---------------------------------+----------------------------------------------+

The hold misses need hold repair at the fast corner and in shift mode in the
clock-tree and global-route stages, after which the slice must be routed
again. The port buffers belong to placement. Neither was changed here.

4. Not checked
==============

The DRC deck ran on 36 of the die's 156 windows. The SRAM banks are black
boxes, taken as their LEF pins, and their power is the figure that the
configuration states. Paths through the banks use their typical views at
every corner.

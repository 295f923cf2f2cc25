===================================================
Run 012: slice scan heads, flat timing and hand-off
===================================================

1. Run
======

The top of run 011 was rebuilt with ``make top-final``, whose stage
``route_eco`` now also puts a delay cell in front of ``scan_in[4]`` of slices
0 and 4. The new top was signed off as a whole with ``signoff run
signoff/spc_top.toml -j 10 --record --out build/signoff/spc_top-eco2``. Flat
timing (``make flat-timing``) read it from a partial run of the same layout
(``--only parasitics,slack``, ``build/signoff/spc_top-eco2-timing``) with the
slice of run 010. The hand-off views were built with ``make handoff``, and
the netlist scan and reset simulations were run again on both finals. The
flow is that of commit d63ac0d.

2. Cause and fix
================

Flat timing of run 011 missed hold in shift mode at FF by 8.0 and 7.4 ps at
the first scan flop of chain 4 in slices 0 and 4. Their ``scan_in[4]`` pins
lie close to the west-edge scan ports, so the path from the port holds only
the two port buffers. Sign-off times the slice by its Liberty view and
passed both ends. In the flat session the port budgets count from the mean
clock arrival over the slices' registers too, which lies about 15 ps earlier
at FF than over the top's own registers.

``route_eco`` now inserts an ``HB4xp67_ASAP7_75t_L`` at each of the two slice
pins before legalization. The paths run in shift mode only, where setup has
over 500 ps to spare.

A flat session of run 011 had also read a truncated Liberty copy, because
two sessions of one corner wrote the same run-time copy of the sequential
cells. Each session now writes its own copy.

3. Results
==========

Flat timing passes in all four sessions.

.. code-block:: text

   PASS  flat func SS  setup WNS +19.9 ps, TNS 0.0 ps, 0 failing endpoints
   PASS  flat shift SS setup WNS +537.6 ps, TNS 0.0 ps, 0 failing endpoints
   PASS  flat func FF  hold WNS +2.3 ps, TNS 0.0 ps, 0 failing endpoints
   PASS  flat shift FF hold WNS +2.3 ps, TNS 0.0 ps, 0 failing endpoints

The two scan heads are no longer among the 20 worst hold ends of ``clk`` in
shift mode at FF, the last of which has +4.0 ps.

Each functional session of flat timing now also writes the clock arrival
at the top's port registers and on both sides of each slice boundary
(``build/own_checks_012/flat/func.CORNER.clock.rpt``). The arrivals at SS
are summarized below, in ps, with the skew across a boundary taken as the
mean arrival at the slice registers fed by the top less that at the top
registers that feed them.

==========================================  ========  ======  ======  ======
registers                                   clock     min     mean    max
==========================================  ========  ======  ======  ======
top, driving output ports                   clk       450.5   469.6   493.5
top, fed by input ports                     clk       316.8   469.8   499.3
top, at the ring ports                      ring_clk  329.4   331.0   332.1
slice 0, fed by the top                     clk       368.2   445.5   467.3
==========================================  ========  ======  ======  ======

The skew across the boundary at SS is -25.2 to -52.4 ps for ``clk``
(slices 7 and 1) and -3.7 to +2.8 ps for ``ring_clk``. At FF it is -11.3 to
-25.8 ps for ``clk``. The slices' registers are clocked earlier than the
top's registers that feed them, which costs those paths setup slack and
gives them hold slack; flat setup at SS still has +19.9 ps. The wide spread
of the top's registers fed by input ports comes from registers behind
logic, such as those that ``qdN_ready`` reaches, and not from the port
registers, whose spread sign-off limits (25.5 ps at SS, run 011).

The top's whole sign-off gives ``SIGNOFF PASS spc_top-base`` again, with 29
checks passed, in 46 minutes. Its figures equal those of run 011 and were
written to ``runs/signoff.csv``.

.. code-block:: text

   slack setup/func/SS 0.008088 ns (at least 0), ge1_record[65] to g_ge[1].u_ge_input.input_record[65]$_DFF_P_/D
   slack hold/func/FF 0.003193 ns (at least 0), g_merge[0].u_out_merge.out_quad[22]$_DFF_P_/QN to g_merge[0].u_out_merge.skid_quad[7]$_DFF_P_/SI
   ir drop/VSS 1.3331 % (at most 2.3), 9.33 mV at u_slice4 (65.826, 66.447)
   mutants all 90 % (at least 85), 27 of 30 caught
   mutants control 85 % (at least 70), 17 of 20 caught
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS spc_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The netlist simulations of the finals of runs 010 and 012 give these
results.

======================  ==========================================================
target                  result
======================  ==========================================================
``scan-sim-slice``      ``SCAN PASS 7 chains, longest 1648 flops``
``scan-sim-top``        ``SCAN PASS 57 chains, longest 1836 flops``
``scan-sim-broken``     ``SCAN FAIL 1 of 7 chains``, as intended
``reset-sim-slice``     ``RESET PASS 4 core outputs over 63 cycles``
``reset-sim-top``       ``RESET PASS 8 core outputs over 63 cycles``
``reset-sim-broken``    ``RESET FAIL 4 outputs unknown after reset``, as intended
======================  ==========================================================

``make handoff`` wrote the top's GDS (with the slices merged), LEF, Liberty
at SS, TT and FF, netlist, SPEF and both SDC files into ``build/handoff``,
and the slice's views into ``build/handoff/spc_slice``, with a manifest of
SHA-256 sums. The SDC files are written by the timer from the routed top at
SS, with the reference register of each port budget named.

4. Not checked
==============

The hand-off views have not been read back into a chip-level flow, and the
top's Liberty models were not compared with the top's own timing. The
scan simulation shifts the chains without delays and checks no capture.
The items of run 011's section 6 stand.

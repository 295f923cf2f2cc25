===============================================
Run 014: the revised base at both levels
===============================================

1. Run
======

The revised RTL (four engine lists per bin, commit 93ab72d, and the window
of 256 ids, commit 482f0ee) was synthesized, its slice outline derived
again at 50% starting utilization, and both levels built to GDS with
``make slice-final slice-routed-views top-final``. The slice was signed
off as a whole three times: run 14 on the first layout, run 16 on the
layout of commit 309a362 (tree-order scan chains and the routed ECO, see
run 015) at commit a364054, and run 19 on the same layout with the bench
of commit 3b07f66 and ``--record``. The top was signed off in part on that
slice (run 15, everything but coverage, mutants, gate-level simulation and
DRC), and then as a whole with ``--record`` at commit 3b07f66 (run 18). A
whole run of the top at commit a364054 (run 17) was stopped once CI had
shown its mutation check short. The runs' folders are
``build/signoff/spc_slice-r14``, ``-r16``, ``-r19``, ``spc_top-r15-partial``
and ``spc_top-r18``.

2. Bench
========

Every bench run passes in the simulator and in Verilator. On the unaligned
mesh the slices no longer wait: the counters show no wait of any kind,
input occupancy of 1.3 and window holds in 4 of 2,000 cycles (seed 1).

==============================  ==============  =============  ============
figure                          first design    four lists     window 256
==============================  ==============  =============  ============
``quads_per_cycle``             3.533           3.648          3.648
``quads_per_cycle_unaligned``   1.222           3.381          3.510
``quads_per_cycle_shifted``     0.815           3.435          3.421
``quads_per_cycle_batch1``      3.021           3.020          3.020
==============================  ==============  =============  ============

Over seeds 1 to 4 the unaligned mesh runs at 3.510, 3.637, 3.533 and 3.519
with the window of 256 ids, and at 3.381, 3.417, 3.361 and 3.384 with 128.
No run overflows a bin at 24 bins, so ``BINS_PER_SLICE`` stays at 24.

3. Sizes and outlines
=====================

The revision adds 1,048 flops to the slice: 384 in the bin table's lists,
472 in the packer's read-ahead queues, 169 in the slice input's blocking
masks and 23 in the tile match. The outline follows from the synthesized
netlist by the floorplan script.

=================================  ==========================  ==========================
figure                             first design (run 010)      revised base (run 014)
=================================  ==========================  ==========================
slice cells after synthesis        27,369                      31,658
slice flops                        10,041                      11,089
slice standard-cell area           4,829 um2                   5,512 um2
slice area with scan flops         5,652.5 um2                 6,412.1 um2
slice core                         127.764 x 116.100 um        134.136 x 122.040 um
slice die                          129.924 x 118.260 um        136.296 x 124.200 um
slice utilization, start / routed  50.0% / 55.2%               49.9% / 53.9%
top cells after synthesis          43,111                      44,243
top core                           552.420 x 293.220 um        578.232 x 305.100 um
top die                            554.148 x 295.380 um        579.960 x 307.260 um
=================================  ==========================  ==========================

4. Slice sign-off
=================

Run 14 failed two checks. Hold at FF missed by 0.4 ps on one bank's write
data (``u_bin_writer.bw_coverage[8]`` to ``g_bin_bank[2]``), which the
router's own extraction read as met. The slice now has the routed ECO
stage of the top (extraction by the open extractor, repair with margins
of 5 ps setup and 3 ps hold), which added one buffer and read +3.9 ps.
The mutation check caught 24 of 30 mutants. The bench's ``hot`` run now
opens every bin of every slice at once, with partial releases, refills to
32 records and a bound on the wake of a record that waits for a slot, and
hand-made copies of the five survivors that a simulation can reach fail.

.. code-block:: text

   fail hold/func/FF: -0.000383 ns (at least 0), u_bin_writer.bw_coverage[8]$_DFFE_PP_/QN
        to g_bin_bank[2].u_bin_bank.u_ram/wd_in[0]; 1 of 22958 endpoints miss
   fail all: 80 % (at least 85), 24 of 30 caught

Run 16 gives ``SIGNOFF PASS spc_slice-base: 27 passed``: setup +64.2 ps,
hold +2.9 ps, IR drop 0.39%, 48.4 mW, 100% of lines and 99.7% of branches
covered, and 29 of 30 mutants caught (15 of 20 in control logic). Run 19
passes again with the same figures and 16 of 20 control mutants, and
records them in ``runs/signoff.csv``. The one
survivor of the first draw, bit 20 of the ``OVERFLOW`` counter, needs 2^20
overflows, which no simulation of the bench reaches. The control draw's
survivors (in the ring node's load handshake, the bin table's done
select, and the link flops' reset gates) are listed as open.

5. Top sign-off
===============

The top was built on the routed views of that slice with the flow of
commit 309a362. After routing the open extractor read setup at SS as
+25.8 ps and hold at FF as -10.2 ps, and the routed ECO added 5 cells and
reached +3.5 ps hold. Run 18 gives ``SIGNOFF PASS spc_top-base: 29
passed``, with the levels check on the slice's run 19:

.. code-block:: text

   figures: ... synth_cells=44235 cell_area_um2=9844.6 power_mw=406.85
            setup_slack_ns=0.04092 hold_slack_ns=0.004033 timed_endpoints=63463
   PASS  mutants      2 of 2 items passed, 2541 s
   PASS  drc          3 of 3 items passed, 2767 s
   SIGNOFF PASS spc_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

IR drop is 1.21% against the top's 2.3%, coverage 100% of lines and 99.6%
of branches, and 27 of 30 mutants caught (17 of 20 in control logic). The
first whole run of the CI rehearsal on commit 26242f3 caught 25 of 30; the
bench then filled every bin once, held a slice's port until its job queue
was full, and held tags behind a queued bypass, which catch two of them.
The survivors are a clock gate's inverted clock and a link flop's reset
gate, which a simulation without delays cannot see, and a tag-id compare
in the tracker (listed as open).

6. Flat timing and own checks
=============================

Flat timing (``make flat-timing``) read the partial runs 15 of both levels,
whose layouts equal those of runs 18 and 19. It passes in all four
sessions: setup at SS +40.9 ps in functional mode and +720.0 ps in shift,
hold at FF +1.2 ps in both, at the link-input registers of the top. The
slices' registers are clocked 12 to 42 ps earlier than the top's registers
that feed them. The floorplan, top, SLVT and IR-share checks pass (slice
49.9% at the floorplan, channels 11.0 um, spine 40.5 um, SLVT 3.2% of all
cells, IR 0.39% + 1.21% = 1.60% of 3%), and so do the netlist shift simulation (7
and 57 chains, longest 1,852 flops) and the four-state reset simulation of
both levels, each with its broken input failing.

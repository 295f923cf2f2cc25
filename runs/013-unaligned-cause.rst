=========================================
Run 013: cause of the unaligned mesh rate
=========================================

1. Run
======

The ``unaligned`` run of the bench (Sevan-SPC specification, section 11.1)
was simulated on the RTL of commit 0c378e1, before any change for the
revision, with the bench of commit 9bc606d and its counter file
(``tb/spc_counters.sv``), seed 1, and a value dump of the whole run. The
counters below come from the simulator's log, and the trace of slice 0 was
read from the dump with a short script that prints the tile match's
decision for every record. The simulator and the sign-off bench in
Verilator gave the same counters.

The run measured 1.222 quads per cycle against 3.4 (1.13 to 1.25 over seeds
1 to 5), with 364 overflow records and 81 bypasses. The aligned
``workload`` run gave 3.533 on the same RTL and the shifted mesh 0.815.

2. Where the cycles go
======================

Over the 2,000-cycle window no slice waited for a record slot or for a bin
of 32 records, and no engine ran out of tags. Every slice waited for its
late lists, and dispatch held a record for the window in 85% of cycles.

======================  ===========================================  ===========================================
counter                 unaligned, slices 0 to 7                     shifted, slices 0 to 7
======================  ===========================================  ===========================================
``wait_late``           342 535 667 547 683 404 481 635              685 748 1057 1104 594 714 984 1099
``wait_bin``            49 61 101 50 135 64 71 86                    132 88 91 76 132 75 78 62
``wait_full``           0 in every slice                             0 in every slice
``wait_slot``           0 in every slice                             0 in every slice
``replays``             96 121 164 93 222 111 95 142                 201 158 183 163 195 144 168 165
``input_occupancy``     1.29 to 2.65                                 1.95 to 4.77
``full_bins_before_w``  0.17 to 0.37                                 0.35 to 0.55
``packer_busy``         526 to 623                                   324 to 389
``window_holds`` (top)  1,691                                        1,869
======================  ===========================================  ===========================================

3. Cause
========

The trace of slice 0 shows one pattern on every tile that straddles a batch
boundary. Tile (4,1) takes ids 1355 to 1359 of engine 0 and 1360 onwards of
engine 1. Engine 1's first record arrives first and opens the bin, so
engine 0's records are late. The fifth late record fills the bin's late list
and waits, and every younger record of engine 1 for the tile then finds the
bin full as well:

.. code-block:: text

   cycle  W     id    engine  tile   decision
   1140   1295  1360  e1      (4,1)  alloc
   1142   1295  1355  e0      (4,1)  late
   1145   1295  1358  e0      (4,1)  late
   1146   1295  1359  e0      (4,1)  sent back, late list full
   1147   1295  1361  e1      (4,1)  sent back, bin full
   1157   1304  1371  e1      (4,1)  sent back, bin full
   1195   1359  1359  e0      (4,1)  bypass
   1204   1361  1361  e1      (4,1)  sent back, bin held
   1212   1361  1361  e1      (4,1)  append

The slice waits about 50 cycles until 1359 becomes W, bypasses it behind a
partial release, and only then writes the eleven waiting records. Over the
run, slice 0 sent 60 records back for a full late list, 21 for a bin that
the late list had filled and 84 for a held bin, against 349 appends and 57
late records. While a tile waits, its engines stop at the window, since W
cannot pass the waiting primitive, and the other slices starve.

The binding wait is therefore the late list of four records per bin
(design review S4), and the window holds follow from it. The fix is the
specification's revision: four record lists per bin, one per engine, each
in id order, merged by id in the packer (sections 5.5, 5.7 and 5.9).

===========================
Sevan-SPC integration notes
===========================

1. Block
========

Sevan-SPC is delivered as the hard block ``spc_top``, one per graphics
cluster. It contains eight copies of the hard block ``spc_slice``
(``u_slice0`` to ``u_slice7``), each with six SRAMs. Slices 0 to 3 form the
row above the spine and slices 4 to 7 the row below it, mirrored (MX). The
block is delivered in two revisions, ``base`` and ``final`` (section 2),
which share the outline, the pins and the supply grid. Release 1.1 holds
both revisions with the fix of the livelock of release 1.0, as ``base11``
and ``final11`` (section 2.4). Ports and protocols
are given in Sevan-SPC interface, sections 2 to 9, and coarse-pixel mode in
section 11 of that document.

The physical figures below hold for both revisions.

=================  ==================================================
item               value
=================  ==================================================
die                579.960 x 307.260 um (1.89:1)
slice die          136.296 x 124.200 um, routed on M1 to M6
routing            signals on M1 to M7, supply grid on M1 to M9
supply pins        ``VDD`` and ``VSS``, 32 straps each on M9
SRAMs              32 ``fakeram_256x64`` and 16 ``fakeram7_128x64``
=================  ==================================================

1.1 Signal pins
---------------

Every signal pin lies on one of three edges, as the table below shows.
Positions are measured from the south-west corner of the die. The west pins
lie within the spine, where no slice blocks the low layers.

=====  =====  ====================================  ====  ===============================
edge   layer  ports                                 pins  position
=====  =====  ====================================  ====  ===============================
north  M5     geometry links ``geN_*``              520   x from 283.0 to 340.7 um
south  M5     quad ports ``qdN_*``                  520   four groups, below
west   M4     clocks, resets, ring, ``scan_*``      205   y from 125.8 to 164.2 um
=====  =====  ====================================  ====  ===============================

Each link and each quad port takes a group of 130 pins, about 12.4 um
wide. From west to east the links lie in the order ``ge2``, ``ge0``,
``ge3``, ``ge1``, and the quad ports start at x = 89.6 um (``qd0``),
167.3 um (``qd1``), 398.5 um (``qd2``) and 520.6 um (``qd3``).

1.2 Supply pins
---------------

Each supply has 32 straps of 1.6 um on M9, running the height of the core.
The ``VDD`` straps are centred at x = 8.064 + 17.5k um (k from 0 to 31), and
each ``VSS`` strap lies 3.2 um west of its ``VDD`` strap. Straps on M8 and
M7 carry the current down to the slices' M6 straps.

2. Revisions
============

The base revision is the RTL frozen at commit 482f0ee, with the layout of
run 014 at both levels, and it was signed off first. The final revision is
the base with the coarse-pixel drop of Sevan-SPC specification, section 13.
It is implemented as an ECO on the base's routed databases of both levels.
The outlines, the placement of the SRAMs and slices, the pins with their
shapes and order, and the power grid are those of the base. Only new and
changed logic is placed and routed.

2.1 Changes in the final revision
---------------------------------

The final revision changes the units below. It adds no pin and no SRAM,
and the links, quad ports and ring keep their protocols.

=====  ==============================  ==============================================================
level  unit                            change
=====  ==============================  ==============================================================
slice  ``spc_ring_node``               ``CONFIG`` bit 5 (``coarse``), read back and loaded by the core
slice  ``spc_tile_match``,             one mode bit per bin, set when the bin is allocated, and the
       ``spc_bin_table``               mode of a W bypass taken from its tile's bin
slice  ``spc_packer``,                 reduction of coverage to coarse pixels, a wait at each change
       ``spc_pack_lane``               of mode, and quad bit 124
slice  ``spc_slice_input``             no pick until the first configuration load after a core reset
top    ``spc_out_merge`` (four)        quad bit 124 stored, where the base drives it as 0
=====  ==============================  ==============================================================

With ``coarse`` at 0 in every slice, the final revision packs and times its
quads as the base does.

2.2 Coarse-pixel mode
---------------------

Coarse-pixel mode is off after reset, and its rules stay provisional until
the graphics architects approve them (Sevan-SPC specification, section
13.9). It is enabled by a ring write of ``CONFIG`` with ``coarse`` set in
each of the eight slices. The write flit to slice ``s`` has the fields
below, shown with the reset value of ``release_idle``, which every write
must repeat or replace.

============  =================================================
field         value
============  =================================================
``data``      ``0x28`` (``release_idle`` 8 and ``coarse`` 1)
``address``   0
``hop``       ``s + 1``
``write``     1
``response``  0
============  =================================================

The eight writes may be sent in consecutive ring cycles. A slice applies
the mode to the bins that it allocates after its load, within 16
``ring_clk`` cycles of the write, and open bins keep their mode until they
are freed. Software must therefore wait until the last response has left
on ``ring_out`` and 16 ``ring_clk`` cycles more before it counts on the new
mode for tiles that have no record in the block. A switch at an exact
primitive also needs the block drained first, as Sevan-SPC interface,
section 11.4 describes. A ring reset returns every slice to the normal
mode, and a core reset alone keeps the mode.

2.3 Integrating a revision
--------------------------

The two revisions differ for an integrator as the table below shows.

=========================  =================================  =================================
item                       base                               final
=========================  =================================  =================================
LEF                        outline and pins of section 1      outline and pins of the base
Liberty                    timing of the base layout          timing of its own layout
GDS, netlist, SPEF         of the base layout                 of its own layout
SDC                        budgets of section 4               budgets of the base, references
                                                              from its own layout
quad bit 124               0                                  ``coarse``
quad bits [127:125]        0                                  reserved, 0
slice ``CONFIG`` bit 5     reads 0, a write is dropped        ``coarse``, reset value 0
hand-off folder            ``build/handoff``                  ``build/final/handoff``
=========================  =================================  =================================

The views of the revision being integrated must be used together. Both
revisions name their cells ``spc_top`` and ``spc_slice``, so a view of one
revision can silently replace that of the other in a chip database. The LEF
views are drop-in compatible in pins and outline, but chip-level timing
must be rerun with the final's Liberty models.

Quad receivers of the final revision must decode bit 124 and treat bits
[127:125] as reserved. A receiver that does not decode bit 124 reads a
coarse quad as a quad of pixels, so with such a receiver ``coarse`` must
stay 0 in every slice. The base revision ignores ``CONFIG`` bit 5, and
software that sets it on the base keeps the normal mode.

2.4 Release 1.1
---------------

Release 1.0 can stop on legal traffic: two records of the watermark
primitive from one engine for one tile, behind their bin's partial release,
were sent back in turn without end, and the watermark never advanced
(Sevan-SPC design review, T13). The block then took no further record on
its links and sent no further quad. Release 1.1 fixes it in both revisions
by a change of the slice's send-back rule (Sevan-SPC specification, section
5.7), laid out as an ECO on the 1.0 layouts of each revision. With the fix,
the watermark record is written or bypassed within three cycles once
nothing older holds it, and the block keeps to the order and the rates of
release 1.0 on every other input: every bench run gives the same cycle
counts and figures.

For an integrator, release 1.1 changes the items below and nothing else.

=========================  ======================================================================
item                       release 1.1 against release 1.0
=========================  ======================================================================
pins, outline, LEF         unchanged, in both levels
slice                      new netlist, GDS, SPEF and Liberty; about 380 cells more (run 021)
top                        new netlist, GDS, SPEF, Liberty and SDC references; the top's RTL is
                           unchanged, and its layout differs only by timing repair
scan chains                the slice loses 22 flops and gains 7, so its chain lengths change
ports                      no change of protocol; the traffic of design review T13 now completes
hand-off folders           ``build/base11/handoff`` and ``build/final11/handoff``
=========================  ======================================================================

The 1.1 views replace the 1.0 views of the same revision as a set. Chip
timing must be rerun with the 1.1 Liberty models, and test patterns must
be generated again for the new chains. Coarse-pixel mode and quad bit 124
behave in ``final11`` as in ``final``.

2.5 Release 1.2
---------------

Releases 1.0 and 1.1 can send quads out of order on legal traffic. With a
quad port held not ready for about 8,600 cycles while culled primitives and
other slices' records take the watermark 32,784 ids past a record held in
an open bin, a record of a later primitive joins that bin on the same pixel
and leaves first (Sevan-SPC design review, V1). Release 1.2 fixes it in
both revisions without a pin change. Each bin keeps the watermark's top bits
at its allocation and takes no record once the watermark has run 12,288 to
16,384 ids past them, and dispatch holds empty records by the window test
as it holds covered ones (Sevan-SPC specification, sections 5.3 and 5.5).
Per-pixel order then holds however long a quad port is held and however far
the watermark runs meanwhile. The fix is laid out as an ECO on the 1.1
layouts of each revision.

For an integrator, release 1.2 changes the items below and nothing else.

=========================  ======================================================================
item                       release 1.2 against release 1.1
=========================  ======================================================================
pins, outline, LEF         unchanged, in both levels
slice                      new netlist, GDS, SPEF and Liberty; about 90 cells and 145 flops more
                           (run 025)
top                        new netlist, GDS, SPEF, Liberty and SDC references; dispatch's window
                           applies to empty records
scan chains                the slice gains 145 flops, so its chain lengths change
ports                      no change of protocol; a quad port may be held not ready for any time
                           without breaking per-pixel order
rates                      a bin that stays open while the watermark runs 12,288 ids or more past
                           its allocation is closed, so a tile drawn without pause turns its bin
                           over more often; an engine that sends only culled primitives waits
                           for the window like any other
hand-off folders           ``build/base12/handoff`` and ``build/final12/handoff``
=========================  ======================================================================

The 1.2 views replace the 1.1 views of the same revision as a set. Chip
timing must be rerun with the 1.2 Liberty models, and test patterns must be
generated again for the new chains. Coarse-pixel mode and quad bit 124
behave in ``final12`` as in ``final11``.

2.6 Release 1.3
---------------

In releases 1.0 to 1.2 a reset of one clock domain alone could change a
held register of a ring node while the other domain could still copy it
(Sevan-SPC specification, section 8). A core reset alone cleared the held
status snapshot while the ring could be copying it, so a status read could
return a mix of old and new bits, its flops possibly metastable, until the
next snapshot; a ring reset alone set the held configuration to its reset
value while the core could be copying it, which, with a slower core clock
or a crossing wire near its 909 ps limit, could leave the top with a batch
size and tile hash that nobody wrote until the next core reset. Release 1.3 mends both crossings of
``spc_ring_node`` in every node and both revisions: each held register now
changes only as its acknowledge rises, a core reset leaves the snapshot
handshake acknowledged, and a ring reset leaves the held configuration as
it is and clears the ring's copy of the status. The fix is laid out as an
ECO on the 1.2 layouts of each revision.

For an integrator, release 1.3 changes the items below and nothing else.

=========================  ======================================================================
item                       release 1.3 against release 1.2
=========================  ======================================================================
pins, outline, LEF         unchanged, in both levels
slice                      new netlist, GDS, SPEF and Liberty; the ring node's logic changes, no
                           flop is added or removed
top                        new netlist, GDS, SPEF, Liberty and SDC references, for the same
                           change in the top's ring node
scan chains                lengths unchanged; the ring nodes' changed flops move to the ends of
                           their chains, so chain contents change
ports                      no change of protocol. A status read after a ring reset returns 0
                           until the first snapshot after it (before, the counters copied during
                           the reset); where the ring's snapshot request is waiting at a core
                           reset, it is answered with the counters as they stood before the
                           reset. Both lie within the interface's rule for reads after a reset
clocks                     the configuration load after a ring reset alone holds for a core clock
                           faster than about two thirds of the ring clock (specification,
                           section 8), far below the rated 1.1 GHz against 250 MHz
hand-off folders           ``build/base13/handoff`` and ``build/final13/handoff``
=========================  ======================================================================

The 1.3 views replace the 1.2 views of the same revision as a set. Chip
timing must be rerun with the 1.3 Liberty models, and test patterns must be
generated again for the changed chain contents. Coarse-pixel mode and quad
bit 124 behave in ``final13`` as in ``final12``.

2.7 Release 1.4
---------------

In releases 1.0 to 1.3 a short core reset could put the snapshot
handshake of a ring node out of phase (Sevan-SPC specification, section 8).
A core reset of four to seven ``clk`` cycles that began within about a ring
cycle after the core dropped its acknowledge left the ring copying the held
status on an acknowledge that the core had withdrawn, 1.3 to 2.1 ns after
the core had changed it, in every later snapshot until the next reset. With
crossing delays inside their 909 ps limit a status read could then return a
value that no counter held, and the capturing flops could go metastable.
Release 1.4 takes the core's side of the snapshot handshake out of the core
reset in every node and both revisions, so the acknowledge follows the
ring's request alone. The fix is laid out as an ECO on the 1.3 layouts of
each revision.

For an integrator, release 1.4 changes the items below and nothing else.

=========================  ======================================================================
item                       release 1.4 against release 1.3
=========================  ======================================================================
pins, outline, LEF         unchanged, in both levels
slice                      new netlist, GDS, SPEF and Liberty; the reset logic of the ring node's
                           snapshot handshake is removed, no flop is added or removed
top                        new netlist, GDS, SPEF, Liberty and SDC references, for the same
                           change in the top's ring node
scan chains                lengths unchanged
ports                      no change of protocol. A core reset no longer answers a waiting
                           snapshot request at its first edge; the request is answered as
                           usual, and status reads after a core reset stay within the
                           interface's rule for reads after a reset
clocks                     the snapshot handshake after a ring reset holds for a core clock
                           faster than about four fifths of the rated ring clock (specification,
                           section 8), far below the rated 1.1 GHz against 250 MHz; the core
                           clock must run during a ring reset, as at power-up
hand-off folders           ``build/base14/handoff`` and ``build/final14/handoff``
=========================  ======================================================================

The 1.4 views replace the 1.3 views of the same revision as a set. Chip
timing must be rerun with the 1.4 Liberty models, and test patterns must be
generated again for the changed netlists. Coarse-pixel mode and quad bit
124 behave in ``final14`` as in ``final13``.

3. Clocks and resets
====================

The block has two clocks, asynchronous to each other, and each has its own
tree from its pin. Both were closed with 27 ps of setup and 8 ps of hold
uncertainty and 5% on-chip variation, at SS (0.63 V, 100 C) for setup and
at SS and FF for hold. The table below gives the mean insertion delay from
each pin to the top's port registers, as measured at sign-off of each
revision (runs 014, 016 and 022).

============  ========  ========  ==============  ==============  ==============
clock         period    revision  SS              TT              FF
============  ========  ========  ==============  ==============  ==============
``clk``       909 ps    base      450 ps          344 ps          284 ps
``clk``       909 ps    final     451 ps          345 ps          284 ps
``clk``       909 ps    base11    450 ps          344 ps          284 ps
``clk``       909 ps    final11   451 ps          345 ps          284 ps
``ring_clk``  4.0 ns    base      301 ps          232 ps          193 ps
``ring_clk``  4.0 ns    final     302 ps          233 ps          194 ps
``ring_clk``  4.0 ns    base11    301 ps          232 ps          193 ps
``ring_clk``  4.0 ns    final11   302 ps          233 ps          194 ps
============  ========  ========  ==============  ==============  ==============

No port register of the top lies more than 22.6 ps from that mean in any
revision (at most 45.5 ps for ``clk``). The port
budgets of section 4 count from the mean arrival. The cluster's clock tree
must therefore deliver each clock to its pin earlier than to the cluster's
own registers by the insertion delay above, so that the engines and quad
receivers are clocked in step with the port registers.

The resets ``rst_n`` and ``ring_rst_n`` are active low and may be asserted
and deasserted asynchronously. Each feeds one two-flop synchronizer in its
own domain and then two pipeline stages, and the logic behind every port is
out of reset from the sixth rising edge after the pin is sampled high
(Sevan-SPC interface, section 8). Each reset must be held low for at least
four cycles of its clock, and both must be asserted at power-up. A core
reset also resets the geometry links, so the engines must be reset with the
block (Sevan-SPC specification, section 3.2). The wire from each reset pin to
its synchronizer is bounded to 909 ps inside the block, and no budget is set
outside it.

4. Port timing
==============

The constraints ``spc_top.func.sdc`` and ``spc_top.shift.sdc`` give the time
allowed outside the block as input and output delays, and they are the same
for both revisions. The functional budgets are listed below. Every minimum
delay is 0 ps.

================================  ============  ========  ========
ports                             clock         outside   period
================================  ============  ========  ========
``geN_valid``, ``geN_record`` in  ``clk``       590 ps    909 ps
``geN_credit`` out                ``clk``       590 ps    909 ps
``qdN_ready`` in                  ``clk``       410 ps    909 ps
``qdN_valid``, ``qdN_quad`` out   ``clk``       410 ps    909 ps
``ring_in_*`` in                  ``ring_clk``  2,000 ps  4,000 ps
``ring_out_*`` out                ``ring_clk``  2,000 ps  4,000 ps
================================  ============  ========  ========

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every
output to see 4 fF. Each data port has a ``BUFx4`` port buffer of its own
inside the block. At sign-off the worst setup slack of the block at SS was
+40.9 ps in the base revision and +36.0 ps in the final one, and +39.5 ps
and +6.5 ps in base11 and final11 (run 022), and the worst hold slack at
FF +4.0 ps in all four, so the budgets of the links must be met in full.

The project's files source the sign-off command's SDC procedures, whose
``at_mean_arrival`` takes as reference the register nearest the mean clock
arrival. The hand-off copies of section 7 are written by the timer from the
routed top at SS instead, with each budget's reference register named, so
that they stand alone. At TT and FF a chip-level timer may choose another
reference register within the skew of section 3.

In shift mode both clock pins carry the 10 ns shift clock and ``scan_en`` is
held at 1 by case analysis. Every data and scan port then has 4,000 ps
outside, counted from ``clk`` for the core chains (``scan_*[55:0]``) and
core ports and from ``ring_clk`` for the ring chain (``scan_*[56]``) and
ring ports.

5. Power
========

The block has one supply pair. Static IR drop is limited to 3% of the
supply, shared as 2.3% in the top and 0.7% in each slice (Sevan-SPC
specification, section 10.3). The base's sign-off measured the drops below
from the power of the workload run at TT.

=====  ======  ===  ============================================
level  limit   run  measured
=====  ======  ===  ============================================
slice  0.7%    010  0.39% (2.72 mV)
top    2.3%    012  1.32% on ``VDD``, 1.33% on ``VSS`` (9.33 mV)
sum    3%      012  1.72%
=====  ======  ===  ============================================

The grid is laid out for bumps at a pitch of 35 um or less, with one M9
strap of each supply under every bump. Sign-off fed each supply through all
32 of its M9 straps as ideal sources along their length, so the drop in the
bumps and the package is not included above.

The workload run at TT gives 406.8 mW for the base revision's block and
48.4 mW for each of its slices, and 405.3 mW and 48.3 mW for the final
revision, with coarse mode off. Release 1.1 gives the same figures to
0.1 mW (run 022). The static drop at the top was 1.21% in
the base and 1.20% in the final revision, and 0.39% in either slice. The
SRAMs are abstract models, so their share of the figures is an estimate.

6. Test
=======

Every flop is a scan flop. The chains were stitched again in clock-tree
order once the tree was built, and each ECO revision keeps its parent's
order, without the flops that it removes and with its new flops at the
ends. The block has 57 chains on ``scan_in`` and
``scan_out``, listed below with their lengths in each revision. Every
chain of ``base13``, ``base14``, ``final13`` and ``final14`` has the
length of the same chain in ``base12`` and ``final12``.

===================  ===========================================  ============  ==============  ==============  ==============  ==============  ==============  ==============
index                chain                                        clock         base            final           base11          final11         base12          final12
===================  ===========================================  ============  ==============  ==============  ==============  ==============  ==============  ==============
``6*s+c`` (0 to 47)  core chain ``c`` (0 to 5) of slice ``s``     ``clk``       1,822 or 1,823  1,828 or 1,829  1,819 or 1,820  1,825 or 1,826  1,843 or 1,844  1,849 or 1,850
48 to 55             the top's core chains                        ``clk``       1,851 or 1,852  1,860 or 1,861  1,851 or 1,852  1,860 or 1,861  1,851 or 1,852  1,860 or 1,861
56                   ring chain, slices 0 to 7 then the top       ``ring_clk``  1,406           1,422           1,406           1,422           1,406           1,422
===================  ===========================================  ============  ==============  ==============  ==============  ==============  ==============  ==============

Each scan flop drives the next from its inverted output, so a chain of odd
length returns its input inverted. In release 1.0 these are chain 5 of
every slice (indices ``6*s+5``), in release 1.1 chains 0 and 3 of every
slice (indices ``6*s`` and ``6*s+3``), and in releases 1.2 to 1.4 chain 0
of every slice. Of the top's core chains, 48, 49, 50, 52, 53 and 54 invert in the
base revisions and 51 and 55 in the final ones. In functional mode ``scan_en`` must be 0, and the functional
constraints hold ``scan_en`` and every ``scan_in`` at 0 by case analysis
and exclude ``scan_out`` from timing. The shift simulations of every
revision flushed all 57 chains of the routed netlists without delays (runs
014, 016, 022, 030, 031 and 032). Capture cycles and test patterns have not been checked.

7. Hand-off views
=================

The views of each revision are built from its signed-off layouts with the
commands below. Each writes a ``MANIFEST`` of SHA-256 sums into its folder.

=========  =================================  ==========================
revision   command                            folder
=========  =================================  ==========================
base       ``make handoff REVISION=base``     ``build/handoff``
final      ``make handoff REVISION=final``    ``build/final/handoff``
base11     ``make handoff REVISION=base11``   ``build/base11/handoff``
final11    ``make handoff REVISION=final11``  ``build/final11/handoff``
base12     ``make handoff REVISION=base12``   ``build/base12/handoff``
final12    ``make handoff REVISION=final12``  ``build/final12/handoff``
base13     ``make handoff REVISION=base13``   ``build/base13/handoff``
final13    ``make handoff REVISION=final13``  ``build/final13/handoff``
base14     ``make handoff REVISION=base14``   ``build/base14/handoff``
final14    ``make handoff REVISION=final14``  ``build/final14/handoff``
=========  =================================  ==========================

``make read-views HANDOFF_DIRS="FOLDER ..."`` reads the views of the named
folders back and compares each later folder's LEFs with the first's. Both folders hold the same files, and
the views of the top are listed below. The folder ``spc_slice`` holds the
same set for the slice, without the SDC.

=======================================  ================================================
file                                     content
=======================================  ================================================
``spc_top.gds``                          layout, with the slice's layout merged in
``spc_top.lef``                          abstract view
``spc_top_SS.lib``, ``_TT``, ``_FF``     timing model of each corner
``spc_top.v``                            routed netlist, instantiating ``spc_slice``
``spc_top.spef``                         parasitics from the extractor that sign-off uses
``spc_top.func.sdc``, ``.shift.sdc``     constraints of both modes, references resolved
=======================================  ================================================

Each timing model is written from the functional constraints without the
port driving cells, with the slices timed by their routed views. The SRAMs
are ASAP7's abstract ``fakeram_256x64`` and ``fakeram7_128x64``, with
typical timing views only. Their cells are empty in the GDS, and DRC and
LVS treat them as black boxes.

8. Known limits
===============

The block leaves the items below open at hand-off.

=========================  ======================================================================
item                       state
=========================  ======================================================================
livelock (release 1.0)     fixed in release 1.1. In release 1.0 two records of the watermark
                           primitive from one engine and tile, behind their bin's partial
                           release, can be sent back in turn without end, and the block then
                           stops (Sevan-SPC design review, T13). No configuration avoids it.
ring node resets (1.0 to   fixed in release 1.3. In releases 1.0 to 1.2 a reset of one clock
1.2)                       domain alone can change a ring node's held register while the other
                           domain copies it, so a status read can return a mixed value and the
                           top can keep a configuration that nobody wrote (specification,
                           section 8)
snapshot phase (1.0 to     fixed in release 1.4. In releases 1.0 to 1.3 a core reset of four
1.3)                       to seven cycles at the wrong phase can leave a ring node's snapshot
                           handshake out of phase until the next reset, so that the ring copies
                           the held status on a withdrawn acknowledge, and a status read can
                           return a value that no counter held (specification, section 8)
clock ratio                the configuration load after a ring reset alone assumes a core clock
                           faster than about two thirds of the ring clock, and the snapshot
                           after a ring reset one faster than about four fifths of the rated
                           ring clock (specification, section 8)
id wrap (1.0 and 1.1)      fixed in release 1.2. In releases 1.0 and 1.1 a quad port held not
                           ready for about 8,600 cycles, while the watermark advances more than
                           32,768 ids, can let a later primitive leave first on a pixel (design
                           review V1). Release 1.2 sets no limit on how long a quad receiver
                           holds a port.
hold margins at FF         base: +4.0 ps at the top, +2.9 ps in the slice, +1.2 ps flat; final:
                           +4.0 ps at the top, +3.9 ps in the slice, +3.5 ps flat; base11:
                           +4.0, +3.6 and +1.0 ps; final11: +4.0, +4.0 and +3.1 ps; base12:
                           +3.9, +3.7 and +1.6 ps; final12: +3.9, +3.9 and +0.9 ps (run 030);
                           base13: +3.0, +3.1 and +1.5 ps; final13: +3.8, +3.9 and +0.8 ps
                           (run 031); base14: +3.8, +3.7 and +1.2 ps; final14: +3.8, +3.7
                           and +3.7 ps (run 032)
setup margins              final11: +6.5 ps at the top, on the tracker's next-id adder (run
                           022); final12: +42.7 ps; base12: +22.1 ps at the top, on
                           dispatch's grant into the slice-input credit counters (run 030);
                           final13: +33.6 ps; base13: +22.6 ps, on the same path (run 031);
                           base14: +21.8 ps; final14: +29.8 ps, both on the same path (run
                           032)
SRAM models                abstract, with estimated timing and power and no layout
DRC coverage               sign-off's deck runs on a sample of windows (base top: 360 of 1,798),
                           without the rules that stock blocks also break
timing models              the top's Liberty reads up to 8.6 ps pessimistic against the open
                           timer on ``ring_in_flit`` setup at SS (``make read-views``)
coarse-pixel mode          provisional (Sevan-SPC specification, section 13.9), with no limit set
                           for its throughput
=========================  ======================================================================

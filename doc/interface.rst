===================
Sevan-SPC interface
===================

1. Block
========

The block ``spc_top`` contains eight bin slices ``spc_slice`` (``u_slice0``
to ``u_slice7``). Four geometry engines send coverage records to the top on
credit links, and the top delivers packed quads on four valid/ready quad
ports. A register ring on its own clock carries configuration and status.
This document gives every port of both levels, the formats, the registers,
the link protocols and the behaviour at the ports in reset. The ordering
protocol inside the block is described in Sevan-SPC specification,
section 5.

The block is delivered in two revisions. The base revision is the frozen
RTL. The final revision adds coarse-pixel mode to every slice (Sevan-SPC
specification, section 13), which section 11 describes. Its rules are
provisional until the graphics architects approve them. With ``coarse`` at
0 in every slice, the final revision packs and times its quads as the base
revision does. In the base revision, bit 5 of a slice's ``CONFIG`` reads 0
and bits [127:124] of every quad are 0.

Ids are 16 bits wide and wrap. Id ``a`` is older than id ``b`` when bit 15
of ``a - b`` (modulo 2^16) is set. Every comparison of ids in this document
is made in that sense. A record, quad or flit is transferred at a rising
edge of its clock.

2. Top ports
============

The top has the following ports. ``N`` runs from 0 to 3.

==================  ===  =====  ============  ================================================
name                dir  width  clock         description
==================  ===  =====  ============  ================================================
``clk``             in   1                    core clock, 909 ps
``ring_clk``        in   1                    ring clock, 4.0 ns, asynchronous to ``clk``
``rst_n``           in   1      async         core reset, active low
``ring_rst_n``      in   1      async         ring reset, active low
``geN_valid``       in   1      ``clk``       a record is offered in this cycle
``geN_record``      in   128    ``clk``       record (section 4)
``geN_credit``      out  1      ``clk``       one-cycle pulse returning one credit, from a
                                              flop
``qdN_valid``       out  1      ``clk``       a quad is offered, from a flop
``qdN_quad``        out  128    ``clk``       quad (section 5), from a flop
``qdN_ready``       in   1      ``clk``       the receiver takes the quad
``ring_in_valid``   in   1      ``ring_clk``  a flit is offered
``ring_in_flit``    in   42     ``ring_clk``  flit (section 9)
``ring_out_valid``  out  1      ``ring_clk``  a flit leaves, from a flop
``ring_out_flit``   out  42     ``ring_clk``  flit, from a flop
``scan_en``         in   1                    1 in shift mode, 0 in functional mode
``scan_in``         in   57     shift         chain inputs (section 10)
``scan_out``        out  57     shift         chain outputs (section 10)
==================  ===  =====  ============  ================================================

3. Slice ports
==============

Every slice port lies on the edge that faces the spine. Every slice output
comes from a flop.

=======================  ===  =====  ============  ================================================
name                     dir  width  clock         description
=======================  ===  =====  ============  ================================================
``clk``                  in   1                    core clock
``ring_clk``             in   1                    ring clock
``rst_n``                in   1      ``clk``       core reset, synchronous, active low
``ring_rst_n``           in   1      ``ring_clk``  ring reset, synchronous, active low
``rec_valid``            in   1      ``clk``       a record for this slice
``rec_record``           in   128    ``clk``       record (section 4), bits above 70 may be dropped
``rec_engine``           in   2      ``clk``       engine of the record
``rec_tag``              in   5      ``clk``       tracker tag of the record
``rec_reserved``         in   1      ``clk``       the record uses the reserved entry
``rec_credit``           out  1      ``clk``       one normal entry freed
``rec_credit_reserved``  out  1      ``clk``       the reserved entry freed
``seq_watermark``        in   16     ``clk``       watermark W
``seq_accept_valid``     out  1      ``clk``       one record accepted
``seq_accept_engine``    out  2      ``clk``       engine of the accepted record
``seq_accept_tag``       out  5      ``clk``       tag of the accepted record
``quad_valid``           out  1      ``clk``       a quad for the top
``quad_data``            out  128    ``clk``       quad (section 5)
``quad_credit``          in   1      ``clk``       one quad credit returned
``ring_in_valid``        in   1      ``ring_clk``  a flit from the previous node
``ring_in_flit``         in   42     ``ring_clk``  flit
``ring_out_valid``       out  1      ``ring_clk``  a flit to the next node
``ring_out_flit``        out  42     ``ring_clk``  flit
``scan_en``              in   1                    shift enable
``scan_in``              in   7      shift         chains 0 to 5 (core) and 6 (ring)
``scan_out``             out  7      shift         chains 0 to 5 (core) and 6 (ring)
=======================  ===  =====  ============  ================================================

4. Record format
================

A record describes the coverage of one 4x4-pixel stamp of an 8x8-pixel tile
by one primitive. Its fields are these.

========  ===============  ============================================================
bits      field            use
========  ===============  ============================================================
[15:0]    ``prim_id``      primitive id
[16]      ``last``         last record of this primitive
[26:17]   ``tile_x``       tile column
[36:27]   ``tile_y``       tile row
[37]      ``stamp_x``      stamp column in the tile (0 or 1)
[38]      ``stamp_y``      stamp row in the tile (0 or 1)
[54:39]   ``coverage``     pixel (``sx``, ``sy``) of the stamp at bit ``sy*4+sx``, 0
                           for an empty record
[62:55]   ``draw_state``   fragments share a quad only with equal draw state
[70:63]   ``attr_handle``  attribute handle, copied into the quad for each covered
                           pixel
[127:71]  reserved         zero, ignored by the block
========  ===============  ============================================================

Pixel (``sx``, ``sy``) of the stamp is pixel (``px``, ``py``) of the tile,
with ``px = 4*stamp_x + sx`` and ``py = 4*stamp_y + sy``. A record with
coverage 0 is an empty record and must have ``last`` set.

5. Quad format
==============

A quad covers pixels ``px`` in {``2*quad_x``, ``2*quad_x+1``} and ``py`` in
{``2*quad_y``, ``2*quad_y+1``} of its tile. Pixel (``px``, ``py``) is
pixel ``p = 2*(py & 1) + (px & 1)`` of the quad. The fields are these.

=========  =======================  =========================================
bits       field                    content
=========  =======================  =========================================
[3:0]      ``coverage``             bit ``p`` set when pixel ``p`` is covered
[5:4]      ``quad_x``               quad column in the tile (0 to 3)
[7:6]      ``quad_y``               quad row in the tile (0 to 3)
[17:8]     ``tile_x``               tile column
[27:18]    ``tile_y``               tile row
[43:28]    pixel 0 ``prim_id``      zero when pixel 0 is not covered
[51:44]    pixel 0 ``attr_handle``  zero when pixel 0 is not covered
[67:52]    pixel 1 ``prim_id``      zero when pixel 1 is not covered
[75:68]    pixel 1 ``attr_handle``  zero when pixel 1 is not covered
[91:76]    pixel 2 ``prim_id``      zero when pixel 2 is not covered
[99:92]    pixel 2 ``attr_handle``  zero when pixel 2 is not covered
[115:100]  pixel 3 ``prim_id``      zero when pixel 3 is not covered
[123:116]  pixel 3 ``attr_handle``  zero when pixel 3 is not covered
[124]      ``coarse``               1 for a coarse quad (section 11.2), 0 for
                                    a quad of pixels and in the base revision
[127:125]  reserved                 zero
=========  =======================  =========================================

Pixel ``p`` starts at bit ``28 + 24*p``. Every quad covers at least one
pixel. A quad with ``coarse`` set covers coarse pixels of 2x2 pixels in
place of pixels, and its fields are filled as section 11.2 gives.

6. Links
========

6.1 Geometry links
------------------

An engine holds no credits after a core reset. The block returns six credit
pulses on each link once the core's first configuration load after the reset
has completed, and none before. The six pulses come in consecutive cycles,
the first within 12 ``clk`` cycles plus 4 ``ring_clk`` cycles after the logic
behind the port is out of reset (section 8), or within 16 ``clk`` cycles plus
8 ``ring_clk`` cycles where a configuration load was under way when the reset
began: the core raises its load request at the third edge out of reset, the
ring acknowledges it within 4 ``ring_clk`` cycles, the core copies the held
value within 4 ``clk`` cycles of the acknowledge, each crossing adds up to one
``clk`` cycle, and the first pulse follows the copy by three edges. No
configuration load is acknowledged while the ring is in reset, so a load
that the ring has not acknowledged when its reset begins, and with it these
credits, completes only once the ring has also left reset, and in the final
revision a slice whose first load meets a ring reset picks no record until
that load completes. After that it returns one pulse for each
record when the record leaves the engine's buffer. A record sampled at edge
``t`` whose buffer entry is granted at once has its credit sampled at edge
``t+3``, and never later than ``t+4``. A record that waits for the window, a
tag or a slice credit gets its credit back only when it is granted. An
engine holds at most six credits.

An engine offers a record by asserting ``geN_valid`` for one cycle and
spends one credit on it. It may offer a record in the cycle after it
samples a credit pulse. Offering a record without a credit is illegal and
is not checked by the block. Each engine obeys these rules:

* The engines own ids in batches of ``2^k``, round-robin, so engine ``e``
  owns id ``p`` when ``(p >> k) & 3`` equals ``e``. The value of ``k`` is the
  ``batch_log2`` field of the top's ``CONFIG`` register as taken at the last
  core reset (section 9.3), values 5 to 7 acting as 4, so engines use
  batches of 16.
* After a core reset, engine ``e`` starts at id ``e << k``, so the block
  restarts at id 0 on engine 0.
* Every id that an engine owns is sent, in increasing order, as one or more
  records, and exactly the last record of each primitive has ``last`` set.
* A primitive with no coverage sends exactly one empty record.
* A primitive sends at most one record for each stamp of a tile.

6.2 Quad ports
--------------

A quad is transferred at a rising edge of ``clk`` at which ``qdN_valid`` and
``qdN_ready`` are both 1. Once ``qdN_valid`` is asserted, it and ``qdN_quad``
are held unchanged until the transfer. ``qdN_ready`` may change in any cycle,
and ``qdN_valid`` never depends on ``qdN_ready`` in the same cycle. Quads of
slices ``k`` and ``k+4`` leave on ``qdk``.

6.3 Slice record link
---------------------

After a core reset the top holds 12 normal credits and one reserved credit
for each slice. A record is transferred in a cycle with ``rec_valid`` set. It
is never empty, and its ``rec_engine`` and ``rec_tag`` pair is unique among
the records that the slice has not yet accepted. A record with
``rec_reserved`` set uses the reserved credit, and the top sets it only for
a record whose id equals the watermark that it holds. Any other record uses
a normal credit.

The slice frees an entry when its record has been written into a bin or
bypassed to the packer. It then pulses ``rec_credit`` for a normal entry or
``rec_credit_reserved`` for the reserved entry, each at most once per cycle.

6.4 Slice sequence link
-----------------------

The top drives ``seq_watermark`` from a flop. It is 0 after a core reset and
never moves back to an older id until the next core reset. The slice
reports each record it receives exactly once, with ``seq_accept_valid`` set
for one cycle and the record's engine and tag, when the record is written
into a bin or bypassed to the packer. It reports at most one record per
cycle, in any order.

6.5 Slice quad link
-------------------

After a core reset the slice holds ``QUAD_CREDITS`` (8) credits. It sends a
quad by setting ``quad_valid`` for one cycle, only while it holds a credit,
and spends one. Each ``quad_credit`` pulse returns one credit. The top
pulses ``quad_credit`` from a flop when it takes the quad out of its buffer
for that slice.

7. Outputs and collisions
=========================

7.1 Tile hash
-------------

A tile is handled by slice ``{h, tile_x[1:0]}``. With ``hash_select`` 0,
``h`` is ``tile_x[2] ^ tile_y[0]``. With ``hash_select`` 1, ``h`` is the XOR
of ``tile_x[9:2]`` and ``tile_y[9:0]``, all 18 bits. Slice ``s`` feeds quad
port ``s mod 4``. Four horizontally adjacent tiles go to four slices on four
different quad ports.

7.2 Output rules
----------------

The quad ports obey these rules:

* Every covered pixel of every non-empty record leaves exactly once, with
  its ``prim_id`` and ``attr_handle``, in one quad on the port of its tile's
  slice.
* No quad carries a pixel that was not sent.
* All covered pixels of one quad belong to primitives with the same draw
  state.
* For every pixel of the screen, fragments leave in increasing id order.
* A quad may hold pixels of different primitives, and the pixels of one
  primitive may leave in several quads. Quads of different pixels have no
  required order.

In coarse mode the rules apply to coarse pixels as section 11.3 states.

7.3 Requests that meet
----------------------

Where two requests meet on one address or resource, the outcome is the
following.

+--------------------------------+----------------------------------------------------------+
| case                           | outcome                                                  |
+================================+==========================================================+
| two records for one tile in    | the second merges into the bin that the first hit or     |
| consecutive cycles             | opened, unless that bin is full                          |
+--------------------------------+----------------------------------------------------------+
| a release pick against a       | a bin with a record in tile match or bin write is not    |
| record in flight for the bin   | released, and a record that reaches the tile match in    |
|                                | the cycle of the pick opens a new bin, which is read     |
|                                | after the picked one                                     |
+--------------------------------+----------------------------------------------------------+
| a ring write to ``CONFIG``     | the load copies the old or the new value, and a second   |
| against a configuration load   | load follows, so the core ends with the written value    |
+--------------------------------+----------------------------------------------------------+
| two slices on one quad port    | taken round-robin whenever both slices have quads        |
|                                | waiting; the quads already in the port's output stage    |
|                                | (at most two) leave first, and the order between their   |
|                                | quads is free                                            |
+--------------------------------+----------------------------------------------------------+
| two engines on one slice       | the record with the older id is granted first, with one  |
|                                | grant per slice and one per engine in each cycle         |
+--------------------------------+----------------------------------------------------------+
| a bypass against a closed bin  | the bypass waits until every closed bin of its tile has  |
| of the same tile               | been read and its quads queued, so its quads follow      |
|                                | theirs                                                   |
+--------------------------------+----------------------------------------------------------+
| a bank write against a packer  | the write wins and the read waits                        |
| read of the same bank          |                                                          |
+--------------------------------+----------------------------------------------------------+
| the record of primitive W      | one tag of each engine is kept for the record of         |
| against younger records for    | primitive W                                              |
| the last tag of its engine     |                                                          |
+--------------------------------+----------------------------------------------------------+
| the record of primitive W      | the record uses the reserved entry                       |
| against a full slice input     |                                                          |
+--------------------------------+----------------------------------------------------------+
| a ring read against a status   | the read returns a snapshot (section 9.5), and the order |
| counter update                 | is free                                                  |
+--------------------------------+----------------------------------------------------------+
| a write and a read of one      | the node serves them in flit order, and the read returns |
| register in consecutive flits  | the written value                                        |
+--------------------------------+----------------------------------------------------------+

8. Resets at the ports
======================

A reset pin is deasserted asynchronously. Inside the block the reset ends
four or five rising edges later, after two synchronizer stages and two
pipeline stages. Counting the first rising edge at which the pin is sampled
high as edge 1, the logic behind every port is out of reset from edge 6 on,
and a transfer at an earlier edge may be dropped. The geometry links still
wait for their credits (section 6.1). Assertion is synchronized in the same
way: counting the first rising edge at which the pin is sampled low as edge
1, the logic behind every port is in reset from edge 6 on, and every valid
output is 0 from edge 7 on. Both resets must be held low for at least
four cycles of their clock, and at power-up both must be asserted.

A reset of one domain alone has this effect at the ports. The slice's
record, sequence and quad links behave as their top-level counterparts, so
both levels are given in one table.

+--------------------------------+------------------------------+------------------------------+
| ports                          | core reset alone             | ring reset alone             |
+================================+==============================+==============================+
| ``geN_valid``, ``geN_record``  | ignored, and records in      | not affected                 |
|                                | flight are dropped           |                              |
+--------------------------------+------------------------------+------------------------------+
| ``geN_credit``                 | 0, then six pulses once the  | not affected                 |
|                                | first configuration load     |                              |
|                                | after the reset has          |                              |
|                                | completed                    |                              |
+--------------------------------+------------------------------+------------------------------+
| ``qdN_valid``, ``qdN_quad``    | valid 0, and quads in flight | not affected                 |
|                                | are dropped                  |                              |
+--------------------------------+------------------------------+------------------------------+
| ``qdN_ready``                  | ignored                      | not affected                 |
+--------------------------------+------------------------------+------------------------------+
| ``ring_in_*``                  | served as usual              | ignored, flits dropped       |
+--------------------------------+------------------------------+------------------------------+
| ``ring_out_*``                 | as usual, and status reads   | valid 0, flits in the ring   |
|                                | return the last snapshot     | dropped                      |
+--------------------------------+------------------------------+------------------------------+
| slice ``rec_*`` inputs,        | ignored, and the top sends   | not affected                 |
| ``quad_credit``                | nothing                      |                              |
+--------------------------------+------------------------------+------------------------------+
| slice ``rec_credit*``,         | 0                            | not affected                 |
| ``seq_accept_*``,              |                              |                              |
| ``quad_valid``                 |                              |                              |
+--------------------------------+------------------------------+------------------------------+
| slice ``seq_watermark``        | 0                            | not affected                 |
+--------------------------------+------------------------------+------------------------------+
| ``scan_*``, clocks             | not affected                 | not affected                 |
+--------------------------------+------------------------------+------------------------------+

After a core reset alone, the ring's configuration is kept. The core loads
it before it opens its links and takes ``batch_log2`` and ``hash_select``
from that load. Every status counter restarts at 0. After a ring reset
alone, every ``CONFIG`` register reads its reset value. The slices take the
default ``release_idle`` and ``coarse`` at the next load, while the core
keeps its ``batch_log2`` and ``hash_select`` until the next core reset.
Traffic on the geometry links and quad ports continues without loss during a
ring reset. The effect of each reset on coarse mode is given in section
11.5.

9. Register ring
================

9.1 Flit format
---------------

A flit has these fields.

=======  ============  ========================================================
bits     field         content
=======  ============  ========================================================
[31:0]   ``data``      write data, or read data in a response
[35:32]  ``address``   register address
[39:36]  ``hop``       0 addresses the top's node, 1 to 8 address slices 0 to 7
[40]     ``write``     1 for a write, 0 for a read
[41]     ``response``  set by the node that served the flit
=======  ============  ========================================================

9.2 Ring protocol
-----------------

The nodes are the top's node, then slices 0 to 7. Each node registers the
flit once, so a flit offered on ``ring_in`` in cycle ``c`` leaves on
``ring_out`` in cycle ``c+9``, and ``ring_out_valid`` follows
``ring_in_valid`` by nine cycles. The ring takes one flit in every
``ring_clk`` cycle and has no back-pressure.

A node that receives a valid flit with ``response`` 0 and ``hop`` 0 serves
it and sets ``response``. A write stores ``data`` into the register and
passes ``data`` on unchanged. A read replaces ``data`` with the register's
value. A read of an unknown address returns 0, and a write to a read-only
or unknown address changes nothing. A node that receives a flit with
``response`` 0 and a nonzero ``hop`` decrements ``hop``. A flit with
``response`` 1 passes unchanged. A flit that no node serves (``hop`` above
8) leaves with ``response`` 0 and ``hop`` reduced by 9 (modulo 16).

9.3 Top node registers
----------------------

The top's node (``hop`` 0) has these registers.

+-------+------------------+----------------------------+------------------+--------+--------------------------+
| addr  | name             | bits                       | reset            | access | content                  |
+=======+==================+============================+==================+========+==========================+
| 0     | ``CONFIG``       | [2:0] ``batch_log2``, [3]  | ``batch_log2``   | RW     | batch size ``2^k`` and   |
|       |                  | ``hash_select``, [31:4]    | 4,               |        | tile hash, taken by the  |
|       |                  | read 0                     | ``hash_select``  |        | core only at its first   |
|       |                  |                            | 0                |        | load after a core reset  |
+-------+------------------+----------------------------+------------------+--------+--------------------------+
| 1     | ``WINDOW_HOLDS`` | [31:0]                     | 0                | RO     | cycles in which dispatch |
|       |                  |                            |                  |        | held at least one record |
|       |                  |                            |                  |        | for the window,          |
|       |                  |                            |                  |        | saturating at 2^32-1     |
+-------+------------------+----------------------------+------------------+--------+--------------------------+
| 2     | ``WATERMARK``    | [15:0] W, [31:16] read 0   | 0                | RO     | current watermark        |
+-------+------------------+----------------------------+------------------+--------+--------------------------+
| 3     | ``RECORDS``      | [31:0]                     | 0                | RO     | non-empty records        |
|       |                  |                            |                  |        | dispatched, wrapping     |
+-------+------------------+----------------------------+------------------+--------+--------------------------+

``batch_log2`` values 5 to 7 read back as written and act as 4. A value
written before ``rst_n`` is released is taken at that reset's first load. A
write from the release until the six credits have returned may or may not
be taken, whatever ``CONFIG`` reads back, and a later write is taken at the
next core reset.

9.4 Slice node registers
------------------------

The node of slice ``s`` (``hop`` ``s+1``) has these registers.

+-------+---------------+----------------------------+------------------+--------+--------------------------+
| addr  | name          | bits                       | reset            | access | content                  |
+=======+===============+============================+==================+========+==========================+
| 0     | ``CONFIG``    | [4:0] ``release_idle``,    | ``release_idle`` | RW     | ``release_idle`` cycles  |
|       |               | [5] ``coarse``, [31:6]     | 8, ``coarse`` 0  |        | without a new record     |
|       |               | read 0                     |                  |        | before a releasable bin  |
|       |               |                            |                  |        | is released, 0 for at    |
|       |               |                            |                  |        | once (0 and 1 act alike, |
|       |               |                            |                  |        | because a bin is not     |
|       |               |                            |                  |        | released while its last  |
|       |               |                            |                  |        | record is in the bin     |
|       |               |                            |                  |        | writer), and ``coarse``  |
|       |               |                            |                  |        | 1                        |
|       |               |                            |                  |        | for coarse mode in bins  |
|       |               |                            |                  |        | allocated after the load |
|       |               |                            |                  |        | (section 11.1), both     |
|       |               |                            |                  |        | taken at every load      |
+-------+---------------+----------------------------+------------------+--------+--------------------------+
| 1     | ``OVERFLOW``  | [31:0]                     | 0                | RO     | records that found their |
|       |               |                            |                  |        | bin full, counted once   |
|       |               |                            |                  |        | per record the first     |
|       |               |                            |                  |        | time, the W record that  |
|       |               |                            |                  |        | bypasses for it          |
|       |               |                            |                  |        | included, wrapping       |
+-------+---------------+----------------------------+------------------+--------+--------------------------+
| 2     | ``BYPASS``    | [31:0]                     | 0                | RO     | records sent straight to |
|       |               |                            |                  |        | the packer, wrapping     |
+-------+---------------+----------------------------+------------------+--------+--------------------------+
| 3     | ``QUADS``     | [31:0]                     | 0                | RO     | quads sent on the        |
|       |               |                            |                  |        | slice's quad link,       |
|       |               |                            |                  |        | wrapping                 |
+-------+---------------+----------------------------+------------------+--------+--------------------------+

In the base revision ``CONFIG`` holds ``release_idle`` alone, bits [31:5]
read 0, and a written bit 5 is dropped. Both fields of the final revision
lie in one register, so a write that sets ``coarse`` must also give
``release_idle``.

9.5 Configuration and status timing
-----------------------------------

A write to ``CONFIG`` is read back by the next read. The core takes the
written value within 16 ``ring_clk`` cycles of the write, except the
static fields of the top (section 9.3). Written bits above a register's
fields are dropped.

Status registers count in the core domain, are cleared by a core reset
only, and reach the ring through snapshots. A status read returns a value
that the counter held at most 16 ``ring_clk`` cycles before the read. In the
first 16 ``ring_clk`` cycles after a reset of either domain ends, a read may
also return 0 or the value held before the reset, which after power-up is
0.

10. Scan
========

In shift mode ``scan_en`` is 1 and both clock ports carry the 10 ns shift
clock. In functional mode ``scan_en`` must be 0. Chains invert between
cells. The top's scan ports are mapped as follows.

===================  ============================================================
index                chain
===================  ============================================================
``6*s+c`` (0 to 47)  core chain ``c`` (0 to 5) of slice ``s``
48 to 55             the top's core chains 0 to 7
56                   ring chain, through slices 0 to 7 (their chain 6) and then
                     the top's ring flops
===================  ============================================================

In the RTL every ``scan_out`` bit of the top's own chains and of the slices
is tied low until the chains are stitched in the layout, so only the
stitched netlist shifts data.

11. Coarse-pixel mode
=====================

Coarse-pixel mode exists in the final revision only, and every rule of this
section is provisional until the graphics architects approve it. The open
questions are listed in Sevan-SPC specification, section 13.9. In coarse
mode a slice reduces the coverage of each record to coarse pixels of 2x2
pixels and packs them into coarse quads, each of which covers one stamp.

11.1 Selection
--------------

Coarse mode is bit 5 (``coarse``) of each slice's ``CONFIG`` register
(section 9.4). Its reset value 0 selects the normal mode. A write to the
field is read back by the next read, and the core takes it at every
configuration load, within 16 ``ring_clk`` cycles of the write, as it takes
``release_idle``. A bin takes the mode that its slice's core holds when the
bin is allocated and keeps it until the bin is freed.

Software sets the mode of the whole block by writing ``CONFIG`` in each of
the eight slices (``hop`` 1 to 8). Until every slice has loaded its write,
the slices differ in mode. This does not affect order, because every tile
belongs to one slice.

11.2 Coarse quads
-----------------

A coarse pixel is an aligned block of 2x2 pixels of a tile, the same pixels
as one quad of the normal mode. A stamp holds 2x2 coarse pixels, which form
one coarse quad. A record covers a coarse pixel when it covers any of its
four pixels. The coarse pixels of a stamp are numbered as the table below
shows.

============  ======================  ====================
coarse pixel  stamp pixels            record coverage bits
============  ======================  ====================
0             ``sx`` 0-1, ``sy`` 0-1  0, 1, 4, 5
1             ``sx`` 2-3, ``sy`` 0-1  2, 3, 6, 7
2             ``sx`` 0-1, ``sy`` 2-3  8, 9, 12, 13
3             ``sx`` 2-3, ``sy`` 2-3  10, 11, 14, 15
============  ======================  ====================

A coarse quad has the format of section 5 with ``coarse`` set. Its fields
are filled as follows.

======================  ============================================================
field                   content in a coarse quad
======================  ============================================================
``coverage``            bit ``p`` set when coarse pixel ``p`` is covered
``quad_x``              ``2*stamp_x`` (0 or 2)
``quad_y``              ``2*stamp_y`` (0 or 2)
``tile_x``, ``tile_y``  tile of the stamp
pixel ``p`` fields      ``prim_id`` and ``attr_handle`` of the record that covers
                        coarse pixel ``p``, zero when coarse pixel ``p`` is not
                        covered
``coarse``              1
======================  ============================================================

Coarse pixel ``p`` of a coarse quad therefore covers pixels ``px`` in
{``2*quad_x + 2*(p & 1)``, ``2*quad_x + 2*(p & 1) + 1``} and ``py`` in
{``2*quad_y + 2*(p >> 1)``, ``2*quad_y + 2*(p >> 1) + 1``} of its tile.
Every coarse quad covers at least one coarse pixel.

Each record is reduced by itself. A coarse fragment belongs to one
primitive and carries that record's ``prim_id``, ``attr_handle`` and draw
state. Fragments of different primitives on one coarse pixel are not
merged, and they leave in separate coarse quads in id order. Note that a
coarse quad does not say which of the four pixels of a coarse pixel its
primitive covers.

11.3 Output rules
-----------------

For a record packed in coarse mode, the rules of section 7.2 apply with
coarse pixels in place of pixels:

* Every coarse pixel that the record covers leaves exactly once, with the
  record's ``prim_id`` and ``attr_handle``, in one coarse quad on the port
  of its tile's slice.
* No quad carries a coarse pixel that was not sent.
* All covered coarse pixels of one quad belong to primitives with the same
  draw state.
* All fragments of one record leave in quads of one mode.
* For order, a coarse fragment counts as a fragment of each of the four
  pixels of its coarse pixel, so fragments of every pixel leave in
  increasing id order whether they are coarse or not. This holds also for
  the pixels of the coarse pixel that the record does not cover.

11.4 Mode changes
-----------------

A change of mode takes effect per bin, not at a given primitive id. These
rules apply:

* A record that joins an open bin is packed in the bin's mode, whatever the
  register holds by then.
* A bypass of the W record takes the mode of its tile's bin if the tile has
  one, and the slice's mode otherwise.
* Across one change, the fragments of each tile change mode once, in id
  order. One primitive can leave in both modes in one tile, when its
  records fall on either side of a bin's release.

An open bin keeps the old mode until it is released and freed. A full bin
that waits for W is only partially released and stays open, so a tile that
is drawn without a pause can keep the old mode for as long as it is drawn.
A tile with no record in the block (no record of the tile offered on a link
whose fragments have not all left on its quad port) when ``CONFIG`` is
written, and none in the 16 ``ring_clk`` cycles that follow, leaves in the
written mode.

Software that needs the change at an exact primitive must let the block
drain before it writes ``CONFIG``, in these steps:

1. Every engine sends all its primitives older than the first primitive of
   the new mode, and holds back that primitive and every later one.
2. The quad receivers take every fragment of those primitives.
3. ``CONFIG`` is written in each of the eight slices with the new
   ``coarse`` and the ``release_idle`` in use.
4. After the response of the last write has left on ``ring_out_flit``, 16
   more ``ring_clk`` cycles pass before the engines continue.

The block drains by itself once the engines stop, because every bin is
released after ``release_idle`` cycles without a new record. Where a change
of mode meets other requests, the outcome is the following.

+--------------------------------+----------------------------------------------------------+
| case                           | outcome                                                  |
+================================+==========================================================+
| a ``CONFIG`` write to          | the bin keeps its mode until it is freed, and a record   |
| ``coarse`` against an open bin | that joins it is packed in that mode                     |
+--------------------------------+----------------------------------------------------------+
| a bin allocated in the cycle   | the bin state that the tile match forwards to the next   |
| before a record of its tile    | record carries the bin's mode                            |
+--------------------------------+----------------------------------------------------------+
| the bypass of the W record     | the bypass takes the mode of the bin                     |
| against a bin of its tile in   |                                                          |
| the other mode                 |                                                          |
+--------------------------------+----------------------------------------------------------+
| a packer job of one mode       | no fragment enters a lane while any lane holds an open   |
| against quads of the other     | or closed quad of the other mode, whatever jobs lie      |
| mode still in the lanes        | between them                                             |
+--------------------------------+----------------------------------------------------------+
| a record against a slice's     | the slice picks the record only after the load           |
| first configuration load after |                                                          |
| a core reset                   |                                                          |
+--------------------------------+----------------------------------------------------------+

11.5 Resets
-----------

A slice picks no record from its input before its first configuration load
after a core reset has completed, so no bin opens in the reset value of the
core's copy. A write and the resets act on the mode as the table below
shows.

+----------------------+--------------------+--------------------------+----------------------------------+
| event                | ``coarse`` in the  | open bins                | bins allocated afterwards        |
|                      | ring register      |                          |                                  |
+======================+====================+==========================+==================================+
| ``CONFIG`` write     | written value      | keep their mode          | the new mode, from the core's    |
|                      |                    |                          | load on                          |
+----------------------+--------------------+--------------------------+----------------------------------+
| core reset alone     | kept               | cleared with their       | the kept mode                    |
|                      |                    | records                  |                                  |
+----------------------+--------------------+--------------------------+----------------------------------+
| ring reset alone     | 0                  | keep their mode, and     | the normal mode, from the load   |
|                      |                    | traffic goes on          | that follows the reset           |
+----------------------+--------------------+--------------------------+----------------------------------+
| both resets          | 0                  | cleared                  | the normal mode                  |
+----------------------+--------------------+--------------------------+----------------------------------+

After a ring reset, software must write ``coarse`` again in every slice to
return to coarse mode.

=======================
Sevan-SPC specification
=======================

1. Design
=========

Sevan-SPC is the small-primitive coalescer of the raster front end, one per
graphics cluster and six per chip. It takes coverage records from four
geometry engines, bins them by 8x8-pixel screen tile in eight slices, packs
fragments of different small primitives into shared 2x2 quads and sends the
quads on four ports. Quads that cover the same pixel leave in primitive
order. The core clock of 1.1 GHz (909 ps) follows from the cluster's fill
rate of 17.6 Gpixel/s at four quads per cycle. Peak output is four quads per
cycle, and the tiny-triangle run must sustain 3.4, which is 0.43 for each
slice.

Records arrive on the north edge, one 128-bit record per engine and cycle on
a credit link. The top captures each record, hashes its tile to one of the
eight slices and holds it in a buffer of six entries per engine. Dispatch
sends the oldest suitable records down the spine crossbar to their slices.
A slice matches the tile against its open bins, writes the record's four
quad fragments to its bin banks and the primitive's fields to a descriptor
bank, and holds the bin until the sequence tracker at the top shows that
every older primitive has arrived. The packer then reads the bin in
primitive order and packs fragments of different primitives into shared
quads. Slices ``k`` and ``k+4`` share quad port ``qdk``. Configuration and
status ride a register ring on a clock of its own.

Bins fill while they are held, and bin overflow against those holds is the
design's limit. The number of open bins per slice moves the overflow rate
and the area, not the peak rate.

The block is closed against the following targets.

==================  =================================================
item                target
==================  =================================================
corner              SS, 0.63 V, 100 C for setup and hold, FF for hold
core clock          909 ps
ring clock          4.0 ns, asynchronous to the core clock
scan shift clock    10 ns
clock uncertainty   27 ps setup, 8 ps hold
on-chip variation   5%
threshold voltages  LVT unrestricted, SLVT at most 35% of cells
size                297,362 cells and 48 SRAMs at all levels (measured, release 1.0 base, run 017)
static IR drop      3% of the supply, shared between the levels
throughput          3.4 quads per cycle in the tiny-triangle run
==================  =================================================

2. Levels and names
===================

The design has two levels. The slice is hardened once and placed eight
times. Both levels are delivered in two revisions, ``base`` and ``final``
(section 13), against the same limits. Release 1.1 applies the send-back
rule of section 5.7 to both, as ``base11`` and ``final11``, and release 1.2
the id-distance rules of sections 5.3 to 5.7 on top of it, as ``base12``
and ``final12``. The levels are these.

=====  =============  ================================  =============================  =============  ==================================
level  module         instances                         routing                        IR-drop share  size, release 1.0 base (run 017)
=====  =============  ================================  =============================  =============  ==================================
top    ``spc_top``    1                                 M1 to M7, M8 and M9 for power  2.3%           44,235 synthesized, 55,505 placed
slice  ``spc_slice``  8 (``u_slice0`` to ``u_slice7``)  M1 to M6, power included       0.7%           31,652 synthesized, 35,362 placed,
                                                                                                      6 SRAMs
=====  =============  ================================  =============================  =============  ==================================

The plan gave 17,000 instances for the top and 25,000 for the slice. Both
are corrected to the measured sizes above, for these reasons.

* The top's plan left out the link buffers of the four output merges, 8
  quads for each slice, which take about 9,100 of its 14,840 flops. Layout
  adds 11,270 cells, most of them the placer's buffers on the high-fanout
  nets of dispatch and the input crossbar (5,455) and about 2,400 hold
  cells at the link-input registers (Sevan-SPC run records, runs 008 and
  015).
* The slice's plan counted about 400 instances a bin and left out its fixed
  part: 2,048 flops of record-slot links, the four packer lanes with 16
  open quads each and the pool of 256 record slots. At 24 bins the first
  synthesis gave 27,375 instances. The registered merge heads of review
  finding T9 and the read-ahead queues of section 5.9 (review T10) brought
  it to 31,652. Layout adds 3,710 cells, most of them the clock tree (984),
  setup buffers (1,395) and the scan-enable tree (510).

The livelock fix of release 1.1 (section 5.7) changes the slice by a few
hundred cells, and the id-distance flags of release 1.2 (section 5.5) add
145 flops and about 90 instances to it at synthesis; the sizes are given in
the README with the run that made them.

The slices are instantiated without parameter overrides. The interface
formats, ports and registers are specified in Sevan-SPC interface, and the
constants in the package ``spc_pkg``.

3. Clocks, modes and resets
===========================

3.1 Clocks and modes
--------------------

Each clock has one port at the top and at the slice, and the two clocks are
asynchronous to each other. The clocks are these.

=============  ============  ==================  ===================  ==============================================
clock          port          period in ``func``  period in ``shift``  domain
=============  ============  ==================  ===================  ==============================================
core           ``clk``       909 ps              10 ns                datapaths, sequence tracker, bins
register ring  ``ring_clk``  4.0 ns              10 ns                ring nodes, configuration and status snapshots
=============  ============  ==================  ===================  ==============================================

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and
both clock ports carry the 100 MHz shift clock. Every clock gate is an ICG
cell behind the wrapper ``spc_clock_gate``, with its test enable on
``scan_en``.

3.2 Resets
----------

The resets ``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and
asynchronous at the pins. Each is synchronized once at the top by a
two-flop ``spc_sync`` in its own domain and then passes a pipeline of
``RESET_PIPE_STAGES`` (2) plain flops. The pipeline output drives every flop
of the top and the ``rst_n`` and ``ring_rst_n`` ports of every slice with
equal latency, so every slice leaves reset in the same cycle. Inside the
block every reset is synchronous. No flop has an asynchronous reset, because
no ASAP7 scan flop has one. The enable of every clock gate is ORed with its
domain's reset, so gated flops take the reset as well.

A core reset is also a reset of the geometry links. The engines are reset
with the block, hold their links idle with no credits, and restart at
primitive id 0 on engine 0. While either domain is in reset, its ports
accept nothing and assert no valid. A reset of one domain alone has the
following effect.

+-------------+--------------------------------------+----------------------------+------------------------------------+
| reset       | cleared                              | kept                       | afterwards                         |
+=============+======================================+============================+====================================+
| core alone  | buffers, tags, watermark (to 0),     | ring configuration and     | the core loads the configuration,  |
|             | bins, record slots, quads in flight, | traffic                    | takes the batch size and tile      |
|             | status counters, credit counts       |                            | hash, then returns 6 credits per   |
|             |                                      |                            | link                               |
+-------------+--------------------------------------+----------------------------+------------------------------------+
| ring alone  | configuration (to defaults), flits   | core state, traffic and    | the core loads the defaults but    |
|             | in the ring                          | status counters            | keeps the batch size and tile hash |
|             |                                      |                            | until the next core reset          |
+-------------+--------------------------------------+----------------------------+------------------------------------+

The exact cycles at which a port starts to accept transfers after a reset
are given in Sevan-SPC interface, section 8.

4. Pipeline
===========

Records enter on the north edge, cross the upper row of slices on M7 to the
spine, are steered along the spine to their slice, and leave as quads on the
south edge after crossing the lower row on M7. The stages are listed below
with the cycle after the record's arrival.

==============  ==================  ======  ============================================================
stage           place               cycle   work
==============  ==================  ======  ============================================================
link input      north strip         0       ``geN_record`` is captured in an input register with no
                                            logic ahead of it
buffer write    north strip         1       tile hash and write into the engine buffer of 6 entries
dispatch        north strip         2       for each slice the oldest eligible entry among all 24 buffer
                                            entries, one grant per engine and per slice, a granted entry
                                            leaves the buffer
credit out      north strip         3       ``geN_credit`` pulses from a flop
spine crossbar  spine               3 to 4  4-to-8 steering by grant, two pipeline registers
slice input     slice               5       record buffer of 12 entries plus 1 reserved
tile match      slice               6       hit on an open bin or allocation of a free bin in one cycle
bin write       slice               7 to 8  record slot, fragment and descriptor writes, acceptance
                                            report
release         slice                       oldest-releasable pick, bank reads, packing, quad link
output merge    spine, south strip          round-robin over two slices, skid buffer, registered port
==============  ==================  ======  ============================================================

The engines' credit counts require the credit to leave at most four cycles
after the record arrives when nothing holds it. The pipeline uses three,
and the spare cycle went to the dispatch look-ahead over all 24 entries.
The tile hash moved out of the arrival cycle because the 590 ps input delay
leaves 292 ps after the setup uncertainty, and the hash fitted that by an
estimated 8 ps only.

5. Ordering protocol
====================

5.1 Order required at the output
--------------------------------

Quads that cover the same pixel leave in primitive-id order. Quads of
different pixels have no required order. Primitive ids are 16 bits wide and
wrap, and every comparison between ids is relative to the window below (Sevan-SPC
interface, section 1).

5.2 Engine batches
------------------

The engines own primitives in batches of ``2^k`` consecutive ids,
round-robin over the four engines, and send their records in id order
(Sevan-SPC interface, section 6.1). Every primitive ends with exactly one
record flagged last. A primitive with no coverage sends one empty record,
which the tracker accepts at dispatch and never sends to a slice.

The batch size and the tile hash are static. The core takes them only at
its first configuration load after a core reset, and the engines change the
batch size only across that reset. A change in mid-stream would let the
tracker guess the wrong next id of an engine and release a bin early.

5.3 Watermark and window
------------------------

The sequence tracker keeps, for each engine, the ids of the records in its
buffer and of the dispatched records that no slice has yet accepted. A
record is accepted once it is written into a bin or has been sent to the
packer. Each engine contributes one id:

* the oldest id among its buffered and unaccepted records, if any,
* otherwise its current primitive, until the record flagged last has been
  accepted,
* otherwise the next id that it owns.

The watermark W is the oldest of the four contributions. It is the oldest
primitive that is not yet fully accepted, and every older primitive has
fully arrived. W is broadcast from flops to the dispatch and to every
slice (``seq_watermark``). The tracker may take two or three cycles to
compute it. A stale W is older than the true one, so every decision made
on it is safe.

Dispatch holds any record whose id is 256 or more ahead of W. Two rounds
of batches of 16 (128 ids) cover the watermark's round trip of about 10
cycles when every tile holds exactly one batch. With a window of 64 the
first record of an engine's round waits for the previous engine's batch to
be accepted, and the input rate is bounded at 80 / (15 + 9) = 3.33 records
per cycle. When batch boundaries fall inside tiles, two engines feed one
slice for a few cycles and one of them falls behind the others, whose
records then wait for the window although every slice has room. With 128
ids the unaligned run held a record for the window in 31% of its cycles
and reached 3.38 quads per cycle; four rounds (256 ids) absorb the skew.
The cycles in which dispatch holds at least one record for the window are
counted in ``WINDOW_HOLDS``.

Dispatch holds an empty record by the same test. Releases 1.0 and 1.1
granted empty records without it, so that an engine sending only culled
primitives while W stood could run 2^16 ids ahead, and its next covered
record then passed the window test aliased, 2^16 ids on, and joined a bin
of much older records (Sevan-SPC design review, X5). No slice rule can see
that case. With the test, every id that dispatch grants lies in W to
W + 255 at its grant, and an engine's contribution to W lies at most one
round of batches (49 ids at batches of 16) past its last grant. W
therefore moves at most 305 ids in a cycle (259 at batches of 1), and
every record that a slice accepts lies below the tracker's W + 256. The
slice's copy of W is the tracker's W one cycle late. A record held for the
window waits in its engine's buffer, at most 305 ids past W plus five more
records of its engine, so the window test and dispatch's age order take
the whole 16-bit distance. Only the tags' low eight bits stand for ids
alone, and those are ids of dispatched records, which lie in W to W + 255.
The throughput cost is measured by the ``culled`` run (section 11).

5.4 Dispatch and tags
---------------------

Dispatch chooses, for each slice, the oldest entry among all 24 buffer
entries that target it, with one grant per engine and per slice in each
cycle. A grant needs a slice-input credit, a free tag of the engine and the
window. Grants from the four buffer heads alone would average 3.27 per
cycle, below the required rate.

Each engine has 32 tags. A dispatched record carries one, and the slice
returns it with the acceptance report. One tag of each engine is
reserved for a record whose id equals W. Without it, younger records can
hold all 32 tags while the engine's oldest record waits in its buffer, and
W never advances (second-review case S3).

Each slice input has 12 normal entries and one reserved entry, which only
a record whose id equals W may use. The slice input picks by age, so no
younger record can block that record there.

5.5 Release
-----------

A slice accepts records out of order. Each bin keeps the youngest id among
its records. A bin is releasable when W has reached its youngest id and no
record bound for it is in the tile match or bin write stages. The pick
closes the bin in the tile match through the same forwarding path that
merges back-to-back records, so a record that reaches the tile match in the
cycle of the pick opens a new bin (review finding R1).

Ids are compared as 16-bit numbers that wrap, which is correct only for ids
less than 2^15 apart. While a quad port is held, its slices' bins are not
released, but W runs on, moved by the other slices and by culled
primitives, and can pass a held bin's records by 2^15 or more. Release 1.1
then let a late record join such a bin, judged it older than the bin's
records and sent it first on their pixel (design review V1). Each bin
therefore keeps a base and two sticky flags, which are evaluated in every
cycle and in every state of the bin, held bins included, and are cleared
when the bin is allocated.

* The base holds the top four bits of W at the bin's allocation. No record
  older than W is written, so the base bounds every id that the bin will
  hold from below.
* The bin is marked once the top four bits of the slice's W are four or
  more steps past the base, that is once W has run more than 12,288 ids past
  the allocation, and at the latest once it has run 16,384. The mark is a
  flop, so the tile match sees it one cycle after the slice's W, which is
  the tracker's W one cycle late. A marked bin takes no record, as if it
  were full, and is due for release. A record in the tile match in cycle t
  lies below the tracker's W of cycle t plus 256, and that W is at most two
  cycles' movement (610 ids) past the W behind the mark. The ids of one bin
  therefore span less than 16,384 + 610 + 256 = 17,250.
* The passed flag is set once W has reached the bin's youngest id, and is
  cleared when a record becomes the youngest. Once set, it stands for the
  wrapped compare of W with the youngest id, which W may later pass by 2^15
  or more, or by several times 2^16. Before it is set, W lies between the
  base and the youngest id, which are less than 2^15 apart, so the compare
  is correct.

Allocation loads the base and clears both flags, and the set terms use the
new base and youngest id from the next cycle on. A record that becomes its
bin's youngest loads the youngest id and clears the passed flag at the
clock edge that ends its tile-match cycle, the same edge that counts it, so
a record in the tile match in the next cycle sees both (design review Y3,
Y4).
The mark is measured from the base and not from the youngest id, because a
bin that takes records one at a time, each just inside a distance from the
youngest, would drift without bound (design review X1). W moves fewer than
320 ids a cycle (section 5.3), so neither flag can be skipped. A marked bin
is not releasable before W has reached its youngest id, because a record of
another engine between the mark and the youngest id may still arrive for
the same pixel (design review X2). Records for its tile wait, and a W
record of its tile starts a partial release and bypasses, as for a full
bin (section 5.7). A record that a marked bin refuses is not counted in
``OVERFLOW``, which counts refusals by bins that hold 32 records.

The tile match's and the bin writer's references to a bin hold off its
release, because a record written in that cycle may change the youngest id.
A marked bin takes no record, so the tile match's reference does not hold
off its release. Otherwise the records of its tile, woken and retried every
other cycle, could keep it from being picked (design review X4). The bin
writer's reference still does: a record that the tile match wrote in the
cycle before the mark is in the bin writer for one more cycle, and no later
record enters it for a marked bin, so that hold-off ends one cycle after
the mark (design review Y1). The flags apply
alike to the coarse bins of the final revision (section 13), and a core
reset frees every bin, so no flag outlives it.

A bin keeps four record lists, one per engine, each in arrival order.
Every engine sends its records in id order, and the slice keeps the records
of one engine for one tile in that order through waits and replays
(section 5.7), so each list is sorted by id. A bin's youngest id is the
youngest of all its records, whichever list holds it. There are no late
records and no limit on them.

The packer reads a released bin's records in id order by merging the four
list heads by id, at up to one record per cycle (section 5.9). Order inside
a bin therefore follows the ids and not the arrival. The merge compares
only ids of one bin, which the mark keeps within 17,500 of each other, and
the tile match compares a record with its bin's youngest id only while the
bin is not marked, within the same span. The compare of the W record with
the youngest id, when the passed flag is not yet set, stays within the span
too, since that record lies at most one cycle's movement past the youngest.

5.6 Packing
-----------

Each of the 16 quad positions of a tile is packed in id order into one open
quad. The open quad is sent as soon as the next fragment of that position
covers one of its pixels or has a different draw state, and a quad that
has been sent never takes a fragment. At the end of a bin every open quad
is sent. Packing into any quad with free pixels would break per-pixel
order. With sorted fragments 10 {a}, 11 {a, b} and 12 {b} of one position
it gives {10a, 12b} and {11a, 11b}, and no order of those two quads is
correct.

5.7 The oldest primitive
------------------------

A full bin must not stall the record of primitive W, or W stops and the
design deadlocks. The record of primitive W (the W record) always finds a
slice-input entry through the reserved entry and is picked ahead of younger
records. It is then handled as follows.

* If its bin is full, the packer first emits the bin's records older than W
  (a partial release), and the W record then goes to the packer unmerged (a
  bypass).
* If no record slot is free, the W record is treated as if its bin were
  full. Its tile's bin, if there is one, is partially released, and the
  record bypasses. Without this rule, 256 records of primitives 16 to 23 on
  eight tiles of one slice take every slot while bins are still free, and
  primitive 0 for a ninth tile of that slice waits forever (second-review
  case S1).
* If its tile has no bin and no bin is free, it bypasses, since nothing is
  held for that tile.

A bypass waits until every closed bin of its tile has been fully read and
its quads queued. A bypassed record would otherwise overtake older records
of its tile that are still being read (second-review case S2). Closed bins
drain without any further change of W, so the wait cannot deadlock.

A record younger than W that finds its bin full, no free bin or no free
record slot waits in the slice input and is replayed once a release or a
freed slot changes the answer. The wake that replays it reaches every entry
that waits when it arrives, and it arrives once the freed slot or bin has
reached the tile match's candidates, so a record sent back in the cycle of
a release still sees it. A free slot or bin that leaves the candidates and
returns wakes the waiting records again. A record that keeps failing while
one slot is free may be replayed every few cycles, which costs nothing but
tile-match cycles. A waiting record whose id becomes W is picked
again in every cycle without a wake, since W changing is not an event that
wakes records. A slice-input entry is freed only when its record has been
written or bypassed. A bin is full when it holds 32 records.

A bin whose partial release has been decided is held. It takes no record
until the release has ended, so no record can join a list that the release
is reading, and a record for its tile waits.

The partial release compares each record of its bin with the W record's
id. If the bin's passed flag (section 5.5) is set when the partial release
is decided, W has reached the bin's youngest id, so every record of the bin
is older than the W record, but W may have run 2^15 or more past them and
the compare would stop at once (design review X3). Such a bin is released
whole, by a full job in place of the partial one, and the W record
bypasses behind it. If the flag is clear, the W record's id lies between
the bin's base and one cycle's movement past its youngest id, less than
2^15 apart, and the compare is correct. The flag is taken when the partial
release is decided and not when its job is queued, because W may pass the
bin's younger records once the W record has been accepted.

A bin whose partial or whole release has been decided is held from the next
cycle on, and a pick of it that is already in the pick register is dropped,
as a pick of a bin that took a record is. A whole release leaves the bin
held until its job ends and then frees it, as a full job does, so the bin
is queued once (design review Y2).

No id compare orders the bins and bypasses of one tile. A tile has at most
one open bin, closed bins are queued in the order of their picks, a partial
or whole release is queued ahead of its bypass, and a bypass waits for the
closed bins of its tile. A marked bin stays open and matches its tile, so a
record of that tile neither opens a second bin nor bypasses without first
releasing it (design review X4). The W record is accepted when
its bypass is decided, in the tile match, and a written record when it is
written, also in the tile match's cycle, so a slice reports at most one
acceptance per cycle.

A waiting record blocks the younger records of its own engine and tile, and
no others. The slice input notes, when a record enters, which occupied
entries hold records of the same engine and tile, and it does not pick the
record while any of them waits. An entry that is freed drops out of every
other entry's note, so a younger record that reuses it never holds an older
one, and an entry that is freed in the cycle in which a record enters is
left out of that record's note (design review V7). Dispatch grants an
engine's records for one slice in id order, which this rule relies on. The
records of one engine for one tile in the slice
input, in the order in which they entered, form a stream, and the note of
an entry names exactly the entries ahead of it in its stream.

A record that the tile match sends back in one cycle can already have a
record behind it in its stream in the pipeline, picked in the same cycle.
The tile match therefore also sends back a record that is behind, in its
stream, the record that it sent back in the previous cycle (design review
T2). The slice input reads this from the picked entry's note at the entry
that is in the tile match, and passes it with the pick. A record sent back
by this rule waits like any other and is itself remembered for the next
cycle, so a chain of records behind a failed one is sent back one by one.
The rule never sends back a record that is ahead of the failed record in
its stream, nor a record of another engine or tile. Slot and bin
availability are decided in the tile match, so one cycle covers the race.
Without the rule, with every slot in use, record 40 of engine 0 fails for a
slot while record 41 for the same tile and pixel is picked, a slot frees,
41 is written first and engine 0's list holds 41 ahead of 40.

Release 1.0 sent back any record of the failed record's engine and tile,
whichever was ahead. Two records of W of one engine and tile, behind their
bin's partial release, then sent each other back in every cycle: the older
one retries every cycle as a W record, a wake in every second cycle cleared
the waiting flag that held the younger one, and each failure sent the other
back, so W stopped (design review T13). Under the present rule the record
at the head of a stream fails only for its own bin, slot or bypass, and the
loop cannot form, whatever the timing of wakes.

Progress of the W record
~~~~~~~~~~~~~~~~~~~~~~~~

Only the W record that entered the slice input first among the records of
W may take the bypass register. The slice input finds it from its age order
and passes the bit with the pick, and the tile match grants a bypass only
with the bit set. Other records of W can still be written into their bins.
Without the rule, later records of W could take the register in the cycles
between the first one's tries for as long as they keep arriving (design
review V2). The end of a partial release is a bin event, which wakes the
waiting records, so a record that waited on a held bin is replayed when the
bin takes records again (review V4).

Nothing older holds a W record R when (a) no bin of its tile is held by a
partial or whole release, (b) the bypass register is empty, and (c) no other W
record that entered the slice input before R is still there. A bypass
leaves the register once every closed bin of its tile has been read and
its quads queued, and the packer has sent it. Once nothing older holds it,
R is written or bypassed within 3 cycles.

* R is picked in every cycle in which it is not already in the pick or the
  tile match. It carries the oldest id in the slice, so no younger record
  is picked ahead of it, and by (c) no record of equal id either (ties go
  to the earlier entry). The only entries ahead of it in its stream are
  records of W that entered before it, which (c) excludes, so its note
  blocks nothing, and a W record ignores its own waiting flag.
* In the tile match R is not sent back by the T2 rule, which needs a
  failed record ahead of it in its stream. It is not blocked by (a). It is
  then written when its tile's bin is neither full nor marked and a slot
  is free, or when its tile has no open bin and a bin is free, and
  otherwise bypassed: by (c) it is the first record of W, and
  by (b) the register is free, since only a first record of W can take it.
  A bypass needs no slot and no bin.
* R reaches the tile match at the latest in the second cycle after the
  first in which nothing older holds it, and is accepted there: 3 cycles.

A marked bin refuses R as a full bin does, and R is then bypassed behind
the bin's partial or whole release, so the mark adds no condition to (a)
to (c). A marked bin's pick is not held off by R's retries or by other
records of its tile, so it cannot be kept open by them.

The records of W ahead of R are each accepted in the same way, one after
the other, and at most 12 exist. A bypass among them holds the register
until its tile's closed bins have drained, which needs no change of W.

Records of W+1 and younger, from any of the four engines, do not delay R.
The pick takes R ahead of them. They cannot start a partial release or a
bypass, so they cannot hold R's bin or the bypass register. A record of W+1
that takes the slot or bin freed in the cycle that R needs it makes R
bypass instead of being written. The T2 rule sends back only records behind
a failed record in its own stream, and a stream of W's engine holds its
records of W ahead of its younger ones, since the engine sends them in id
order; a record of another engine is never in R's stream. This holds with
two, three and four engines' records of W+1 waiting for one freed bin or
slot, and the bound above does not depend on their number. All records of W
come from the one engine that owns W, so they compete only with each other,
by (c) and the bypass register.

From its entry into the slice, a W record is therefore accepted once its
tile's held bin, the closed bins of its tile and of the tiles of the W
records ahead of it, and their bypasses have drained. None of this needs a
change of W. The drains are counted in cycles of the slice's own activity,
in which it sends a quad on its link, its packer reads a bank or its bin
writer writes one.
At most 269 records drain (256 in record slots and 13 in the slice input).
A whole release reads each record of its bin once and stops nowhere, so it
reads nothing again, and the count below, which counts every record slot,
holds with the marks.
Each gives up to four quads (1,076), each is read once, and up to 16
read-ahead entries are read again after each of up to 13 partial releases
(477 reads). Up to 525 bank writes can come between them (the 256 free
slots and the 269 freed ones written again). That is 2,078 cycles of
activity. The probe of section 11 counts the same cycles and fails at
4,096. A slice shares its quad port with another, and a port that is not
ready stops the drain, so the wait in clock cycles has no bound of its
own.

5.8 Rate limits
---------------

With batches of 4 or fewer, the engines draw neighbouring triangles of one
tile at the same time, and a mesh then runs at the rate of one slice. The
tiny-triangle target applies to batches of 16.

The first design kept one list in arrival order and up to four late records
per bin. On a mesh whose tiles do not line up with batches of 16, the
younger engine's records reach a tile first, the older ones arrive late,
and the fifth late record waits for W (second-review case S4). The
unaligned run measured 0.834 quads per cycle with it, which the four
engine lists remove.

5.9 Merge
---------

The merge must run at one record per cycle. At 3.4 quads per cycle a slice
receives a record every 2.35 cycles on average, the bin write takes the
bank port for one cycle of each record, and the read of each record needs
another. About 15% of the port's cycles are spare. A merge that waited
for each next head's id from the descriptor bank would need two cycles a
record and bring a slice down to about 2.6 quads per cycle (design review
T1).

The packer therefore reads ahead. It keeps a queue of four entries for each
list. An entry is reserved when its bank read is issued and is filled two
cycles later with the fields that packing needs: the record's slot, id,
attribute handle, draw state, stamp position and the 4-bit coverage of each
lane, about 60 bits, and the job it belongs to. Each cycle
without a bin write, the reader issues one read, for the list of the
current read job that has the fewest reserved entries and records left to
read, the lowest engine first among equals. The next slot of a list comes
from the link flops, so reads follow each other without a wait. The merge
compares the ids of the four queue heads, which are held in flops, and
emits the oldest once every list that still has records of the bin has a
filled head. A list whose records have all been read and whose queue holds
none of them is finished.

Once every record of a bin has been read, the reader starts the next job's
reads behind it. Each queue entry carries the job it belongs to, and the
merge takes only entries of the job it is merging, so the next bin's heads
are read while the last records of the bin are still merged. A partial
release reads and merges the same way and stops at the first head that is
not older than the W record that started it, whose id is held with the
bypass. The live W may move past younger records of the bin while the
release runs and must not extend it. The records that it has read but not sent stay in the
bin, whose list heads are written back, and no later job starts its reads
until the partial release has ended.

6. Slice
========

6.1 Pooled storage
------------------

A slice has ``BINS_PER_SLICE`` open bins, set to 24. The range of 24 to 48
was accepted after trial synthesis, and 24 comes nearest the planned 25,000
instances per slice (27,375 instances at 24 bins, 30,570 at 32, 35,578 at 40
and 37,737 at 48, from the synthesis runs recorded in the run table). The
four engine lists and the merge take the slice to 31,658 instances at 24
bins (run 014). The unaligned run overflows no bin at 24 bins, so the
setting stays. Storage is pooled. Each accepted record
takes one of 256 record slots. Slot ``r`` holds the descriptor in
descriptor bank ``r[7]`` at address ``r[6:0]`` and the fragments at address
``r`` of the four bin banks. A stamp covers four quads of distinct parity
(lane ``l = 2*(quad_y & 1) + (quad_x & 1)``), so its fragments go one to each
bank, and lane ``l`` of the packer owns bank ``l``. The number of bins
bounds only the tiles open at once. Fixed regions of 8 slots per bin would
be filled by a single visit of the mesh to a tile, which brings about 16
tiny primitives.

A bin keeps its tile, its youngest id, its record count and, for each of
the four engines, a list of its records linked by slot (head slot, tail
slot and a flag for an empty list). The link of each slot is held in flops
beside the slot. A record slot is freed once the packer has sent its
record, and a bin once its last record has been sent, so neither can be
reused while it is being read.

The descriptor holds the primitive id, attribute handle, draw state and
stamp position, and a fragment word holds the 4-bit quad coverage in its
low bits. The draw state stays in the descriptor and decides which
fragments may share a quad.

6.2 Memories
------------

The slice uses these memories.

=================  ===================  =========  ============  ========================================
wrapper            macro                per slice  size (um)     use
=================  ===================  =========  ============  ========================================
``spc_bin_bank``   ``fakeram_256x64``   4          16.72 x 42.0  fragment words, lane ``l`` in bank ``l``
``spc_desc_bank``  ``fakeram7_128x64``  2          16.72 x 21.6  descriptors, slot ``r`` in bank ``r[7]``
=================  ===================  =========  ============  ========================================

Each wrapper registers the macro's read data, so data is valid two cycles
after the read request. The macro's output is unknown after a write or an
idle cycle and is used only in the cycle after a read. A write wins the
single port, and a packer read waits. The packer reads only valid slots and
reads the next bin while it sends the last. The kit's model of
``fakeram_256x64`` ORs each write into the old word and ``fakeram7_128x64``
has none, so the project simulates both with its own models.

6.3 Units
---------

The slice contains these units.

===================  ======================================================================
unit                 function
===================  ======================================================================
``spc_slice_input``  12 entries plus the reserved one, oldest-first pick against W, replay,
                     blocking behind a waiting record of the same engine and tile, credit
                     return
``spc_tile_match``   tag match over all bins and free-bin allocation in one cycle, full
                     decision, send-back of the next record of a failed record's engine and
                     tile, forwarding of back-to-back records
``spc_bin_table``    bin state, allocation age, id-distance flags (release 1.2),
                     eligibility, oldest-releasable pick
``spc_bin_writer``   record-slot allocation, bank and descriptor writes, acceptance report
``spc_packer``       read-ahead of the four engine lists, bank crossbar to the four lanes,
                     merge by id, per-position packing, partial release and bypass
``spc_quad_out``     quad queue, quad link with 8 credits, status counts
``spc_ring_node``    ring node with ``CONFIG``, ``OVERFLOW``, ``BYPASS`` and ``QUADS``
===================  ======================================================================

6.4 Release policy
------------------

A releasable bin is picked when it is full or marked (section 5.5), when
no record has entered it for ``release_idle`` cycles (slice ``CONFIG``, 0
releases at once), when free bins or free record slots run low, or when a
W record needs its partial or whole release. Among the candidates the oldest bin by allocation is
picked first. The packer reads bins in the order of their picks.

6.5 Critical paths
------------------

The slice has four critical paths: the tile match with bin allocation, the
bank read through the bank crossbar into the packer's queues, the merge of
the four queue heads by id with the reader's choice of list, and the
oldest-releasable pick. Each is kept to one cycle by registering its inputs.
The merge compares registered heads, and the reader chooses from registered
counts of reserved entries.
The free bin and free record slot are chosen one cycle ahead, so that no
priority encoder over 256 slots sits in the tile-match cycle. The logic is
written for 14 to 16 gate levels between flops at the slow corner. The
slack of each path is to be measured at synthesis.

7. Top
======

The top contains these units.

===================  ======================================================================
unit                 function
===================  ======================================================================
``spc_ge_input``     four copies, link input register, tile hash, buffer of 6 entries,
                     credit return
``spc_dispatch``     oldest-first grants per slice and per engine, credit, tag and window
                     checks, empty-record acceptance
``spc_in_xbar``      4-to-8 steering with two pipeline registers
``spc_seq_tracker``  tags, engine contributions and watermark
``spc_out_merge``    four copies, 8-entry buffer per slice link, round-robin, skid buffer,
                     port register
``spc_ring_node``    ring node with ``CONFIG``, ``WINDOW_HOLDS``, ``WATERMARK`` and
                     ``RECORDS``
``spc_sync``         two-flop synchronizer wrapper for resets and ring crossings
===================  ======================================================================

The dispatch and the tracker's search for the oldest id are the top's
critical paths. Their inputs are registered, and the oldest-id search is
split over two cycles.

Every slice input is registered at the slice's port and every slice output
comes from a flop, and the top does the same on its side. A path between a
slice and the spine therefore contains only the spine wire. The period less
clock-to-output (50 ps), setup (30 ps) and setup uncertainty (27 ps) leaves
802 ps, which is split evenly between the spine wire and the slice. The
slice's ports get these budgets.

==========  ===========  ============  ============================================================
port group  input delay  output delay  derivation
==========  ===========  ============  ============================================================
core links  450 ps       430 ps        50 + 401 and 401 + 30
ring flit   2,650 ps     2,630 ps      the 4 ns period less 107 ps split in three, because the flit
                                       passes from slice to slice
==========  ===========  ============  ============================================================

Each quad link has 8 credits, above its round trip of about five cycles
(estimate). Two credits over a five-cycle loop would cap the block at
3.2 quads per cycle.

8. Register ring and crossings
==============================

The ring carries one flit per ``ring_clk`` cycle from ``ring_in`` through the
top's node, then slices 0 to 7, and back to ``ring_out``. A flit names a
node, a register and a read or a write. Each node holds its configuration
registers (``cfg``) in the ring domain, and the core uses a copy.

The copy is loaded through a request and acknowledge handshake. The ring
domain sets a dirty flag on every write to ``CONFIG`` and in its reset. The
core raises a load request when it sees the synchronized dirty flag and
after its own reset. The ring domain answers the synchronized request by
copying ``cfg`` into a held register, clearing dirty and raising the
acknowledge, and the core copies the held register when the synchronized
acknowledge arrives. The held register is stable while the acknowledge is
high, so the data is a qualified crossing. A write during a load leaves the
dirty flag set, and another load follows.
A toggle-based scheme was rejected because a ring reset alone could return
the toggle to the value that the core last saw. Status counters count in
the core domain and reach the ring by a snapshot handshake of the same
kind: the ring requests, the core copies the counters into a held register
as it raises the acknowledge, and the ring copies the held register when
the synchronized acknowledge arrives.

A reset of one domain never changes a held register while the other domain
may still copy it; each held register changes only in the cycle in which
its acknowledge rises. A reset may clear a request or an acknowledge of its
own domain and never sets one. A ring reset leaves the held configuration as it is and sets the
dirty flag, so the next load takes the reset values under the handshake.
The core's side of the snapshot handshake (its request synchronizer, the
acknowledge and the held status) has no reset. The acknowledge rises with a
capture only on a synchronized request and falls only once the request has
dropped, whatever the core reset does, so the ring never takes a withdrawn
acknowledge as the answer to its request, and the held status never changes
between the ring's first sample of the acknowledge and its copy. The ring's
reset clears the request, and the ring's acknowledge synchronizer starts as
set, so after power-up and after a ring reset the ring requests only once
it has seen the acknowledge low. The core drops an acknowledge, or answers
a request that the reset withdrew and then drops it, within three ``clk``
cycles and the crossing's delay, so the ring's first sample after a reset
of at least four ``ring_clk`` cycles is never a stale low for a core clock
faster than about four fifths of the rated ring clock. A ring reset clears the
ring's copy of the status, so status reads return 0 from then, and after
power-up, until the first snapshot. After a ring reset alone, the ring
takes a load request that is still raised as a new one. The load handshake
therefore assumes that the core copies an acknowledged value, within four
``clk`` cycles and the crossing's delay, before the ring can capture again,
no earlier than six ``ring_clk`` cycles after the acknowledge; this holds
for a core clock faster than about two thirds of the ring clock. No other
signal crosses between the domains. Every crossing is constrained by a
maximum delay and excluded from hold checks, and each such exception has
its reason written beside it.

9. Test
=======

Every flop is a scan flop. Flops are swapped for ``SDFH`` cells by a
database script after the floorplan and stitched by location after the
first global placement. ``SDFH`` has only an inverted output, so chains
invert between cells, which the shift simulation takes into account. The
chains obey these limits:

* at most 2,000 flops per chain,
* no chain mixes the two clock domains,
* no chain ends on the first stage of a synchronizer.

The first synthesis gave the slice about 10,000 core flops at 24 bins,
which exceeds four chains of 2,000, so the slice has six core chains and one
ring chain of about 1,700 and 160 flops. The top has about 14,800 flops of
its own, which needs eight core chains of about 1,850. The ring chain passes through the ring
flops of every node, fewer than 200 per node (estimate), and so stays under
2,000 across the nine nodes. The chains are these.

=====  ==================  ===================================  ==================================================
level  chain               scan ports                           contents
=====  ==================  ===================================  ==================================================
slice  core chains 0 to 5  ``scan_in[5:0]``, ``scan_out[5:0]``  the slice's core flops
slice  ring chain          ``scan_in[6]``, ``scan_out[6]``      the slice's ring flops
top    slice core chains   ``scan_*[6*s+c]``                    chain ``c`` of slice ``s``, wired to top ports
top    top core chains     ``scan_*[55:48]``                    the top's own core flops
top    ring chain          ``scan_*[56]``                       slices 0 to 7 through their chain 6, then the
                                                                top's ring flops
=====  ==================  ===================================  ==================================================

In the RTL the scan outputs are tied low until stitching, and the ring
chain is wired through the slices in order.

10. Floorplan and power
=======================

10.1 Slice
----------

The slice is a near-square rectangle with all its ports on the edge that
faces the spine, which is the south edge as designed. It is placed as is in
the upper row and mirrored (MX) in the lower row. The two pairs of bin banks
stand as columns of 84 um (two 42 um banks each) along the west and east
edges, with their pins facing inward. The banks' pins lie on the macro's
west edge, so the west column is flipped. The two descriptor banks stand
side by side at the north edge between the columns. Lanes 0 and 1 lie on the
west side and lanes 2 and 3 on the east. The slice input and tile match lie
next to the port edge.

Utilization is the standard-cell area of the synthesized netlist with scan
flops over the core area less the macro area, 50% at the start. The outline
follows from these figures.

===============================  ==========  ===================================================
quantity                         value       derivation
===============================  ==========  ===================================================
standard-cell area               4,100 um2   estimate for 25,000 instances with scan flops
macro area                       3,531 um2   4 x 16.72 x 42.0 plus 2 x 16.72 x 21.6
core area                        11,731 um2  4,100 / 0.50 + 3,531
height                           104 um      the 84 um column plus a 20 um band at the port edge
width                            113 um      11,731 / 104
aspect                           1.09        near square
logic width between the columns  79.6 um     113 - 2 x 16.72
===============================  ==========  ===================================================

The cell area is an estimate and is replaced by the synthesized netlist's
area when the outline is fixed. The final RTL drop takes the slice to 54% in
this outline.

The slice has about 400 signal pins, all on the south edge. The M5 pitch of
48 nm gives 2,354 tracks along 113 um, so the pins take under a fifth of
them. The slice routes on M1 to M6.

10.2 Top
--------

The top is a rectangle of about 2:1. From north to south it holds the north
strip (link inputs, buffers and dispatch), the upper row of slices 0 to 3
from west to east, the spine (crossbar, tracker and output merges), the
lower row of slices 4 to 7, mirrored, and the south strip (quad-port
registers). Geometry links are on the north edge, quad ports on the south
edge, and the ring, scan, clocks and resets on the west edge. Channels
between slices are plain. They are set to their limit of 12 um, because
the 2:1 outline turns every micron of width into half a micron of strip
height. The outline follows from these figures.

==================  ======  =====================================
quantity            value   derivation
==================  ======  =====================================
width               488 um  4 x 113 + 3 x 12
height              244 um  half the width
two rows of slices  208 um  2 x 104
three strips        36 um   244 - 208
spine               25 um   record nets, below
north strip         6 um    input registers, buffers and dispatch
south strip         5 um    quad-port registers
==================  ======  =====================================

The spine carries the 512 record nets of the four engines along its length
on M4 and M6, the two horizontal layers that the cells leave free. At the
pitches of 48 nm (M4) and 64 nm (M6) the two layers give 20.8 + 15.6 = 36.5
tracks per micron of height, so the record nets fill 14.0 um at full use. A
25 um spine holds 911 tracks, of which the record nets take 56%. The rest
carries the watermark, the acceptance reports, the quad links into the
merges and the local wiring of the crossbar and tracker. A spine of 20 um
would leave the record nets 70% of the tracks, which is too dense for the
expected congestion of sixteen 128-bit slice ports. The figure is to be
confirmed by the first top floorplan and its global-route congestion map.

The north strip of 6 um holds about 2,900 um2. Its input registers and
buffers come to about 2,300 flops, or 830 um2 of scan flops (estimate).
Nets that cross a slice use M7 over it. The 512 record nets take 7% of the
7,625 M7 tracks across the upper row, and the quad ports a similar share
across the lower row. The roughly 200 west pins enter at the spine, whose
25 um hold 520 M4 tracks.

10.3 Power
----------

The slice's grid uses M1 and M2 rails with M5 and M6 straps, and its supply
pins are the M6 straps. The M5 straps also reach the macros' M4 supply
pins. The top's grid is M8 and M9, joined to the slices' M6 straps through
M7 and fed from bumps at a pitch of 35 um or less. Each bump is given as
source points on the M9 straps under its pad.

The static IR-drop limit of 3% is shared between the levels, since their
drops add. The slice takes 0.7% (4.4 mV at 0.63 V) and the top 2.3%
(14.5 mV). The slice gets the smaller share because its current is fed over
its own straps across at most half its height, while the top carries the
current of all eight slices from the bumps. With bumps 50 um apart the top
exceeded a share of 2.0% in the review's estimate. The loads are these.

===================  ======  ===================================
load                 power   derivation
===================  ======  ===================================
bin bank             4 mW    per ``fakeram_256x64``
descriptor bank      2.5 mW  per ``fakeram7_128x64``
macros of one slice  21 mW   4 x 4 + 2 x 2.5
one slice            29 mW   11,752 um2 at 2.5 W/mm2 (estimate)
whole block          300 mW  119,000 um2 at 2.5 W/mm2 (estimate)
===================  ======  ===================================

The power density of 2.5 W/mm2 is an estimate until the workload run gives
the activity, and IR-drop figures that rest on it or on the abstract SRAM
models are estimates.

11. Verification plan
=====================

The reference model is a transaction-level SystemVerilog model of the whole
block written from this specification and Sevan-SPC interface. The
testbench is self-checking and is written by someone other than the RTL's
author. It compares every quad port against the model and checks in every
cycle the rules of Sevan-SPC interface, sections 6 to 9. Every run ends with a
line that reports pass or fail.

Every run also checks progress at the top's ports, with the bound of
section 5.7. An engine is held by the design in a cycle in which it has a
record to send and no link credit. The check counts the cycles in which
fragments are outstanding (sent and not yet delivered), every quad port is
ready, and every engine is either held by the design or has nothing to send
with the record flagged last of each of its primitives sent. The count
restarts whenever a quad leaves or an engine gets a credit back, and the run
fails when it reaches 2,048. In such a cycle the design holds every record
that W needs, and a drain of section 5.7 sends a quad at least every few
cycles, so a gap of 2,048 cycles with neither a quad nor a credit is a
stop. The runs in the simulator of ``make sim-bench``
also read the slice inputs and fail when a W record is not written or
bypassed within 4,096 cycles of its slice's own activity (a quad sent on
its link, a packer read or a bin write), and report the longest such wait as
``w_record_wait_max``. A W record that waits in an idle slice adds
nothing to that count, so a stop with no activity, such as the livelock of
design review T13, is left to the progress check. The probe reads inside
the design, so the sign-off's bench, which also runs on netlists, leaves it
out.

The bench has these runs.

=================  ==================================  ========================================================================
run                covers                              content
=================  ==================================  ========================================================================
``workload``       target, R3, R4, R12, R16, R17, R19  a record per engine and cycle, primitives of 1 to 8 pixels (about 4) in
                                                       one stamp, a mesh in screen order, batches of 16, ports always ready
``batch1``         R4, the small-batch limit           batches of 1, written over the ring and taken at a core reset
``overlap``        R2, R19                             overlapping small primitives on the same pixels, culled primitives, ids
                                                       wrapping past 65535
``large``          R18, V2                             large primitives over many stamps and tiles, then 600 records of one W
                                                       primitive for tiles of slice 3, whose 24 bins are open on younger
                                                       primitives, which must bypass in the order in which they were sent, each
                                                       within 32 cycles (the latency of a lone record on an idle design) of
                                                       becoming the first record of W in the slice; then the same with the 24
                                                       bins of every slice open and 160 records of W for each slice, sent in
                                                       runs of 1 to 48 records for a slice drawn at random, so that every
                                                       slice input drains to varying depths and every pair of its 13 entries
                                                       holds the first and a later record of W in both orders
``hot``            R13, R14, S1, S2, T2 to T5, V4, V7  hot tile with full bins, partial release and bypass, a bin one short of
                                                       full with two back-to-back records, a new tile during a read-out, all
                                                       slots used while bins are free, a bypass behind a closed bin, the
                                                       replay cases below
``pick``           R1, V1, X1 to X5, Y1 to Y3          records for a tile in the cycles around its bin's pick; with
                                                       ``+idwrap``, the held-bin journey below
``backpressure``   quad-port holds                     random ``qdN_ready``
``core_reset``     R7, R8                              a core reset alone in mid-traffic, a record in the first cycle that a
                                                       credit allows
``ring_reset``     R5                                  a ring reset alone in mid-traffic after a ``CONFIG`` write, a ring
                                                       access in the first cycle allowed after it
``batch_write``    R6                                  a batch-size write in mid-traffic, every register of every node, an
                                                       unknown node and register, a second ``CONFIG`` write zero to three
                                                       ring cycles after the first, which must reach the core
``tags``           S3, T13                             an engine's younger records offered until its tags run out, then its
                                                       oldest record, and for each engine 32 records behind full bins in
                                                       three slices, holding 31 tags until each becomes the W record, and the
                                                       W record taking the last free record slot of every slice; with
                                                       ``+livelock``, the case of the ``livelock`` run and the four
                                                       missing-bin cases below at its end
``unaligned``      target, S4, T1, T12                 the tiny-triangle mesh with a varying number of primitives per stamp,
                                                       so that batch boundaries fall anywhere in a tile, then the aligned mesh
                                                       shifted by eight primitives (section 11.1)
``livelock``       T13                                 two records of W of one engine and tile behind their bin's partial
                                                       release, which must drain within 256 cycles, from reset alone
``id_wrap``        V1                                  a bin of slice 2 kept open behind a full packer job queue while ``qd2``
                                                       is held, culled primitives that take W 32,784 ids past the bin's record,
                                                       and a record of another engine that then joins the bin on the same
                                                       pixel. It fails on releases 1.0 and 1.1 with the later primitive sent
                                                       first, and passes on release 1.2
``id_wrap_cases``  V1, X1 to X5, Y1 to Y3              the held-bin journey of the ``pick`` run alone, from reset;
                                                       ``+idwrap_only=NAME`` keeps one case
``culled``         X5, Y5                              the aligned mesh with half of the tiles culled whole and a tenth of the
                                                       other primitives culled, with the quad ports ready, and then ready in a
                                                       quarter of the cycles; reports quads and records per cycle and the share
                                                       of cycles with a window hold
=================  ==================================  ========================================================================

The sign-off's bench takes at most twelve runs, so the livelock cases of
design review T13 run inside the ``tags`` run, after its last case, when
``+livelock`` is given. They count their primitives from the first multiple
of 64 after the run's last primitive and use tiles of slice 1 that the run
has drained. The first is the case of the ``livelock`` run, two records of
W behind their bin's partial release, and it reproduces the loop of that
run. The four missing-bin cases start the loop from a record that finds no
bin, as the counterexample of the slice pipeline model does (Sevan-SPC
ordering protocol models, section 4). Each case runs these steps:

* younger records open 23 bins of slice 1 and take all but 28 record
  slots, and 28 single-pixel records of primitives 0 to 6 (engine 0) open
  the last bin, for tile A, which is picked while ``qd1`` is held not
  ready,
* record 1 (primitive 16, engine 1) finds that bin closed and no bin free
  and waits, with the two stamps 2a and 2b of primitive 17 for tile A
  behind it,
* W reaches 16, record 1 bypasses behind the closed bin, W moves to 17,
  and 2a fails while the bypass register is busy,
* after a delay of 0, 1, 2 or 3 cycles, one for each case, ``qd1`` takes a
  quad in every second cycle until record 1 has left, so the read of A
  frees a slot in every second cycle.

Record 1 leaves the bypass register before its quad leaves ``qd1``. From
then on nothing older holds 2a, and 2a and then 2b must each be accepted
within 3 cycles (section 5.7). Their bin is then the only releasable one,
since engine 1 holds W at 18, and its quads must leave within the 32 cycles
of a lone record on an idle design. The quads of primitive 17 must
therefore leave ``qd1`` within 38 cycles of the quad of record 1.

On the RTL of release 1.0 the case with a delay of 2 cycles loops. 2b is
picked while 2a fails, the two records send each other back in turn, and
the freed bin of A, the only free bin, leaves the candidates and returns in
alternate cycles and wakes them, so W stays at 17. That case fails by its
bound, and with ``+no_livelock_bound`` by the progress check. The other
three delays pass on that RTL. ``+no_held_bin_case`` leaves out the first
case, whose failure would otherwise end the run on release 1.0 before the
missing-bin cases.

The sign-off benches of release 1.1 (base11 and final11) give
``+livelock``. Release 1.0 carries the livelock, so its sign-off benches
leave the cases out, and on its RTL the ``tags`` run with ``+livelock``
fails. The ``livelock`` run stays as a short repeat of the first case from
reset. With ``+no_livelock_bound`` the cases drop their own bounds and
wait, so that the progress check alone judges them.

The held-bin journey covers the id rules of sections 5.3 and 5.5. It holds
one quad port at a time not ready while culled primitives and other
slices' records take W past bins held in that port's slices, in the cases
below, each named for its design review finding. A case checks the order
of every pixel at the ports, its own bounds and, where it says so, the
slices' ``OVERFLOW`` and ``BYPASS`` counts.

* ``x1``: records that join a held bin one at a time, each just inside the
  distance of the youngest, until W has run past 2^15.
* ``x2``: a record of another engine between the mark and the bin's
  youngest id, on the same pixel.
* ``x3`` and ``x4``: the late record 32,832 for a held bin of 48, with the
  bin full and with every bin of the slice allocated; 48 must leave within
  3,000 cycles of the port coming ready, and 32,832 after it.
* ``x5``: one engine sends culled primitives while W stands at 64; dispatch
  must hold them at the window.
* ``two15``, ``wraps`` and ``twobin``: W passes a held bin by 2^15, by more
  than 2^16 (several wraps), and two such bins on one tile.
* ``y1``: late records that reach the tile match in the cycles around the
  mark of eight bins, written or refused, which must leave in order.
* ``y3``: a W record that reaches a full bin 1, 2 or 3 cycles after the
  record that filled it; each slice count rises by exactly one.
* ``y2``: W jumps to the W record's id around the cycle in which its whole
  release is decided; every record leaves once.
* ``v1``: the counterexample of the slice id model (Sevan-SPC ordering
  protocol models, section 7), scaled to 16 bits.

The runs of the four-state simulator also check, inside each bin table,
that no bin is picked while the bin writer holds a record for it or before
W has reached its youngest id, that a bin is queued whole at most once per
allocation and only when every record lies at or below the W record, that
the mark follows the base exactly and never in the first cycle after
allocation, and that a marked and passed bin is releasable whatever the
tile match holds and is picked within 3 cycles that allow a pick. The
sign-off's bench leaves these checks out, as it leaves out the probe.

The replay cases of the ``hot`` run cover the ordering rules of section 5.7:

* every record slot of a slice in use, two back-to-back records of one
  engine and tile that cover the same pixel, and one slot freed in the cycle
  that the first is sent back (T2),
* the same, with the second record arriving one or more cycles after the
  first was sent back and the slot freed while the first waits,
* a full bin whose partial release is decided while W then moves past the
  bin's younger primitives, with a record of the W record's engine and tile
  right behind it (T3, T5),
* one full bin in an otherwise idle slice, a younger record of another
  engine sent back on it, and W then advancing to that record (T4),
* a younger record sent back on a bin held by a partial release, with no
  other slot or bin event in the slice once the hold ends (V4),
* an entry freed in the cycle in which a record of its stream enters, the
  next record of the stream taking that entry, and both sent back while the
  bin keeps younger records, so that no release wakes them (V7).

The ``hot`` run also opens all 24 bins of every slice at once, on tiles
that set each coordinate bit both ways, partially releases one full bin
per slice so that it keeps an odd, an even or no number of records,
refills it to 32 records and one more, and checks ``OVERFLOW`` and
``BYPASS``. A third round puts the full bin at bins that the first two
leave out, holds the quad ports not ready for 100 cycles, and sends the
refill records with the W record, so that they join the bin right after
its partial release. A record that waits for a slot while younger than W must be
written within 24 cycles of its offer once a slot is free: 15 cycles from
offer to credit when it is written at once, 3 more for one send-back and
the wake, and 6 of margin. The record of the V4 case must be written
within the same 24 cycles of the end of the hold.

The ``hot``, ``pick`` and ``tags`` runs also hold the counterexamples of the
protocol models (section 12).

The runs report these figures.

=============================  =============  =============================
figure                         run            limit
=============================  =============  =============================
``quads_per_cycle``            ``workload``   at least 3.4
``quads_per_cycle_unaligned``  ``unaligned``  at least 3.4
``quads_per_cycle_shifted``    ``unaligned``  none, reported
``quads_per_cycle_batch1``     ``batch1``     none, reported
=============================  =============  =============================

``quads_per_cycle`` is the number of covered pixels delivered per cycle over
the measurement window, divided by four, so unpacked quads earn nothing.
The workload run also prints quad words per cycle, the slices' overflow and
bypass counts and the window-hold cycles, and it gives the activity for the
power analysis. The ``unaligned`` run prints the same figures for both of
its meshes.

11.1 Tiny-triangle runs
-----------------------

Both tiny-triangle runs draw a mesh of tiny triangles in screen order:
tiles left to right and top to bottom, the four stamps of a tile in the
order (0,0), (1,0), (0,1), (1,1), and the pixels of a stamp in a serpentine
order, so that each primitive covers neighbouring pixels of one stamp.
Every primitive covers 1 to 8 pixels of one stamp, about 4 on average, and
sends one record flagged last. The ids are owned in batches of 16,
round-robin over the four engines, every engine offers a record in every
cycle that its credits allow, and the quad ports are always ready. Each pass
over the mesh uses one draw state, so that neighbouring passes cover the
same pixels with different draw states.

* ``workload`` (aligned). Each stamp is cut into exactly four primitives,
  so every tile holds 16 primitives and lines up with one engine's batch.
* ``unaligned``. Each stamp is cut into 3, 4 or 5 primitives with equal
  chance, at cut points drawn at random among the 15 gaps of the serpentine
  order so that every primitive covers 1 to 8 pixels. A stamp holds 4
  primitives and a primitive 4 pixels on average, a tile holds 12 to 20
  primitives and 16 on average, and batch boundaries fall anywhere inside a
  tile.
* The shifted mesh, drawn by the ``unaligned`` run after its figure. The
  aligned mesh with its first eight primitives left out, so that each tile
  takes the second half of one engine's batch and the first half of the
  next engine's. It is a directed case with no limit.

The figure of each run is counted over a fixed measurement window that
starts after a warm-up in which every slice has begun to send quads and
ends before the engines have offered their last record, so that neither the
fill nor the drain of the block counts. These values define both figures:

* screen: 16 x 4 tiles (128 x 32 pixels), drawn from tile (0, 0);
* passes: one draw state per pass of four tile rows; the ``workload`` run
  queues ten passes, and the ``unaligned`` run adds rows, pass after pass,
  until its window has closed;
* warm-up: 400 cycles from the end of the power-up reset, and window:
  the 2,000 cycles that follow;
* seed: the cuts of the ``workload`` run come from the bench's own random
  stream, seeded with the bench's seed (1 unless a run is given another),
  and those of the ``unaligned`` run from a stream of their own, seeded
  with the bench's seed plus 11.

The figures and the throughput limit of section 1 apply to this mesh. Other
screens, passes or windows give other figures, and the ``unaligned``
figure depends on the screen's width; the project's runs measure no other
mesh. The run's
definition is fixed before any design change that it is meant to judge,
and it is not changed afterwards.

11.2 Performance counters
-------------------------

The bench counts, for each slice, where the time goes, and prints one line
``COUNTER <run> slice<k> <name> <value>`` for each counter and slice, and
one line ``COUNTER <run> top <name> <value>`` for each counter of the top,
for the ``workload`` run and each mesh of the ``unaligned`` run. The
counters are taken over the same window as the figure. They read the
observation points below, which every revision of the RTL keeps under the
same names and meanings.

=========================  ==========================================================================
counter                    meaning (per slice, over the window)
=========================  ==========================================================================
``cycles``                 cycles in the window
``wait_late``              cycles in which at least one slice-input entry waits because its bin's
                           late list was full when the record was last sent back (zero in a design
                           without a late list)
``wait_full``              cycles in which at least one entry waits because its bin held the most
                           records a bin may hold
``wait_bin``               cycles in which at least one entry waits because its tile had no bin and
                           no bin was free, or its tile's bin was closed and held
``wait_slot``              cycles in which at least one entry waits because no record slot was free
``replays``                picks of an entry whose record had been sent back before
``input_occupancy``        mean number of occupied slice-input entries per cycle
``full_bins_before_w``     mean number of full bins per cycle that are not yet releasable, because
                           W is older than their youngest id
``packer_busy``            cycles in which the packer is reading a released bin
``packer_reads``           bank reads issued by the packer
``packer_write_wait``      cycles in which the packer is reading a bin and a bin write holds the
                           bank port
``packer_reads_per_busy``  ``packer_reads`` divided by ``packer_busy``
``window_holds``           (top) cycles in which dispatch holds at least one record for the window
``tag_stalls_e<n>``        (top) cycles in which engine ``n`` has a buffered record inside the window
                           and no free tag
=========================  ==========================================================================

A record's wait reason is the one that the tile match found when it last
sent the record back: ``wait_full`` if its bin was full and held the most
records a bin may hold, ``wait_late`` if its bin was full with fewer records
than that, ``wait_bin`` if its tile had no open bin it could use and no bin
was free or the tile's bin was held, and ``wait_slot`` otherwise. A record
that is picked again stops waiting until it is sent back again.

The counters are kept in a bench file of their own, which reaches inside
the design and is therefore compiled only into the simulator runs of the
RTL that print them, not into sign-off's bench. The observation points,
named from each ``spc_slice`` instance, are these.

======================================  =============================================================
signal                                  meaning
======================================  =============================================================
``pick_valid``, ``pick_entry``          the slice input picks entry ``pick_entry`` for the tile match
``fail_valid``, ``fail_entry``          the tile match sends the record of entry ``fail_entry`` back
``u_tile_match.any_hit``                the record's tile has an open bin that it may join
``u_tile_match.any_blocked``            the record's tile has an open bin that is held
``u_tile_match.hit``                    one-hot bin that the record joins
``u_tile_match.hit_full``               that bin is full
``u_tile_match.bin_candidate_valid``    a free bin is available
``u_tile_match.slot_candidate_valid``   a free record slot is available
``u_bin_table.record_count``            records held by each bin
``bin_open``, ``bin_full``              each bin is open, each bin is full
``bin_held``                            each bin is held by a partial release
``bin_youngest``                        youngest id of each bin
``watermark``                           the watermark W as the slice sees it
``u_slice_input.entry_valid``           occupied slice-input entries, the reserved one included
``u_slice_input.entry_record``          record held by each slice-input entry (W-record probe)
``quad_valid``                          the slice sends a quad on its link (W-record probe)
``u_packer.read_active``                the packer is reading a released bin
``read_enable``, ``bank_write``         a packer bank read, a bin write (also the W-record probe)
======================================  =============================================================

At the top, ``window_hold`` (dispatch holds a record for the window),
``u_dispatch.tags_for_any`` (engine ``n`` has a free tag for any record),
``entry_ready`` (each engine's buffer entry holds a record not yet
dispatched), ``entry_empty`` (that record is an empty one, which needs no
tag) and ``entry_in_window`` (that record is inside the window) are read
from ``spc_top``.

Beside the bench, the following checks run:

* a shift simulation that flushes every scan chain,
* a short four-state simulation in which no control output is unknown after
  reset,
* the two protocol models (section 12), outside CI,
* the equivalence check of the last netlist of the CI flow against the RTL,
* sign-off of both levels at the slow and fast corners, with mutants and
  coverage,
* a check of the placed slice against the floorplan and scan rules of
  sections 9 and 10.

12. Protocol model findings
===========================

The ordering protocol was model-checked in Murphi before its RTL was
written. One model covers the messages between engines, dispatch, tracker
and slices, with credits, tags, the window, held bins, partial release and
bypass, at the smallest size at which requests collide. The other follows
the slice pipeline cycle by cycle, with the slice input, tile match, bin
table, release pick, record slots, partial release and bypass. Both check
per-pixel order, conservation of credits, tags, records and slots, and
freedom from deadlock. Their sizes, run times and what each leaves out are
recorded in the documentation of the protocol models.

The models found these counterexamples, each of which is now a bench case.

======================================  ==========================================  ==========================
case                                    rule that removes it                        bench case
======================================  ==========================================  ==========================
record 0 finds no slot while the only   a missing slot counts as a full bin for     ``hot`` (second review c1)
slot holds record 1, and no bin can     the record of W
be released                             
record 1 of W bypasses right after a    a bypass waits until every closed bin of    ``hot`` (second review c2)
partial release of its tile and         its tile has been read
leaves before record 0                  
a record merges into a bin in the       the pick closes the bin in tile match       ``pick``
cycle of its pick and is lost           
a bin freed at its pick is taken by a   slots and bins are freed after their last   ``hot``
new tile while the packer reads it      read                                        
record 1 finds no slot while record 2   the tile match sends back a record of the   ``hot``
of its engine and tile is picked, a     engine and tile sent back in the previous
slot frees, and engine 0's list holds   cycle
2 ahead of 1                            
record 1 waits for a slot, record 2 of  a waiting record blocks the younger         ``hot``
its engine and tile arrives and is      records of its engine and tile
picked once a slot frees, and the list  
holds 2 ahead of 1                      
two stamps of W from one engine and     the T2 rule sends back only a record        ``tags`` with
tile, behind a record that waited for   behind the failed one in its stream         ``+livelock``
a bin, are sent back in turn on each    (release 1.1)                               (missing-bin cases)
other's failure while wakes come every
second cycle, and W stops (review T13)
with ids of reduced width, a record     bins are marked from their base and take    ``pick`` with ``+idwrap``
joins a held bin after W has run past   no record once marked; a passed flag        (``v1``)
the bin's record by half the id range,  stands for the compare with W (release
and leaves first on its pixel (review   1.2, sections 5.5 and 5.7)
V1)
======================================  ==========================================  ==========================

Writing the models settled these rules, which the sections above state:

* an engine moves on to its next owned id when its last-flagged record has
  arrived in its buffer, and its pending records hold the watermark until
  they are accepted,
* dispatch picks for each slice the oldest record that passes the window,
  tag and credit checks,
* the record of W takes a normal slice-input entry if one is free and the
  reserved entry otherwise,
* a full bin takes no record, and a bin whose youngest id equals W is
  releasable,
* records sent out by a partial release leave the bin at once, and their
  slots are freed when they are read,
* slot and bin availability are decided in tile match, so a record that
  passes tile match is always written, and replay starts only there.

The RTL accepts the record of W when its bypass is decided, in the tile
match, and it is sent later (design review V6). Its order behind the
partial release then rests on the
packer's job queue, which takes the partial release ahead of the bypass,
and on the bin table, which starts no pick while a bypass waits. The slice
pipeline model shows that acceptance at that point breaks per-pixel order
without those two mechanisms, which the model does not contain.

13. Final RTL drop
==================

The final RTL drop is a later revision of both levels. It adds 2x2
coarse-pixel mode to every slice. In coarse mode a slice reduces the
coverage of each record to coarse pixels of 2x2 pixels before packing, and
packs coarse pixels into coarse quads, which cover a whole stamp. The mode
is a field of the slice's ``CONFIG`` register and is off after reset. With
the field at 0 the block packs and times its quads as the frozen RTL does.

The drop lands after netlist freeze and is delivered as an ECO on the
frozen database, with the RTL change as a patch and its own sign-off
configuration. That configuration has the same limits and a frozen table
that keeps the pins and the outline. The drop adds no pin and no SRAM. It
changes the slice and the top's four output merges (section 13.4).

The rules of this section are provisional. They await the approval of the
graphics architects, and the questions still open are listed in section
13.9. Sevan-SPC interface, section 11, gives the ``coarse`` field of a
slice's ``CONFIG`` (bit 5) and the ``coarse`` bit of a quad (bit 124),
marked provisional in the same way, and the findings of the drop's design
review (U1 to U13) are listed in Sevan-SPC design review.

13.1 Selection
--------------

Coarse mode is bit 5 (``coarse``) of each slice's ``CONFIG`` register
(Sevan-SPC interface, section 9.4). Its reset value is 0, which selects the
normal mode. The core takes the field at every configuration load, within
16 ``ring_clk`` cycles of the write, as it takes ``release_idle``. A bin
takes the value in force when it is allocated (section 13.5).

The mode is a register field and not a bit of the draw state for these
reasons:

* The draw state is the engines' 8-bit field, and two fragments share a
  quad only when their draw states are equal. Taking a bit from it would
  halve the draw states and change the record format and the engines.
* A mode carried by each record would mix the modes inside one bin. A
  coarse fragment spans the pixels of all four packer lanes, so the packer
  would then have to order fragments across lanes inside a bin. With the
  mode held per bin, each packer job has one mode.
* A register of the slice needs no new net from the top.

The cost is that a change does not take effect at a given primitive id
(section 13.5). Software writes the register of all eight slices. For the
few ring cycles between those writes the slices differ in mode, which does
not affect order, because every tile belongs to one slice.

13.2 Coarse pixels
------------------

A coarse pixel is an aligned block of 2x2 pixels, the same pixels as one
quad of the normal mode. A stamp holds 2x2 coarse pixels, which form one
coarse quad, and a tile holds 4x4 coarse pixels in 2x2 coarse quads. Coarse
pixel ``p`` of a stamp covers pixels (``sx``, ``sy``) of the stamp with
``sx >> 1`` equal to ``p & 1`` and ``sy >> 1`` equal to ``p >> 1``. The
table below gives the record coverage bits of each coarse pixel and the
packer lane whose 4-bit coverage holds them.

==============  ======================  ====================  ===========
coarse pixel    stamp pixels            record coverage bits  packer lane
==============  ======================  ====================  ===========
0               ``sx`` 0-1, ``sy`` 0-1  0, 1, 4, 5            0
1               ``sx`` 2-3, ``sy`` 0-1  2, 3, 6, 7            1
2               ``sx`` 0-1, ``sy`` 2-3  8, 9, 12, 13          2
3               ``sx`` 2-3, ``sy`` 2-3  10, 11, 14, 15        3
==============  ======================  ====================  ===========

A record covers a coarse pixel when it covers any of its four pixels. Each
record is reduced by itself, and a coarse fragment belongs to one
primitive and carries that record's ``prim_id``, ``attr_handle`` and draw
state. Fragments of different primitives on one coarse pixel are not
merged. They leave in separate coarse quads, in id order.

A coarse quad has the format of a normal quad with bit 124 (``coarse``)
set. Its ``quad_x`` and ``quad_y`` are ``2*stamp_x`` and ``2*stamp_y``,
which name the quad at the stamp's corner. Coverage bit ``p`` is set for a
covered coarse pixel ``p``, and pixel field ``p`` holds the id and handle of
the fragment on coarse pixel ``p``. The format is given in Sevan-SPC
interface, sections 5 and 11.2.

13.3 Packing and order
----------------------

For order, a coarse fragment counts as a fragment of each of the four
pixels of its coarse pixel. For every pixel of the screen, fragments
therefore leave in id order whether they are coarse or not, as section 5.1
requires.

Packing follows section 5.6 with coarse pixels in place of pixels. Each of
the four coarse quad positions of a tile (one per stamp) is packed in id
order into one open quad. The open quad is sent as soon as the next
fragment of that position covers one of its coarse pixels or has a
different draw state, and at the end of a bin every open quad is sent. A
stamp cut into four rows of four pixels, a to d in id order, gives the
coarse fragments a {0, 1}, b {0, 1}, c {2, 3} and d {2, 3}, which pack into
{a0, a1}, {b0, b1, c2, c3} and {d2, d3}.

Neighbouring tiny primitives of a stamp share coarse pixels, so in coarse
mode most fragments close the open quad of their position. Counted over
the cut rule of the workload mesh, a record covers about 1.9 coarse pixels
and a stamp of four records packs into about 3.5 coarse quads (estimate). In the normal mode a stamp of that mesh packs into four quads,
one per lane, and no fragment closes an open quad inside a bin.

13.4 Place in the slice
-----------------------

The reduction takes place in the packer, between the merge by id and the
lane register. Coarse pixel ``l`` is the OR of lane ``l``'s 4-bit coverage.
The four bits go to lane 0 with the stamp as the quad position, and lanes 1
to 3 receive no coverage. Lane 0's four open quads are then the four coarse
quads of the tile, and its quad word already names the stamp's corner,
because lane 0 sets the low bits of ``quad_x`` and ``quad_y`` to 0. A W
record that bypasses is reduced on the same path.

The bin banks, the descriptor banks and the bank crossbar are unchanged.
Both modes store the same words, read every record once, and bring bank
``l`` to lane ``l``. The slice's quad link, its credits and the lane
arbitration are unchanged, and in coarse mode only lane 0 requests.

The drop changes these units.

===================  ======================================================================
unit                 change
===================  ======================================================================
``spc_ring_node``    ``CONFIG`` bit 5 in the ring and core copies, load flag used by the
                     slice input
``spc_slice_input``  no pick before the first configuration load after a core reset
``spc_tile_match``   mode of a bypass, from the hit bin or the slice's mode
``spc_bin_table``    one mode bit per bin, set at allocation, read with the bin's view
``spc_packer``       mode per job, reduction ahead of the lanes, wait at a change of mode
``spc_pack_lane``    mode of the closing quads, ``coarse`` bit of the quad word
``spc_out_merge``    stores bit 124 of each quad (top)
===================  ======================================================================

In the base revision the top's output merges store bits [123:0] of each
quad and drive [127:124] as 0. The final revision's merges store bit 124 as
well, or the coarse bit would be lost between the slice and the quad port.
The quad ports keep their width and their protocol (Sevan-SPC interface,
section 6.2).

13.5 Mode changes and resets
----------------------------

A change of mode must not put fragments of both modes into one quad, and
must keep per-pixel order across the change. These rules apply:

* A bin takes the slice's mode when it is allocated in the tile match and
  keeps it until it is freed. The mode is part of the bin state that the
  tile match forwards to a record in the next cycle. A record that joins an open bin is packed in
  the bin's mode, whatever the register holds by then.
* A bypass of the W record takes the mode of its tile's bin if the tile has
  one, and the slice's mode otherwise. The records that the partial release
  leaves in the bin are packed in the bin's mode, so around a change the
  fragments of one tile change mode once, in id order.
* The packer gives each job the mode of its bin or bypass. No fragment
  enters a lane while any lane still holds an open or closed quad of the
  other mode, whatever jobs lie between them (design review U1).

A quad holds fragments of one job only, because the lanes send every open
quad at the end of a job. The first two rules therefore keep one mode in a
quad.
The slice has 24 bins opened at different times and no common bin boundary,
so the mode is taken per bin. The third rule is needed because a coarse
quad covers the pixels of all four lanes. Without it, a coarse quad of lane
0 that closes on its next fragment goes out ahead of a normal quad of the
same pixels that lane 1, 2 or 3 is still draining, since the quad link
serves such urgent requests first. The wait costs a few cycles at each
change and nothing in steady state.

An open bin keeps the old mode until it is released and freed (section
6.4). A full bin that waits for W is only partially released and stays
open, so a tile that is drawn without a pause may keep the old mode until
its bin is marked, at most 16,384 ids and two cycles' movement of W past
the bin's allocation (section 5.5). Software that needs the change at an exact primitive
must let the block drain before writing ``CONFIG``.

The resets act on the mode as the table below shows. It follows section
3.2 and Sevan-SPC interface, sections 8 and 9.5, where the core copies
``CONFIG`` at every load.

+----------------------+--------------------+--------------------------+----------------------------------+
| event                | ``coarse`` in the  | open bins                | bins allocated afterwards        |
|                      | ring register      |                          |                                  |
+======================+====================+==========================+==================================+
| ``CONFIG`` write     | written value      | keep their mode          | the new mode, from the core's    |
|                      |                    |                          | load on                          |
+----------------------+--------------------+--------------------------+----------------------------------+
| core reset alone     | kept               | cleared with their       | the kept mode, because the slice |
|                      |                    | records                  | picks no record before its first |
|                      |                    |                          | load                             |
+----------------------+--------------------+--------------------------+----------------------------------+
| ring reset alone     | 0                  | keep their mode, and     | the normal mode, from the load   |
|                      |                    | traffic goes on          | that follows the reset           |
+----------------------+--------------------+--------------------------+----------------------------------+
| both resets          | 0                  | cleared                  | the normal mode                  |
+----------------------+--------------------+--------------------------+----------------------------------+

A slice picks no record from its input before its first configuration load
after a core reset has completed. The top opens the geometry links only
after its own load, and a record then needs about eight core cycles to
reach a slice's tile match. The load of each node is synchronized
separately, and a slice's load can end a ring cycle and a core cycle after
the top's. The
hold turns that margin of synchronizer timing into a rule, so that no bin
opens in the reset value of the core's copy.

13.6 Throughput
---------------

The coarse cases' figure ``quads_per_cycle_coarse`` is the number of covered
coarse pixels delivered per cycle over the measurement window, divided by
four. It is counted like ``quads_per_cycle`` (section 11), on the same mesh
and window, with a coarse pixel where that figure counts a pixel.

In coarse mode a fragment that closes its open quad holds lane 0 for one
cycle until the closed quad is granted, and about three records in five
close a quad. The coarse figure is therefore expected well below the
normal mode's, and no limit is set for it until section 13.9 is settled.

13.7 Verification
-----------------

With ``coarse`` at 0 the drop must run every run of section 11 with the
figures and cycle counts of the frozen RTL. The ring agent's copy of a
slice's ``CONFIG`` is widened to six bits, and ``batch_write`` writes bit 5
as 0, so that its random writes leave the mode alone.

The bench adds the coarse cases below, which print their counters
(section 11.2) under the name ``coarse``. Sign-off takes at most twelve
bench runs, so they join existing runs of the drop's bench: the coarse mesh
and its figure the ``workload`` run, the other cases the ``hot`` run.

==========  ================================  ===================================================================
cases       covers                            content
==========  ================================  ===================================================================
``coarse``  coarse mode, sections 13.2 to     the workload mesh in coarse mode with its figure, overlapping small
            13.5                              primitives on four tiles in coarse mode, a change to the normal mode
                                              and back in mid-traffic with fresh tiles drawn after each change, a
                                              quad of the other mode held with no quad credit left at every lane
                                              and stamp position in both directions, a core reset alone in coarse
                                              mode with a record in the first cycle that a credit allows, also with
                                              a 40 ns ring clock while the loads are open, and a ring reset alone in
                                              coarse mode with a read of every slice's ``CONFIG`` in the first
                                              ring cycle allowed after it
==========  ================================  ===================================================================

A fresh tile is one that has no record in the block when the change is
written. Once the core's load has had 16 ``ring_clk`` cycles, every
fragment of a fresh tile must leave in the new mode. Fragments of other
tiles may leave in either mode. After the ring reset, traffic continues
without loss and fresh tiles leave in the normal mode. The coarse quad
behind a normal quad is a directed case of section 13.5.

The drop's ``workload`` run prints this figure.

==========================  ============  =============================
figure                      run           limit
==========================  ============  =============================
``quads_per_cycle_coarse``  ``workload``  none, reported (section 13.9)
==========================  ============  =============================

The reference model changes as follows:

* A quad with bit 124 set is checked as a coarse quad. Its ``quad_x`` and
  ``quad_y`` must be even. For each covered coarse pixel, the primitive
  named by the pixel field must cover at least one of its four pixels, and
  the handle and draw state must be that record's.
* A coarse fragment removes every pending pixel of its record inside the
  coarse pixel. No older fragment may still be pending on any of the four
  pixels, and no younger fragment may have left on any of them.
* Each record (primitive, tile and stamp) leaves in one mode only, and a
  tile that the run marks for a mode leaves only in that mode.
* The pixel count of a coarse quad counts coarse pixels, which gives
  ``quads_per_cycle_coarse``.
* The reserved bits of a quad are [127:125], and the ring agent's copy of a
  slice's ``CONFIG`` holds six bits, so that a written bit 5 reads back.

13.8 Size
---------

The drop adds no SRAM and no pin. The table below gives an estimate of the
added logic by block, from the changes of section 13.4.

=================================  =============  ===========  =========
block                              register bits  other cells  instances
=================================  =============  ===========  =========
ring node and slice copy of mode   5              5            10
slice input                        0              13           13
tile match                         1              10           11
bin table                          24             12           36
packer                             3              30           33
four pack lanes                    4              4            8
slice total                        37             74           111
four output merges (top)           72             70           142
=================================  =============  ===========  =========

With scan flops the slice's cells would grow by about 16 um2, to about
50.1% of the 12,839 um2 left for cells in the frozen outline (estimate).
The allowance of 2,000 instances per slice and 54% (section 14) stays as
the margin of the ECO until section 13.9 is settled. The new core flops
join the slice's six core chains and the top's eight, which all stay under
2,000 flops.

The drop as built (run 016) adds 38 flops to the slice and 72 to the top.
Synthesized alone, the final slice has 31,612 cells (base 31,658) and the
final top 44,091 (base 44,235), since synthesis restructures the changed
modules. As an ECO on the base's routed slice it added 250 cells, removed
53, resized 67 and moved one, and took the cells to 54.6% of the room left
by the SRAMs, from 54.4% by the same count.

13.9 Open questions
-------------------

The following points await the graphics architects' approval:

1. The coarse pixel as defined in section 13.2: 2x2 pixels aligned to even
   coordinates, covered when any of its pixels is, with one fragment per
   primitive and no merging of different primitives on one coarse pixel.
2. The ``coarse`` bit in quad bit 124, which needs the change to the top's
   output merges. Without it the quads do not say their mode, and the
   mode would have to be static, taken at a core reset as ``batch_log2``
   is, so that the receiver knows it from its configuration.
3. A change of mode that takes effect per bin and not at a given primitive
   id. If an exact switch point is needed, the mode has to travel with the
   records, which changes the record format and the engines.
4. Order of a coarse fragment against every fragment on its four pixels,
   not only on the pixels that its record covers.
5. A limit for ``quads_per_cycle_coarse``, and whether the lane may take a
   record in the cycle in which its closed quad is granted. That change puts the quad link's arbiter in front of the
   merge's critical path and alters the timing of the normal mode, which
   then no longer matches the frozen RTL cycle for cycle.
6. The size allowance of section 14, which this design leaves largely
   unused.

14. RTL freeze
==============

The RTL of both levels is frozen at commit 482f0ee. The first freeze, at
commit 178a022, was lifted for the revision of design review S4 (four
engine lists per bin and a window of 256 ids), because the unaligned mesh
ran at 1.222 quads per cycle against 3.4 (run 013). Every later change to
``rtl/`` needs a reason from a report, a review or a failing test, given in
its commit and in the run log. The final RTL drop of section 13 comes as a
patch on top of the frozen RTL.

The frozen RTL gives the sizes below, from which the outlines are fixed for
both revisions. They come from run 014.

=======================================  ====================================================
figure                                   value
=======================================  ====================================================
slice cells after synthesis              31,658, of which 11,089 flops and 650 clock gates
slice area after synthesis               5,512 um2 of standard cells and 3,531 um2 of SRAMs
slice standard-cell area with scan       6,412.1 um2
slice core                               134.136 x 122.040 um (16,370 um2)
slice die                                136.296 x 124.200 um (1.10:1)
slice utilization at the floorplan       49.9% (cells over core less SRAMs)
slice utilization as routed              53.9%
top cells after synthesis                44,243, of which 14,968 flops
top core                                 578.232 x 305.100 um
top die                                  579.960 x 307.260 um (1.89:1)
=======================================  ====================================================

Utilization is the standard-cell area over the core area less the area of
the six SRAMs (12,839 um2 left for cells). The drop's 2,000 instances per
slice are expected to take the slice to about 54% in the same outline.

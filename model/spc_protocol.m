-- ============================================================================
-- spc_protocol.m : Sevan-SPC ordering protocol, message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------
const
  FIX_C1         : true;
  FIX_C2         : true;
  FIX_C3         : true;

  ENGINES        : 2;
  BATCH          : 1;
  PRIMS          : 3;
  WINDOW         : 4;
  RECORDS_MAX    : 2;
  ENGINE_BUFFER  : 2;
  SLICES         : 2;
  TILES          : 2;
  NORMAL_ENTRIES : 1;
  TAGS           : 2;
  BIN_RECORDS    : 2;
  SLOTS          : 1;
  QUEUE          : 2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  engine_t  : 0..ENGINES-1;
  slice_t   : 0..SLICES-1;
  tile_t    : 0..TILES-1;
  id_t      : 0..PRIMS;
  tag_t     : 0..TAGS-1;
  entry_t   : 0..NORMAL_ENTRIES;
  spine_t   : 0..NORMAL_ENTRIES;
  binrec_t  : 0..BIN_RECORDS-1;
  queue_t   : 0..QUEUE-1;

  record_t : record
    id     : id_t;
    tile   : tile_t;
    last   : boolean;
    empty  : boolean;
    engine : engine_t;
    tag    : tag_t;
  end;

  entry_state_t : record
    valid : boolean;
    rec   : record_t;
  end;

  tag_state_t : record
    valid : boolean;
    id    : id_t;
    last  : boolean;
  end;

  bin_state_t : enum { BIN_FREE, BIN_OPEN, BIN_CLOSED };

  -- records in arrival order, the valid ones first
  bin_record_t : record
    valid  : boolean;
    id     : id_t;
    engine : engine_t;
  end;

  bin_t : record
    state    : bin_state_t;
    tile     : tile_t;
    youngest : id_t;
    records  : array [binrec_t] of bin_record_t;
    pending  : 0..BIN_RECORDS;
  end;

  read_t : record
    id      : id_t;
    tile    : tile_t;
    closing : boolean;
  end;

  outcome_t : enum { WAIT, WRITE, PARTIAL, BYPASS };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- engines and their links
  current       : array [engine_t] of id_t;
  sent          : array [engine_t] of 0..RECORDS_MAX;
  credits       : array [engine_t] of 0..ENGINE_BUFFER;
  credit_flight : array [engine_t] of 0..ENGINE_BUFFER;

  -- engine buffers and tracker
  buffer        : array [engine_t] of array [0..ENGINE_BUFFER-1] of entry_state_t;
  tags          : array [engine_t] of array [tag_t] of tag_state_t;
  w_dispatch    : id_t;

  -- dispatch credits and spine
  normal_credits  : array [slice_t] of 0..NORMAL_ENTRIES;
  reserved_credit : array [slice_t] of boolean;
  spine           : array [slice_t] of array [spine_t] of entry_state_t;
  spine_reserved  : array [slice_t] of array [spine_t] of boolean;

  -- slices
  input          : array [slice_t] of array [entry_t] of entry_state_t;
  w_slice        : array [slice_t] of id_t;
  bin            : array [slice_t] of bin_t;
  slots_used     : array [slice_t] of 0..SLOTS;
  reads          : array [slice_t] of array [queue_t] of read_t;
  read_count     : array [slice_t] of 0..QUEUE;

  -- delivered order
  last_out      : array [tile_t] of id_t;
  out_any       : array [tile_t] of boolean;
  generated     : 0..PRIMS * RECORDS_MAX;
  delivered     : 0..PRIMS * RECORDS_MAX;

-- ----------------------------------------------------------------------------
-- Ownership and watermark
-- ----------------------------------------------------------------------------
function owner(id : id_t) : engine_t;
begin
  return (id / BATCH) % ENGINES;
end;

function next_owned(e : engine_t; id : id_t) : id_t;
var n : 0..PRIMS + ENGINES * BATCH;
begin
  n := id + 1;
  while n < PRIMS & owner(n) != e do
    n := n + 1;
  end;
  if n > PRIMS then
    n := PRIMS;
  end;
  return n;
end;

function first_owned(e : engine_t) : id_t;
begin
  if owner(0) = e then
    return 0;
  end;
  return next_owned(e, 0);
end;

function watermark() : id_t;
var w : id_t;
begin
  w := PRIMS;
  for e : engine_t do
    if current[e] < w then
      w := current[e];
    end;
    for i : 0..ENGINE_BUFFER-1 do
      if buffer[e][i].valid & buffer[e][i].rec.id < w then
        w := buffer[e][i].rec.id;
      end;
    end;
    for t : tag_t do
      if tags[e][t].valid & tags[e][t].id < w then
        w := tags[e][t].id;
      end;
    end;
  end;
  return w;
end;

function free_tags(e : engine_t) : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : tag_t do
    if !tags[e][t].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Counting helpers
-- ----------------------------------------------------------------------------
function buffer_count(e : engine_t) : 0..ENGINE_BUFFER;
var n : 0..ENGINE_BUFFER;
begin
  n := 0;
  for i : 0..ENGINE_BUFFER-1 do
    if buffer[e][i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function spine_count(s : slice_t) : 0..NORMAL_ENTRIES + 1;
var n : 0..NORMAL_ENTRIES + 1;
begin
  n := 0;
  for i : spine_t do
    if spine[s][i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function bin_count(s : slice_t) : 0..BIN_RECORDS;
var n : 0..BIN_RECORDS;
begin
  n := 0;
  for r : binrec_t do
    if bin[s].records[r].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function tile_reads(s : slice_t; tile : tile_t) : boolean;
begin
  for q : queue_t do
    if q < read_count[s] & reads[s][q].tile = tile then
      return true;
    end;
  end;
  return false;
end;

function older_in_bin(s : slice_t) : boolean;
begin
  for r : binrec_t do
    if bin[s].records[r].valid & bin[s].records[r].id < w_slice[s] then
      return true;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Slice decision for one record
-- ----------------------------------------------------------------------------
function outcome(s : slice_t; x : record_t) : outcome_t;
var hit : boolean;
var room : boolean;
var slot : boolean;
var oldest : boolean;
begin
  hit    := bin[s].state = BIN_OPEN & bin[s].tile = x.tile;
  slot   := slots_used[s] < SLOTS;
  oldest := x.id = w_slice[s];

  if hit then
    room := bin_count(s) < BIN_RECORDS;
    if room & slot then
      return WRITE;
    end;
    if oldest & (!room | FIX_C1) then
      if older_in_bin(s) then
        if read_count[s] + bin_count(s) <= QUEUE then
          return PARTIAL;
        end;
        return WAIT;
      end;
      if FIX_C2 & tile_reads(s, x.tile) then
        return WAIT;
      end;
      return BYPASS;
    end;
    return WAIT;
  end;

  if bin[s].state = BIN_FREE & slot then
    return WRITE;
  end;
  if oldest & (bin[s].state != BIN_FREE | FIX_C1) then
    if FIX_C2 & tile_reads(s, x.tile) then
      return WAIT;
    end;
    return BYPASS;
  end;
  return WAIT;
end;

-- Oldest entry that can make progress, ties by entry index
function ready_entry(s : slice_t; k : entry_t) : boolean;
begin
  if !input[s][k].valid then
    return false;
  end;
  if outcome(s, input[s][k].rec) = WAIT then
    return false;
  end;
  for j : entry_t do
    if j != k & input[s][j].valid & outcome(s, input[s][j].rec) != WAIT then
      if input[s][j].rec.id < input[s][k].rec.id | (input[s][j].rec.id = input[s][k].rec.id & j < k) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Actions
-- ----------------------------------------------------------------------------
procedure deliver(tile : tile_t; id : id_t);
begin
  assert !out_any[tile] | last_out[tile] <= id "per-pixel order";
  last_out[tile] := id;
  out_any[tile] := true;
  delivered := delivered + 1;
end;

procedure push_read(s : slice_t; id : id_t; tile : tile_t; closing : boolean);
begin
  assert read_count[s] < QUEUE "packer queue overflow";
  reads[s][read_count[s]].id := id;
  reads[s][read_count[s]].tile := tile;
  reads[s][read_count[s]].closing := closing;
  read_count[s] := read_count[s] + 1;
end;

-- The oldest of the engine list heads leaves until a head is not older
-- than below
procedure drain_bin(s : slice_t; below : id_t; closing : boolean);
var best : binrec_t;
var found : boolean;
var stopped : boolean;
var head : boolean;
begin
  stopped := false;
  for pass : binrec_t do
    found := false;
    for e : engine_t do
      head := false;
      for r : binrec_t do
        if !head & bin[s].records[r].valid & bin[s].records[r].engine = e then
          head := true;
          if !found | bin[s].records[r].id < bin[s].records[best].id then
            best := r;
            found := true;
          end;
        end;
      end;
    end;
    if found & !stopped & bin[s].records[best].id < below then
      push_read(s, bin[s].records[best].id, bin[s].tile, closing);
      for r : binrec_t do
        if r >= best & r < BIN_RECORDS - 1 then
          bin[s].records[r] := bin[s].records[r + 1];
        end;
      end;
      undefine bin[s].records[BIN_RECORDS - 1];
      bin[s].records[BIN_RECORDS - 1].valid := false;
    else
      stopped := true;
    end;
  end;
end;

procedure accept(s : slice_t; k : entry_t);
var e : engine_t;
var t : tag_t;
begin
  e := input[s][k].rec.engine;
  t := input[s][k].rec.tag;
  assert tags[e][t].valid "acceptance for a free tag";
  assert tags[e][t].id = input[s][k].rec.id "acceptance for another record";
  undefine tags[e][t];
  tags[e][t].valid := false;
  if k = NORMAL_ENTRIES then
    assert !reserved_credit[s] "reserved credit returned twice";
    reserved_credit[s] := true;
  else
    assert normal_credits[s] < NORMAL_ENTRIES "normal credit beyond capacity";
    normal_credits[s] := normal_credits[s] + 1;
  end;
  undefine input[s][k];
  input[s][k].valid := false;
end;

procedure write_bin(s : slice_t; x : record_t);
var placed : boolean;
begin
  if bin[s].state = BIN_FREE then
    bin[s].state := BIN_OPEN;
    bin[s].tile := x.tile;
    bin[s].youngest := x.id;
    bin[s].pending := 0;
  end;
  placed := false;
  for r : binrec_t do
    if !placed & !bin[s].records[r].valid then
      bin[s].records[r].valid := true;
      bin[s].records[r].id := x.id;
      bin[s].records[r].engine := x.engine;
      placed := true;
    end;
  end;
  if x.id > bin[s].youngest then
    bin[s].youngest := x.id;
  end;
  slots_used[s] := slots_used[s] + 1;
end;

-- ----------------------------------------------------------------------------
-- Initial state
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for e : engine_t do
    current[e] := first_owned(e);
    sent[e] := 0;
    credits[e] := ENGINE_BUFFER;
    credit_flight[e] := 0;
    for i : 0..ENGINE_BUFFER-1 do
      undefine buffer[e][i];
      buffer[e][i].valid := false;
    end;
    for t : tag_t do
      undefine tags[e][t];
      tags[e][t].valid := false;
    end;
  end;
  w_dispatch := 0;

  for s : slice_t do
    normal_credits[s] := NORMAL_ENTRIES;
    reserved_credit[s] := true;
    for i : spine_t do
      undefine spine[s][i];
      spine[s][i].valid := false;
      undefine spine_reserved[s][i];
    end;
    for k : entry_t do
      undefine input[s][k];
      input[s][k].valid := false;
    end;
    w_slice[s] := 0;
    undefine bin[s];
    bin[s].state := BIN_FREE;
    for r : binrec_t do
      bin[s].records[r].valid := false;
    end;
    slots_used[s] := 0;
    undefine reads[s];
    read_count[s] := 0;
  end;

  for t : tile_t do
    undefine last_out[t];
    out_any[t] := false;
  end;
  generated := 0;
  delivered := 0;
end;

-- ----------------------------------------------------------------------------
-- Engines
-- ----------------------------------------------------------------------------
-- choice TILES sends the empty record of a primitive with no coverage
ruleset e : engine_t; choice : 0..TILES; last : boolean do
  rule "engine sends record"
    current[e] < PRIMS & credits[e] > 0
    & (choice < TILES | (sent[e] = 0 & last))
    & (last | sent[e] < RECORDS_MAX - 1)
  ==>
  var n : 0..ENGINE_BUFFER;
  begin
    n := buffer_count(e);
    buffer[e][n].valid := true;
    buffer[e][n].rec.id := current[e];
    buffer[e][n].rec.engine := e;
    buffer[e][n].rec.last := last;
    buffer[e][n].rec.empty := choice = TILES;
    if choice < TILES then
      buffer[e][n].rec.tile := choice;
      generated := generated + 1;
    end;
    credits[e] := credits[e] - 1;
    if last then
      current[e] := next_owned(e, current[e]);
      sent[e] := 0;
    else
      sent[e] := sent[e] + 1;
    end;
  end;
end;

ruleset e : engine_t do
  rule "credit reaches engine"
    credit_flight[e] > 0
  ==>
  begin
    assert credits[e] < ENGINE_BUFFER "credit beyond link capacity";
    credits[e] := credits[e] + 1;
    credit_flight[e] := credit_flight[e] - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Dispatch
-- ----------------------------------------------------------------------------
function eligible(s : slice_t; x : record_t) : boolean;
var need : 0..2;
begin
  if x.empty | x.tile % SLICES != s then
    return false;
  end;
  if x.id - w_dispatch >= WINDOW then
    return false;
  end;
  need := 1;
  if FIX_C3 & x.id != w_dispatch then
    need := 2;
  end;
  if free_tags(x.engine) < need then
    return false;
  end;
  return normal_credits[s] > 0 | (x.id = w_dispatch & reserved_credit[s]);
end;

procedure remove_buffer(e : engine_t; i : 0..ENGINE_BUFFER-1);
begin
  for j : 0..ENGINE_BUFFER-2 do
    if j >= i then
      buffer[e][j] := buffer[e][j + 1];
    end;
  end;
  undefine buffer[e][ENGINE_BUFFER-1];
  buffer[e][ENGINE_BUFFER-1].valid := false;
  credit_flight[e] := credit_flight[e] + 1;
end;

ruleset s : slice_t; e : engine_t; i : 0..ENGINE_BUFFER-1 do
  rule "dispatch grants record"
    buffer[e][i].valid & eligible(s, buffer[e][i].rec)
    & !(exists f : engine_t do exists j : 0..ENGINE_BUFFER-1 do
          buffer[f][j].valid & eligible(s, buffer[f][j].rec)
          & (buffer[f][j].rec.id < buffer[e][i].rec.id
             | (buffer[f][j].rec.id = buffer[e][i].rec.id & (f < e | (f = e & j < i))))
        end end)
  ==>
  var x : record_t;
  var tag : tag_t;
  var found : boolean;
  var n : spine_t;
  begin
    x := buffer[e][i].rec;
    found := false;
    for t : tag_t do
      if !found & !tags[e][t].valid then
        tag := t;
        found := true;
      end;
    end;
    tags[e][tag].valid := true;
    tags[e][tag].id := x.id;
    tags[e][tag].last := x.last;
    x.tag := tag;
    remove_buffer(e, i);

    n := spine_count(s);
    spine[s][n].valid := true;
    spine[s][n].rec := x;
    if normal_credits[s] > 0 then
      normal_credits[s] := normal_credits[s] - 1;
      spine_reserved[s][n] := false;
    else
      reserved_credit[s] := false;
      spine_reserved[s][n] := true;
    end;
  end;
end;

ruleset e : engine_t; i : 0..ENGINE_BUFFER-1 do
  rule "dispatch accepts empty record"
    buffer[e][i].valid & buffer[e][i].rec.empty
    & buffer[e][i].rec.id - w_dispatch < WINDOW
  ==>
  begin
    remove_buffer(e, i);
  end;
end;

rule "watermark reaches dispatch"
  w_dispatch != watermark()
==>
begin
  assert w_dispatch < watermark() "watermark moved back";
  w_dispatch := watermark();
end;

-- ----------------------------------------------------------------------------
-- Slice input and credits
-- ----------------------------------------------------------------------------
ruleset s : slice_t do
  rule "record reaches slice"
    spine[s][0].valid
  ==>
  var placed : boolean;
  begin
    if spine_reserved[s][0] then
      assert !input[s][NORMAL_ENTRIES].valid "reserved entry busy";
      input[s][NORMAL_ENTRIES] := spine[s][0];
    else
      placed := false;
      for k : entry_t do
        if !placed & k < NORMAL_ENTRIES & !input[s][k].valid then
          input[s][k] := spine[s][0];
          placed := true;
        end;
      end;
      assert placed "no free slice-input entry";
    end;
    for j : 0..NORMAL_ENTRIES-1 do
      spine[s][j] := spine[s][j + 1];
      if spine[s][j + 1].valid then
        spine_reserved[s][j] := spine_reserved[s][j + 1];
      else
        undefine spine_reserved[s][j];
      end;
    end;
    undefine spine[s][NORMAL_ENTRIES];
    spine[s][NORMAL_ENTRIES].valid := false;
    undefine spine_reserved[s][NORMAL_ENTRIES];
  end;

  rule "watermark reaches slice"
    w_slice[s] != watermark()
  ==>
  begin
    w_slice[s] := watermark();
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice acceptance, release and packer
-- ----------------------------------------------------------------------------
ruleset s : slice_t; k : entry_t do
  rule "slice takes record"
    ready_entry(s, k)
  ==>
  var x : record_t;
  begin
    x := input[s][k].rec;
    switch outcome(s, x)
    case WRITE:
      write_bin(s, x);
      accept(s, k);
    case PARTIAL:
      drain_bin(s, w_slice[s], false);
    case BYPASS:
      deliver(x.tile, x.id);
      accept(s, k);
    end;
  end;
end;

ruleset s : slice_t do
  rule "release bin"
    bin[s].state = BIN_OPEN & bin_count(s) > 0 & bin[s].youngest <= w_slice[s]
    & read_count[s] + bin_count(s) <= QUEUE
  ==>
  begin
    bin[s].pending := bin_count(s);
    bin[s].state := BIN_CLOSED;
    drain_bin(s, PRIMS, true);
  end;

  rule "packer reads record"
    read_count[s] > 0
  ==>
  begin
    deliver(reads[s][0].tile, reads[s][0].id);
    slots_used[s] := slots_used[s] - 1;
    if reads[s][0].closing then
      bin[s].pending := bin[s].pending - 1;
      if bin[s].pending = 0 then
        undefine bin[s];
        bin[s].state := BIN_FREE;
        for r : binrec_t do
          bin[s].records[r].valid := false;
        end;
      end;
    end;
    for q : 0..QUEUE-2 do
      reads[s][q] := reads[s][q + 1];
    end;
    undefine reads[s][QUEUE-1];
    read_count[s] := read_count[s] - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Completion
-- ----------------------------------------------------------------------------
function finished() : boolean;
begin
  return watermark() = PRIMS & w_dispatch = PRIMS
    & (forall e : engine_t do current[e] = PRIMS & buffer_count(e) = 0 & credit_flight[e] = 0 end)
    & (forall s : slice_t do
         w_slice[s] = PRIMS & spine_count(s) = 0
         & bin[s].state = BIN_FREE & read_count[s] = 0
         & (forall k : entry_t do !input[s][k].valid end)
       end);
end;

rule "finished"
  finished()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
function normal_held(s : slice_t) : 0..2 * NORMAL_ENTRIES + 1;
var n : 0..2 * NORMAL_ENTRIES + 1;
begin
  n := 0;
  for i : spine_t do
    if spine[s][i].valid & !spine_reserved[s][i] then
      n := n + 1;
    end;
  end;
  for k : entry_t do
    if k < NORMAL_ENTRIES & input[s][k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function tags_held(e : engine_t) : 0..SLICES * (3 * NORMAL_ENTRIES + 3);
var n : 0..SLICES * (3 * NORMAL_ENTRIES + 3);
begin
  n := 0;
  for s : slice_t do
    for i : spine_t do
      if spine[s][i].valid & spine[s][i].rec.engine = e then
        n := n + 1;
      end;
    end;
    for k : entry_t do
      if input[s][k].valid & input[s][k].rec.engine = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "engine credit conservation"
  forall e : engine_t do
    credits[e] + credit_flight[e] + buffer_count(e) = ENGINE_BUFFER
  end;

invariant "slice credit conservation"
  forall s : slice_t do
    normal_credits[s] + normal_held(s) = NORMAL_ENTRIES
  end;

invariant "tag conservation"
  forall e : engine_t do
    TAGS - free_tags(e) = tags_held(e)
  end;

invariant "no record lost"
  finished() -> delivered = generated;

invariant "engine list sorted by id"
  forall s : slice_t do forall r : binrec_t do forall q : binrec_t do
    (r < q & bin[s].records[r].valid & bin[s].records[q].valid
     & bin[s].records[r].engine = bin[s].records[q].engine)
      -> bin[s].records[r].id <= bin[s].records[q].id
  end end end;

liveness "completion"
  finished();

-- ============================================================================
-- spc_slice_pipe.m : Sevan-SPC slice pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------
const
  FIX_R1         : true;
  FIX_R14        : true;
  FIX_B          : true;
  FIX_T2         : true;
  FIX_T13        : true;

  ENGINES        : 2;
  PRIMS          : 3;
  TILES          : 2;
  STAMPS         : 2;
  STAMP_PRIM     : PRIMS - 1;
  STAMP_TILE     : 0;
  STAMP_STARTS   : false;
  NORMAL_ENTRIES : 2;
  BINS           : 2;
  SLOTS          : 2;
  BIN_RECORDS    : 2;
  STALL_BOUND    : 3;

  -- start patterns, 2 ^ (PRIMS * TILES) and ENGINES ^ (PRIMS - 1)
  COVERS         : 64;
  OWNERS         : 4;
  NO_ARRIVAL     : PRIMS * TILES + STAMPS - 1;
  OUTSIDE_WAKE   : BINS + 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  engine_t : 0..ENGINES-1;
  prim_t   : 0..PRIMS-1;
  id_t     : 0..PRIMS;
  tile_t   : 0..TILES-1;
  stamp_t  : 0..STAMPS-1;
  entry_t  : 0..NORMAL_ENTRIES;
  bin_t    : 0..BINS-1;
  slot_t   : 0..SLOTS-1;
  queue_t  : 0..SLOTS-1;
  length_t : 0..SLOTS;

  -- ABSENT: the primitive has no record for this tile in the slice
  status_t : enum { ABSENT, COMING, INSIDE, ACCEPTED, EMITTED };

  entry_state_t : record
    valid   : boolean;
    id      : prim_t;
    tile    : tile_t;
    stamp   : stamp_t;
    rank    : entry_t;
    busy    : boolean;
    waiting : boolean;
  end;

  slot_use_t : enum { SLOT_FREE, SLOT_BIN, SLOT_READ };

  slot_state_t : record
    use     : slot_use_t;
    id      : prim_t;
    tile    : tile_t;
    stamp   : stamp_t;
    bin     : bin_t;
    written : boolean;
  end;

  bin_use_t : enum { BIN_FREE, BIN_OPEN, BIN_CLOSED };

  bin_state_t : record
    use      : bin_use_t;
    tile     : tile_t;
    youngest : prim_t;
    count    : 0..BIN_RECORDS;
  end;

  -- slots of one engine's records in a bin, head first
  list_t : record
    length : length_t;
    slots  : array [queue_t] of slot_t;
  end;

  read_t : record
    slot    : slot_t;
    bin     : bin_t;
    full    : boolean;
    closing : boolean;
  end;

  outcome_t : enum { FAIL, WRITE, BYPASS };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- records and watermark
  owner       : array [prim_t] of engine_t;
  status      : array [prim_t] of array [tile_t] of array [stamp_t] of status_t;
  watermark   : id_t;

  -- slice input
  entry       : array [entry_t] of entry_state_t;

  -- tile match, bin write and bypass registers
  tm_valid       : boolean;
  tm_entry       : entry_t;
  sent_back      : boolean;
  sent_entry     : entry_t;
  bw_valid       : boolean;
  bw_entry       : entry_t;
  bw_slot        : slot_t;
  bypass_valid   : boolean;
  bypass_entry   : entry_t;

  -- bin table, engine lists, slot pool and release
  bin         : array [bin_t] of bin_state_t;
  list        : array [bin_t] of array [engine_t] of list_t;
  slot        : array [slot_t] of slot_state_t;
  releasable  : array [bin_t] of boolean;

  -- packer
  reads       : array [queue_t] of read_t;
  read_count  : 0..SLOTS;
  last_out    : array [tile_t] of prim_t;

  -- cycles in which the W record is free to go and still in the slice input
  stall       : 0..STALL_BOUND+1;

-- ----------------------------------------------------------------------------
-- Watermark
-- ----------------------------------------------------------------------------
-- Oldest primitive with a record that has not arrived or is not accepted
function accepted_watermark() : id_t;
begin
  for p : prim_t do
    for t : tile_t do
      for s : stamp_t do
        if status[p][t][s] = COMING | status[p][t][s] = INSIDE then
          return p;
        end;
      end;
    end;
  end;
  return PRIMS;
end;

-- ----------------------------------------------------------------------------
-- Arrival
-- ----------------------------------------------------------------------------
-- An engine's records reach the slice in id order. The tiles of one
-- primitive may come in any order, and the stamps of one tile in stamp order.
function may_arrive(p : prim_t; t : tile_t; s : stamp_t) : boolean;
begin
  if status[p][t][s] != COMING then
    return false;
  end;
  for q : prim_t do
    if q < p & owner[q] = owner[p] then
      for u : tile_t do
        for v : stamp_t do
          if status[q][u][v] = COMING then
            return false;
          end;
        end;
      end;
    end;
  end;
  for v : stamp_t do
    if v < s & status[p][t][v] = COMING then
      return false;
    end;
  end;
  return true;
end;

-- Arrivals below PRIMS * TILES are first stamps, and the rest are the
-- further stamps of STAMP_PRIM in STAMP_TILE.
function arrival_id(a : 0..NO_ARRIVAL) : prim_t;
begin
  if a < PRIMS * TILES then
    return a / TILES;
  end;
  return STAMP_PRIM;
end;

function arrival_tile(a : 0..NO_ARRIVAL) : tile_t;
begin
  if a < PRIMS * TILES then
    return a % TILES;
  end;
  return STAMP_TILE;
end;

function arrival_stamp(a : 0..NO_ARRIVAL) : stamp_t;
begin
  if a < PRIMS * TILES then
    return 0;
  end;
  return a - PRIMS * TILES + 1;
end;

-- ----------------------------------------------------------------------------
-- Slice input
-- ----------------------------------------------------------------------------
-- Entry j is ahead of entry k in their stream (engine and tile). The mask
-- noted at entry is derived from the ids and stamps, and a freed entry
-- leaves it.
function ahead(j : entry_t; k : entry_t) : boolean;
begin
  return j != k & entry[j].valid & entry[k].valid
    & owner[entry[j].id] = owner[entry[k].id] & entry[j].tile = entry[k].tile
    & (entry[j].id < entry[k].id
       | (entry[j].id = entry[k].id & entry[j].stamp < entry[k].stamp));
end;

function blocked(k : entry_t) : boolean;
begin
  for j : entry_t do
    if ahead(j, k) & entry[j].waiting then
      return true;
    end;
  end;
  return false;
end;

function entry_ready(k : entry_t) : boolean;
begin
  return entry[k].valid & !entry[k].busy
    & (!entry[k].waiting | entry[k].id = watermark)
    & (!FIX_B | !blocked(k));
end;

function oldest_ready(k : entry_t) : boolean;
begin
  if !entry_ready(k) then
    return false;
  end;
  for j : entry_t do
    if j != k & entry_ready(j) then
      if entry[j].id < entry[k].id | (entry[j].id = entry[k].id & entry[j].rank < entry[k].rank) then
        return false;
      end;
    end;
  end;
  return true;
end;

function free_normal_entry() : boolean;
begin
  for k : entry_t do
    if k < NORMAL_ENTRIES & !entry[k].valid then
      return true;
    end;
  end;
  return false;
end;

procedure free_entry(k : entry_t);
begin
  undefine entry[k];
  entry[k].valid := false;
end;

-- rank counts the entries of the same id that entered earlier, which gives
-- the entry order of ties in the pick
procedure leave_entry(k : entry_t);
begin
  for j : entry_t do
    if j != k & entry[j].valid & entry[j].id = entry[k].id & entry[j].rank > entry[k].rank then
      entry[j].rank := entry[j].rank - 1;
    end;
  end;
  free_entry(k);
end;

-- ----------------------------------------------------------------------------
-- Bin table helpers
-- ----------------------------------------------------------------------------
procedure free_bin(b : bin_t);
begin
  undefine bin[b];
  bin[b].use := BIN_FREE;
  for e : engine_t do
    undefine list[b][e];
    list[b][e].length := 0;
  end;
end;

procedure free_slot(s : slot_t);
begin
  undefine slot[s];
  slot[s].use := SLOT_FREE;
end;

function slot_queued(s : slot_t) : boolean;
begin
  for q : queue_t do
    if q < read_count & reads[q].slot = s then
      return true;
    end;
  end;
  return false;
end;

function bin_queued(b : bin_t) : boolean;
begin
  for q : queue_t do
    if q < read_count & reads[q].bin = b & reads[q].full then
      return true;
    end;
  end;
  return false;
end;

function tile_queued(t : tile_t) : boolean;
begin
  for q : queue_t do
    if q < read_count & slot[reads[q].slot].tile = t then
      return true;
    end;
  end;
  return false;
end;

-- An open bin is held while the reads of its partial release are queued
function held(b : bin_t) : boolean;
begin
  if bin[b].use != BIN_OPEN then
    return false;
  end;
  for q : queue_t do
    if q < read_count & reads[q].bin = b & !reads[q].full then
      return true;
    end;
  end;
  return false;
end;

function tile_held(t : tile_t) : boolean;
begin
  for b : bin_t do
    if held(b) & bin[b].tile = t then
      return true;
    end;
  end;
  return false;
end;

-- Nothing older holds the W record that entered first. It is not yet
-- written or bypassed, no bin of its tile is held, no read of its tile is
-- queued and the bypass register is empty.
function w_record_free() : boolean;
begin
  if bypass_valid then
    return false;
  end;
  for k : entry_t do
    if entry[k].valid & entry[k].id = watermark & entry[k].rank = 0 then
      return !(bw_valid & k = bw_entry) & !tile_held(entry[k].tile)
        & !tile_queued(entry[k].tile);
    end;
  end;
  return false;
end;

procedure append(b : bin_t; e : engine_t; s : slot_t);
begin
  assert list[b][e].length < SLOTS "engine list overflow";
  list[b][e].slots[list[b][e].length] := s;
  list[b][e].length := list[b][e].length + 1;
end;

procedure pop_head(b : bin_t; e : engine_t);
begin
  list[b][e].length := list[b][e].length - 1;
  for i : queue_t do
    if i < list[b][e].length then
      list[b][e].slots[i] := list[b][e].slots[i + 1];
    else
      undefine list[b][e].slots[i];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Merge
-- ----------------------------------------------------------------------------
-- The oldest of the engine list heads of bin b goes to the packer until a
-- head is not older than below. A closed bin takes no record, so merging it
-- at the pick gives the order of the merge during the reads.
procedure merge_bin(b : bin_t; below : id_t; full : boolean);
var best    : engine_t;
var found   : boolean;
var stopped : boolean;
var taken   : 0..BIN_RECORDS;
var s       : slot_t;
var heads   : 0..ENGINES;
begin
  taken := 0;
  stopped := false;
  for pass : 0..BIN_RECORDS-1 do
    found := false;
    heads := 0;
    for e : engine_t do
      if list[b][e].length > 0 then
        heads := heads + 1;
        if !found | slot[list[b][e].slots[0]].id < slot[list[b][best].slots[0]].id then
          best := e;
          found := true;
        end;
      end;
    end;
    if found & !stopped & slot[list[b][best].slots[0]].id < below then
      cover "merge chooses among two engine lists" heads > 1;
      s := list[b][best].slots[0];
      pop_head(b, best);
      assert read_count < SLOTS "packer queue overflow";
      slot[s].use := SLOT_READ;
      reads[read_count].slot := s;
      reads[read_count].bin := b;
      reads[read_count].full := full;
      reads[read_count].closing := false;
      read_count := read_count + 1;
      taken := taken + 1;
    else
      stopped := true;
    end;
  end;
  bin[b].count := bin[b].count - taken;
  if full then
    assert taken > 0 "release of an empty bin";
    reads[read_count - 1].closing := true;
  end;
end;

-- The picked bin is closed and all its records are queued. Without R14 the
-- bin and its slots are freed here instead of after the last read.
procedure release_bin(b : bin_t);
begin
  merge_bin(b, PRIMS, true);
  bin[b].use := BIN_CLOSED;
  if !FIX_R14 then
    for s : slot_t do
      if slot[s].use = SLOT_READ & slot[s].bin = b then
        slot[s].use := SLOT_FREE;
      end;
    end;
    free_bin(b);
  end;
end;

-- ----------------------------------------------------------------------------
-- Output
-- ----------------------------------------------------------------------------
procedure emit(id : prim_t; tile : tile_t);
begin
  assert last_out[tile] <= id "per-pixel order";
  last_out[tile] := id;
end;

-- ----------------------------------------------------------------------------
-- Initial state
-- ----------------------------------------------------------------------------
-- pattern gives one bit per primitive and tile. owners gives the engine of
-- each primitive after the first, which engine 0 owns by symmetry. With
-- STAMP_STARTS, STAMP_PRIM has STAMPS records in STAMP_TILE and none in the
-- other tiles. Both sets of start states in one run do not finish in time.
ruleset pattern : 0..COVERS-1; owners : 0..OWNERS-1 do
  startstate "reset"
  var rest : 0..COVERS-1;
  begin
    rest := owners;
    for p : prim_t do
      if p = 0 then
        owner[p] := 0;
      else
        owner[p] := rest % ENGINES;
        rest := rest / ENGINES;
      end;
    end;

    rest := pattern;
    for p : prim_t do
      for t : tile_t do
        for s : stamp_t do
          status[p][t][s] := ABSENT;
        end;
        if STAMP_STARTS & p = STAMP_PRIM then
          if t = STAMP_TILE then
            for s : stamp_t do
              status[p][t][s] := COMING;
            end;
          end;
        elsif rest % 2 = 1 then
          status[p][t][0] := COMING;
        end;
        rest := rest / 2;
      end;
    end;
    watermark := 0;

    for k : entry_t do
      free_entry(k);
    end;
    tm_valid := false;
    undefine tm_entry;
    sent_back := false;
    undefine sent_entry;
    bw_valid := false;
    undefine bw_entry;
    undefine bw_slot;
    bypass_valid := false;
    undefine bypass_entry;

    for b : bin_t do
      free_bin(b);
      releasable[b] := false;
    end;
    for s : slot_t do
      free_slot(s);
    end;
    undefine reads;
    read_count := 0;
    for t : tile_t do
      last_out[t] := 0;
    end;
    stall := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------
-- One rule firing is one clock cycle. The inputs are the arriving record,
-- the watermark seen this cycle, the release pick and the quad link. A pick
-- of OUTSIDE_WAKE picks no bin and wakes the waiting records, as the slots
-- and bins freed for records outside the model do. It is offered only while
-- a record of W waits, which keeps the state space within the run time.
ruleset arrival : 0..NO_ARRIVAL; next_watermark : id_t; pick : 0..OUTSIDE_WAKE; ready : boolean do
  rule "cycle"
    next_watermark >= watermark
    & (pick = BINS | (pick < BINS & releasable[pick] & bin[pick].use = BIN_OPEN)
       | (pick = OUTSIDE_WAKE
          & exists j : entry_t do entry[j].valid & entry[j].waiting & entry[j].id = watermark end))
    & (ready | read_count > 0 | bypass_valid)
    & (next_watermark = watermark | next_watermark <= accepted_watermark())
    & (arrival = NO_ARRIVAL
     | (may_arrive(arrival_id(arrival), arrival_tile(arrival), arrival_stamp(arrival))
        & (free_normal_entry()
           | (arrival_id(arrival) = watermark & !entry[NORMAL_ENTRIES].valid))))
  ==>
  var w            : id_t;
  var input_pick   : entry_t;
  var input_found  : boolean;
  var new_slot     : slot_t;
  var slot_free    : boolean;
  var new_bin      : bin_t;
  var bin_free     : boolean;
  var open_before  : array [bin_t] of boolean;
  var tile_before  : array [bin_t] of tile_t;
  var held_before  : array [bin_t] of boolean;
  var held_tile    : boolean;
  var free_to_go   : boolean;
  var next_release : array [bin_t] of boolean;
  var bank_write   : boolean;
  var bypass_clear : boolean;
  var wake         : boolean;
  var emitted      : boolean;
  var x            : entry_state_t;
  var engine       : engine_t;
  var hit          : boolean;
  var hit_bin      : bin_t;
  var behind       : boolean;
  var full         : boolean;
  var result       : outcome_t;
  var k            : entry_t;
  var s            : slot_t;
  var b            : bin_t;
  var placed       : boolean;
  begin
    -- Start-of-cycle view
    w := watermark;
    input_found := false;
    for j : entry_t do
      if oldest_ready(j) then
        input_pick := j;
        input_found := true;
      end;
      cover "record held behind a waiting record"
        FIX_B & entry[j].valid & !entry[j].busy & !entry[j].waiting & blocked(j);
    end;
    slot_free := false;
    for j : slot_t do
      if !slot_free & slot[j].use = SLOT_FREE then
        new_slot := j;
        slot_free := true;
      end;
    end;
    bin_free := false;
    for j : bin_t do
      if !bin_free & bin[j].use = BIN_FREE then
        new_bin := j;
        bin_free := true;
      end;
      open_before[j] := bin[j].use = BIN_OPEN;
      held_before[j] := held(j);
      if open_before[j] then
        tile_before[j] := bin[j].tile;
      else
        undefine tile_before[j];
      end;
    end;
    free_to_go := w_record_free();
    bank_write := bw_valid;
    bypass_clear := bypass_valid;
    if bypass_valid then
      bypass_clear := !tile_queued(entry[bypass_entry].tile);
    end;
    wake := false;
    emitted := false;

    -- Eligibility for the pick of the next cycle
    for j : bin_t do
      next_release[j] := bin[j].use = BIN_OPEN & bin[j].youngest <= w & !held_before[j];
      if tm_valid & bin[j].use = BIN_OPEN & bin[j].tile = entry[tm_entry].tile then
        next_release[j] := false;
      end;
      if bw_valid & slot[bw_slot].bin = j then
        next_release[j] := false;
      end;
    end;

    -- Packer read, one record per cycle
    -- A bank write in this cycle wins the port, so the read waits.
    cover "packer read waits for a bank write" ready & read_count > 0 & bank_write;
    if ready & read_count > 0 & !bank_write then
      s := reads[0].slot;
      b := reads[0].bin;
      assert slot[s].written "slot read before it was written";
      assert status[slot[s].id][slot[s].tile][slot[s].stamp] = ACCEPTED "record duplicated";
      emit(slot[s].id, slot[s].tile);
      status[slot[s].id][slot[s].tile][slot[s].stamp] := EMITTED;
      if FIX_R14 then
        free_slot(s);
        if reads[0].closing then
          free_bin(b);
        end;
      end;
      for q : 0..SLOTS-2 do
        reads[q] := reads[q + 1];
      end;
      undefine reads[SLOTS-1];
      read_count := read_count - 1;
      emitted := true;
      wake := true;
    end;

    -- Bypass out
    cover "bypass waits for a read of its tile" bypass_valid & !bypass_clear;
    if ready & bypass_clear & !emitted then
      k := bypass_entry;
      emit(entry[k].id, entry[k].tile);
      assert status[entry[k].id][entry[k].tile][entry[k].stamp] = INSIDE "bypass of a record not inside";
      status[entry[k].id][entry[k].tile][entry[k].stamp] := EMITTED;
      leave_entry(k);
      bypass_valid := false;
      undefine bypass_entry;
    end;

    -- Bin write and acceptance
    if bw_valid then
      slot[bw_slot].written := true;
      k := bw_entry;
      status[entry[k].id][entry[k].tile][entry[k].stamp] := ACCEPTED;
      leave_entry(k);
      bw_valid := false;
      undefine bw_entry;
      undefine bw_slot;
    end;

    -- Release pick
    if pick < BINS then
      release_bin(pick);
      wake := true;
    end;

    -- Waiting records retry after a read, a release or a wake from outside
    if wake | pick = OUTSIDE_WAKE then
      for j : entry_t do
        if entry[j].valid then
          entry[j].waiting := false;
        end;
      end;
    end;

    -- Tile match
    if tm_valid then
      k := tm_entry;
      x := entry[k];
      engine := owner[x.id];
      hit := false;
      held_tile := false;
      for j : bin_t do
        if open_before[j] & tile_before[j] = x.tile & held_before[j] then
          held_tile := true;
        elsif open_before[j] & tile_before[j] = x.tile & (!FIX_R1 | j != pick) then
          hit := true;
          hit_bin := j;
        end;
      end;
      cover "record meets the pick of its bin" pick < BINS & open_before[pick] & tile_before[pick] = x.tile;

      -- Release 1.0 sends back any record of the failed record's engine and
      -- tile. The fix of design review T13 sends back only a record behind
      -- it in its stream.
      behind := false;
      if sent_back then
        behind := owner[entry[sent_entry].id] = engine & entry[sent_entry].tile = x.tile;
        if FIX_T13 then
          behind := ahead(sent_entry, k);
        end;
      end;

      -- Without STAMP_STARTS no record reaches a held bin or follows a
      -- failed record of W, so these two covers are checked with it only.
      cover "record waits for its held bin" held_tile | !STAMP_STARTS;
      cover "W record sent back behind a failed record"
        (behind & x.id = w) | !STAMP_STARTS;

      result := FAIL;
      if behind then
        cover "record sent back behind a failed record" true;
      elsif held_tile then
        result := FAIL;
      elsif hit then
        full := bin[hit_bin].count = BIN_RECORDS;
        if !full & slot_free then
          result := WRITE;
        elsif x.id = w & !bypass_valid then
          result := BYPASS;
          cover "partial release for a full bin" full;
          cover "partial release for a missing slot" !full;
        end;
      else
        if bin_free & slot_free then
          result := WRITE;
        elsif x.id = w & !bypass_valid then
          result := BYPASS;
          cover "bypass with no bin free" !bin_free;
          cover "bypass for a missing slot with a bin free" bin_free;
        end;
      end;

      switch result
      case WRITE:
        if !hit then
          assert !bin_queued(new_bin) "bin reused while being read";
          hit_bin := new_bin;
          bin[hit_bin].use := BIN_OPEN;
          bin[hit_bin].tile := x.tile;
          bin[hit_bin].youngest := x.id;
          bin[hit_bin].count := 0;
        end;
        assert !slot_queued(new_slot) "slot reused while being read";
        slot[new_slot].use := SLOT_BIN;
        slot[new_slot].id := x.id;
        slot[new_slot].tile := x.tile;
        slot[new_slot].stamp := x.stamp;
        slot[new_slot].bin := hit_bin;
        slot[new_slot].written := false;
        append(hit_bin, engine, new_slot);
        bin[hit_bin].count := bin[hit_bin].count + 1;
        if x.id < bin[hit_bin].youngest then
          cover "record older than its bin's youngest" true;
        else
          bin[hit_bin].youngest := x.id;
        end;
        bw_valid := true;
        bw_entry := k;
        bw_slot := new_slot;

      -- A missing slot counts as a full bin. The bin's records older than W
      -- leave first, and a bin left empty is closed like a picked one.
      case BYPASS:
        if hit then
          merge_bin(hit_bin, x.id, false);
          if bin[hit_bin].count = 0 then
            reads[read_count - 1].full := true;
            reads[read_count - 1].closing := true;
            bin[hit_bin].use := BIN_CLOSED;
          end;
          for j : entry_t do
            if entry[j].valid then
              entry[j].waiting := false;
            end;
          end;
        end;
        bypass_valid := true;
        bypass_entry := k;

      -- A failure in the cycle of a wake still waits. The W record ignores
      -- the waiting flag, so the lost wake costs time only.
      case FAIL:
        cover "record replayed" true;
        entry[k].busy := false;
        entry[k].waiting := true;
      end;

      -- The record picked behind a failed one of its engine and tile is
      -- sent back in the next cycle, whatever the bins and slots then say.
      if FIX_T2 & result = FAIL then
        sent_back := true;
        sent_entry := k;
      else
        sent_back := false;
        undefine sent_entry;
      end;
      tm_valid := false;
      undefine tm_entry;
    else
      sent_back := false;
      undefine sent_entry;
    end;

    -- Slice input pick
    if input_found then
      entry[input_pick].busy := true;
      tm_valid := true;
      tm_entry := input_pick;
    end;

    -- Record arrival
    if arrival < NO_ARRIVAL then
      placed := false;
      for j : entry_t do
        if !placed & !entry[j].valid & (j < NORMAL_ENTRIES | arrival_id(arrival) = w) then
          cover "reserved entry taken" j = NORMAL_ENTRIES;
          entry[j].valid := true;
          entry[j].id := arrival_id(arrival);
          entry[j].tile := arrival_tile(arrival);
          entry[j].stamp := arrival_stamp(arrival);
          entry[j].rank := 0;
          for i : entry_t do
            if i != j & entry[i].valid & entry[i].id = entry[j].id then
              entry[j].rank := entry[j].rank + 1;
            end;
          end;
          entry[j].busy := false;
          entry[j].waiting := false;
          placed := true;
        end;
      end;
      assert placed "no slice-input entry for the arriving record";
      status[arrival_id(arrival)][arrival_tile(arrival)][arrival_stamp(arrival)] := INSIDE;
    end;

    for j : bin_t do
      releasable[j] := next_release[j];
    end;
    watermark := next_watermark;

    -- Progress of the W record
    if free_to_go then
      if stall <= STALL_BOUND then
        stall := stall + 1;
      end;
    else
      stall := 0;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Completion
-- ----------------------------------------------------------------------------
function finished() : boolean;
begin
  return watermark = PRIMS & !tm_valid & !bw_valid & !bypass_valid & read_count = 0
    & (forall p : prim_t do forall t : tile_t do forall s : stamp_t do
         status[p][t][s] = ABSENT | status[p][t][s] = EMITTED
       end end end)
    & (forall b : bin_t do bin[b].use = BIN_FREE end);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
function places(p : prim_t; t : tile_t; v : stamp_t) : 0..NORMAL_ENTRIES + 1 + SLOTS;
var n : 0..NORMAL_ENTRIES + 1 + SLOTS;
begin
  n := 0;
  for k : entry_t do
    if entry[k].valid & entry[k].id = p & entry[k].tile = t & entry[k].stamp = v
       & !(bw_valid & k = bw_entry) then
      n := n + 1;
    end;
  end;
  for s : slot_t do
    if (slot[s].use != SLOT_FREE | slot_queued(s))
       & slot[s].id = p & slot[s].tile = t & slot[s].stamp = v then
      n := n + 1;
    end;
  end;
  return n;
end;

function binned(b : bin_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot[s].use = SLOT_BIN & slot[s].bin = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function listed(b : bin_t) : 0..ENGINES * SLOTS;
var n : 0..ENGINES * SLOTS;
begin
  n := 0;
  for e : engine_t do
    n := n + list[b][e].length;
  end;
  return n;
end;

invariant "no record lost or duplicated"
  forall p : prim_t do forall t : tile_t do forall v : stamp_t do
    (status[p][t][v] = INSIDE | status[p][t][v] = ACCEPTED) -> places(p, t, v) = 1
  end end end;

invariant "binned record in an open bin"
  forall s : slot_t do
    slot[s].use = SLOT_BIN -> bin[slot[s].bin].use = BIN_OPEN
  end;

invariant "bin count"
  forall b : bin_t do
    bin[b].use = BIN_OPEN ->
      (bin[b].count > 0 & bin[b].count = binned(b) & bin[b].count = listed(b))
  end;

invariant "engine list holds its own records"
  forall b : bin_t do forall e : engine_t do forall i : queue_t do
    i < list[b][e].length ->
      (slot[list[b][e].slots[i]].use = SLOT_BIN & slot[list[b][e].slots[i]].bin = b
       & owner[slot[list[b][e].slots[i]].id] = e)
  end end end;

invariant "engine list sorted by id"
  forall b : bin_t do forall e : engine_t do forall i : queue_t do
    i + 1 < list[b][e].length ->
      (slot[list[b][e].slots[i]].id < slot[list[b][e].slots[i + 1]].id
       | (slot[list[b][e].slots[i]].id = slot[list[b][e].slots[i + 1]].id
          & slot[list[b][e].slots[i]].stamp < slot[list[b][e].slots[i + 1]].stamp))
  end end end;

invariant "one open bin per tile"
  forall b : bin_t do forall c : bin_t do
    (b != c & bin[b].use = BIN_OPEN & bin[c].use = BIN_OPEN) -> bin[b].tile != bin[c].tile
  end end;

-- Once nothing older holds it, the W record is written or bypassed within
-- STALL_BOUND cycles.
invariant "W record progress"
  stall <= STALL_BOUND;

liveness "completion"
  finished();

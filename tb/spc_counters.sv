// ============================================================================
// spc_counters.sv : counters and checks read inside the design
// ============================================================================

// The sign-off also runs the bench on netlists, which lack these names, and
// takes no bench that reaches inside the design. This file is therefore left
// out of the bench's file list in design.json and is added to RTL
// simulations only.

module spc_slice_counters
  import spc_pkg::*;
#(
  parameter int SLICE      = 0,
  parameter int BINS       = BINS_PER_SLICE,
  parameter int ENTRIES    = INPUT_ENTRIES + 1,
  parameter int ENTRY_BITS = $clog2(INPUT_ENTRIES + 1),
  parameter int COUNT_BITS = $clog2(BIN_RECORDS_MAX + 1)
) (
  input logic                             clk,
  input logic                             rst_n,
  input logic                             counting,
  input logic                             pick_valid,
  input logic [ENTRY_BITS-1:0]            pick_entry,
  input logic                             fail_valid,
  input logic [ENTRY_BITS-1:0]            fail_entry,
  input logic                             any_hit,
  input logic                             any_blocked,
  input logic [BINS-1:0]                  hit,
  input logic                             hit_full,
  input logic                             bin_candidate_valid,
  input logic                             slot_candidate_valid,
  input logic [BINS-1:0][COUNT_BITS-1:0]  record_count,
  input logic [BINS-1:0]                  bin_open,
  input logic [BINS-1:0]                  bin_full,
  input logic [BINS-1:0]                  bin_held,
  input logic [BINS-1:0][ID_BITS-1:0]     bin_youngest,
  input logic [ID_BITS-1:0]               watermark,
  input logic [ENTRIES-1:0]               entry_valid,
  input logic                             read_active,
  input logic                             read_enable,
  input logic                             bank_write,
  input logic                             rec_valid,
  input logic [ID_BITS-1:0]               rec_id,
  input record_t [ENTRIES-1:0]            entry_record,
  input logic                             quad_sent
);

  typedef enum int {NONE, LATE, FULL, BIN, SLOT} reason_t;

  // --------------------------------------------------------------------------
  // Counts over the window
  // --------------------------------------------------------------------------
  longint cycles;
  longint waits[SLOT + 1];
  longint replays;
  longint occupancy;
  longint full_before_w;
  longint packer_busy;
  longint packer_reads;
  longint packer_write_wait;
  bit     counting_before;

  // --------------------------------------------------------------------------
  // State of each slice-input entry
  // --------------------------------------------------------------------------
  reason_t            reason[ENTRIES];
  bit                 sent_back[ENTRIES];
  logic [ID_BITS-1:0] entry_id[ENTRIES];
  logic [ID_BITS-1:0] arrivals[$];
  logic [ENTRIES-1:0] valid_before;
  bit                 picked_before;
  int                 picked_entry;

  // --------------------------------------------------------------------------
  // Wait of each W record
  // --------------------------------------------------------------------------
  // The wait counts only cycles of the slice's own activity (a quad sent on
  // its link, a packer read or a bin write), because a quad port that is
  // held stops the drains that the W record may wait for.
  localparam int W_RECORD_WAIT_MAX = 4096;

  int w_wait[ENTRIES];
  int w_wait_longest;

  // --------------------------------------------------------------------------
  // Records watched by the replay cases of the hot run
  // --------------------------------------------------------------------------
  bit                 watching;
  string              watch_label;
  int                 watch_first;
  int                 watch_count;
  bit                 watch_stream;
  longint             arrived[int];
  longint             first_sent_back[int];
  longint             last_sent_back[int];
  int                 sends_back[int];
  longint             accepted[int];
  longint             w_reached[int];
  bit                 waits_now[int];
  int                 failed_before;
  bit                 slot_before;
  int                 races_met;
  int                 blocks_met;
  int                 hold_limit;
  longint             hold_end;
  logic [BINS-1:0]    held_before;
  bit                 sent_back_held[int];

  initial begin
    cycles            = 0;
    replays           = 0;
    occupancy         = 0;
    full_before_w     = 0;
    packer_busy       = 0;
    packer_reads      = 0;
    packer_write_wait = 0;
    waits             = '{default: 0};
    counting_before   = 1'b0;
    valid_before      = '0;
    picked_before     = 1'b0;
    picked_entry      = 0;
    foreach (reason[e]) begin
      reason[e]    = NONE;
      sent_back[e] = 1'b0;
      entry_id[e]  = '0;
    end
    watching       = 1'b0;
    failed_before  = -1;
    slot_before    = 1'b0;
    w_wait         = '{default: 0};
    w_wait_longest = 0;
  end

  // Reason found by the tile match for the record it sends back
  function automatic reason_t sent_back_reason();
    logic [COUNT_BITS-1:0] count;
    count = '0;
    for (int b = 0; b < BINS; b++)
      if (hit[b])
        count |= record_count[b];
    if (any_hit && hit_full)
      return (count == COUNT_BITS'(BIN_RECORDS_MAX)) ? FULL : LATE;
    if (!any_hit && (any_blocked || !bin_candidate_valid))
      return BIN;
    return SLOT;
  endfunction

  function automatic int watch_index(logic [ID_BITS-1:0] id);
    int offset;
    offset = int'(ID_BITS'(id - ID_BITS'(watch_first)));
    if (!watching || offset >= watch_count)
      return -1;
    return offset;
  endfunction

  function automatic int watch_id(int index);
    return int'(ID_BITS'(watch_first + index));
  endfunction

  function automatic void start_watch();
    watching      = 1'b1;
    watch_label   = spc_tb.watch_label;
    watch_first   = spc_tb.watch_first;
    watch_count   = spc_tb.watch_count;
    watch_stream  = spc_tb.watch_stream;
    failed_before = -1;
    races_met     = 0;
    blocks_met    = 0;
    hold_limit    = spc_tb.hold_wake_limit;
    hold_end      = -1;
    held_before   = bin_held;
    sent_back_held.delete();
    arrived.delete();
    first_sent_back.delete();
    last_sent_back.delete();
    sends_back.delete();
    accepted.delete();
    w_reached.delete();
    waits_now.delete();
  endfunction

  function automatic void end_watch();
    string line;
    for (int i = 0; i < watch_count; i++) begin
      if (!arrived.exists(i))
        continue;
      if (!sends_back.exists(i) && !w_reached.exists(i) && accepted.exists(i))
        continue;
      line = $sformatf("%s, slice %0d: id %0d arrived in cycle %0d", watch_label, SLICE, watch_id(i), arrived[i]);
      if (sends_back.exists(i))
        line = {line, $sformatf(", sent back %0d times (cycles %0d to %0d)", sends_back[i], first_sent_back[i],
                                last_sent_back[i])};
      if (w_reached.exists(i))
        line = {line, $sformatf(", W reached it in cycle %0d", w_reached[i])};
      if (sent_back_held.exists(i) && hold_end >= 0)
        line = {line, $sformatf(", its bin's hold ended in cycle %0d", hold_end)};
      if (accepted.exists(i))
        line = {line, $sformatf(", accepted in cycle %0d", accepted[i])};
      else
        line = {line, ", never accepted"};
      spc_tb_report::note(line);
    end
    line = $sformatf("%s, slice %0d: %0d of %0d records sent back at least once", watch_label, SLICE,
                     sends_back.num(), arrived.num());
    if (watch_stream)
      line = {line, $sformatf(", a free slot met a record behind a sent-back one %0d times", races_met),
              $sformatf(", a slot freed while a younger record stood behind a waiting one %0d times", blocks_met)};
    spc_tb_report::note(line);
    watching = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Tile-match decisions on the watched records
  // --------------------------------------------------------------------------
  // The tile match decides on a record one cycle after its pick. The record
  // could be written there when a slot is free and its bin has room, or when
  // its tile has no bin and a free bin is available.
  function automatic void watch_decision(longint now);
    int index;
    int oldest_waiting;
    bit writable;

    index = picked_before ? watch_index(entry_id[picked_entry]) : -1;
    if (index >= 0) begin
      writable = slot_candidate_valid && ((any_hit && !hit_full) || (!any_hit && !any_blocked && bin_candidate_valid));
      if (watch_stream && failed_before >= 0 && failed_before < index && writable) begin
        races_met++;
        spc_tb_report::note($sformatf("%s, slice %0d: id %0d meets a free slot in cycle %0d, one cycle after id %0d was sent back, and is %s",
                                      watch_label, SLICE, watch_id(index), now, watch_id(failed_before),
                                      fail_valid ? "sent back" : "accepted"));
      end
      if (fail_valid) begin
        if (any_blocked)
          sent_back_held[index] = 1'b1;
        if (!sends_back.exists(index)) begin
          sends_back[index]      = 0;
          first_sent_back[index] = now;
        end
        sends_back[index]++;
        last_sent_back[index] = now;
        waits_now[index]      = 1'b1;
      end else if (!accepted.exists(index)) begin
        accepted[index] = now;
        if (watch_stream)
          for (int older = 0; older < index; older++)
            if (!accepted.exists(older))
              spc_tb_report::error($sformatf("%s, slice %0d: id %0d accepted in cycle %0d ahead of id %0d of its engine and tile",
                                             watch_label, SLICE, watch_id(index), now, watch_id(older)));
      end
    end
    failed_before = (index >= 0 && fail_valid) ? index : -1;

    // A freed slot reaches the candidates while a younger record of the
    // stream stands behind a waiting one and has not been picked yet.
    if (watch_stream && slot_candidate_valid && !slot_before) begin
      oldest_waiting = -1;
      foreach (waits_now[i])
        if (oldest_waiting < 0 || i < oldest_waiting)
          oldest_waiting = i;
      if (oldest_waiting >= 0)
        for (int younger = oldest_waiting + 1; younger < watch_count; younger++)
          if (arrived.exists(younger) && !accepted.exists(younger) && !sends_back.exists(younger) && younger != index) begin
            blocks_met++;
            spc_tb_report::note($sformatf("%s, slice %0d: a slot frees in cycle %0d while id %0d waits and id %0d, arrived in cycle %0d, stands behind it",
                                          watch_label, SLICE, now, watch_id(oldest_waiting), watch_id(younger),
                                          arrived[younger]));
            break;
          end
    end
    slot_before = slot_candidate_valid;

    // A record sent back on a held bin must be written soon after the hold
    // ends, whatever else the slice does
    if (hold_limit > 0) begin
      if (|(held_before & ~bin_held))
        hold_end = now;
      held_before = bin_held;
      foreach (sent_back_held[i])
        if (hold_end >= 0 && !accepted.exists(i) && now - hold_end == hold_limit)
          spc_tb_report::error($sformatf("%s, slice %0d: id %0d, sent back on a held bin, not written %0d cycles after the hold ended in cycle %0d",
                                         watch_label, SLICE, watch_id(i), hold_limit, hold_end));
    end

    // A waiting record whose id becomes W must be written or bypassed soon
    for (int i = 0; i < watch_count; i++) begin
      if (!arrived.exists(i) || accepted.exists(i))
        continue;
      if (!w_reached.exists(i) && watermark == ID_BITS'(watch_id(i)))
        w_reached[i] = now;
      if (w_reached.exists(i) && now - w_reached[i] == spc_tb.W_RECORD_CYCLES)
        spc_tb_report::error($sformatf("%s, slice %0d: id %0d still not accepted %0d cycles after W reached it",
                                       watch_label, SLICE, watch_id(i), spc_tb.W_RECORD_CYCLES));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sampling at each clock edge
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    int full_bins;
    int index;
    bit active;

    // counts restart with each window
    if (counting && !counting_before) begin
      cycles            = 0;
      replays           = 0;
      occupancy         = 0;
      full_before_w     = 0;
      packer_busy       = 0;
      packer_reads      = 0;
      packer_write_wait = 0;
      waits             = '{default: 0};
    end
    counting_before = counting;

    if (counting) begin
      cycles++;
      for (int kind = LATE; kind <= SLOT; kind++) begin
        for (int e = 0; e < ENTRIES; e++)
          if (reason[e] == reason_t'(kind)) begin
            waits[kind]++;
            break;
          end
      end
      if (pick_valid && sent_back[pick_entry])
        replays++;
      occupancy += $countones(entry_valid);
      full_bins = 0;
      for (int b = 0; b < BINS; b++)
        if (bin_open[b] && bin_full[b] && id_older(watermark, bin_youngest[b]))
          full_bins++;
      full_before_w     += full_bins;
      packer_busy       += read_active;
      packer_reads      += read_enable;
      packer_write_wait += read_active & bank_write;
    end

    if (watching && spc_tb.watch_slice != SLICE)
      end_watch();
    if (!watching && spc_tb.watch_slice == SLICE)
      start_watch();
    if (watching && rst_n)
      watch_decision(spc_tb.cycle);

    // W records
    active = quad_sent || read_enable || bank_write;
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst_n && entry_valid[e] && entry_record[e].prim_id == watermark) begin
        if (active)
          w_wait[e]++;
        if (w_wait[e] > w_wait_longest)
          w_wait_longest = w_wait[e];
        if (active && w_wait[e] == W_RECORD_WAIT_MAX)
          spc_tb_report::error($sformatf("slice %0d: W record of primitive %0d in slice-input entry %0d not written or bypassed in %0d cycles of slice activity",
                                         SLICE, watermark, e, W_RECORD_WAIT_MAX));
      end else begin
        w_wait[e] = 0;
      end
    end

    if (!rst_n) begin
      arrivals.delete();
      foreach (reason[e]) begin
        reason[e]    = NONE;
        sent_back[e] = 1'b0;
      end
      valid_before  = '0;
      picked_before = 1'b0;
      failed_before = -1;
    end else begin
      // A record takes its entry some cycles after it arrives at the port.
      if (rec_valid) begin
        arrivals.push_back(rec_id);
        index = watch_index(rec_id);
        if (index >= 0)
          arrived[index] = spc_tb.cycle;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && !valid_before[e] && arrivals.size() > 0)
          entry_id[e] = arrivals.pop_front();
        if (!entry_valid[e]) begin
          reason[e]    = NONE;
          sent_back[e] = 1'b0;
        end
      end
      if (fail_valid) begin
        reason[fail_entry]    = sent_back_reason();
        sent_back[fail_entry] = 1'b1;
      end
      if (pick_valid) begin
        reason[pick_entry] = NONE;
        index = watch_index(entry_id[pick_entry]);
        if (index >= 0)
          waits_now.delete(index);
      end
      valid_before  = entry_valid;
      picked_before = pick_valid;
      picked_entry  = int'(pick_entry);
    end
  end

  // --------------------------------------------------------------------------
  // Lines for the end of the run
  // --------------------------------------------------------------------------
  function automatic void report(string run);
    string where;
    where = $sformatf("COUNTER %s slice%0d", run, SLICE);
    spc_tb_report::defer($sformatf("%s cycles %0d", where, cycles));
    spc_tb_report::defer($sformatf("%s wait_late %0d", where, waits[LATE]));
    spc_tb_report::defer($sformatf("%s wait_full %0d", where, waits[FULL]));
    spc_tb_report::defer($sformatf("%s wait_bin %0d", where, waits[BIN]));
    spc_tb_report::defer($sformatf("%s wait_slot %0d", where, waits[SLOT]));
    spc_tb_report::defer($sformatf("%s replays %0d", where, replays));
    spc_tb_report::defer($sformatf("%s input_occupancy %0.3f", where, real'(occupancy) / real'(cycles)));
    spc_tb_report::defer($sformatf("%s full_bins_before_w %0.3f", where, real'(full_before_w) / real'(cycles)));
    spc_tb_report::defer($sformatf("%s packer_busy %0d", where, packer_busy));
    spc_tb_report::defer($sformatf("%s packer_reads %0d", where, packer_reads));
    spc_tb_report::defer($sformatf("%s packer_write_wait %0d", where, packer_write_wait));
    spc_tb_report::defer($sformatf("%s packer_reads_per_busy %0.3f", where,
                                   (packer_busy > 0) ? real'(packer_reads) / real'(packer_busy) : 0.0));
  endfunction

endmodule

// ============================================================================
// Counters of the top and of every slice
// ============================================================================

`define SPC_SLICE_COUNTERS(k) \
  spc_slice_counters #(.SLICE(k)) u_slice``k ( \
    .clk                  (spc_tb.clk), \
    .rst_n                (spc_tb.dut.u_slice``k.rst_n), \
    .counting             (spc_tb.window_open), \
    .pick_valid           (spc_tb.dut.u_slice``k.pick_valid), \
    .pick_entry           (spc_tb.dut.u_slice``k.pick_entry), \
    .fail_valid           (spc_tb.dut.u_slice``k.fail_valid), \
    .fail_entry           (spc_tb.dut.u_slice``k.fail_entry), \
    .any_hit              (spc_tb.dut.u_slice``k.u_tile_match.any_hit), \
    .any_blocked          (spc_tb.dut.u_slice``k.u_tile_match.any_blocked), \
    .hit                  (spc_tb.dut.u_slice``k.u_tile_match.hit), \
    .hit_full             (spc_tb.dut.u_slice``k.u_tile_match.hit_full), \
    .bin_candidate_valid  (spc_tb.dut.u_slice``k.u_tile_match.bin_candidate_valid), \
    .slot_candidate_valid (spc_tb.dut.u_slice``k.u_tile_match.slot_candidate_valid), \
    .record_count         (spc_tb.dut.u_slice``k.u_bin_table.record_count), \
    .bin_open             (spc_tb.dut.u_slice``k.bin_open), \
    .bin_full             (spc_tb.dut.u_slice``k.bin_full), \
    .bin_held             (spc_tb.dut.u_slice``k.bin_held), \
    .bin_youngest         (spc_tb.dut.u_slice``k.bin_youngest), \
    .watermark            (spc_tb.dut.u_slice``k.watermark), \
    .entry_valid          (spc_tb.dut.u_slice``k.u_slice_input.entry_valid), \
    .read_active          (spc_tb.dut.u_slice``k.u_packer.read_active), \
    .read_enable          (spc_tb.dut.u_slice``k.read_enable), \
    .bank_write           (spc_tb.dut.u_slice``k.bank_write), \
    .rec_valid            (spc_tb.dut.u_slice``k.rec_valid), \
    .rec_id               (spc_tb.dut.u_slice``k.rec_record[15:0]), \
    .entry_record         (spc_tb.dut.u_slice``k.u_slice_input.entry_record), \
    .quad_sent            (spc_tb.dut.u_slice``k.quad_valid) \
  );

module spc_counters;
  import spc_pkg::*;

  `SPC_SLICE_COUNTERS(0)
  `SPC_SLICE_COUNTERS(1)
  `SPC_SLICE_COUNTERS(2)
  `SPC_SLICE_COUNTERS(3)
  `SPC_SLICE_COUNTERS(4)
  `SPC_SLICE_COUNTERS(5)
  `SPC_SLICE_COUNTERS(6)
  `SPC_SLICE_COUNTERS(7)

  longint window_holds = 0;
  longint tag_stalls[NUM_ENGINES] = '{default: 0};
  bit     was_open = 1'b0;

  always @(posedge spc_tb.clk) begin
    if (spc_tb.window_open && !was_open) begin
      window_holds = 0;
      tag_stalls   = '{default: 0};
    end
    if (spc_tb.window_open) begin
      window_holds += spc_tb.dut.window_hold;
      for (int n = 0; n < NUM_ENGINES; n++)
        if (|(spc_tb.dut.entry_ready[n] & ~spc_tb.dut.entry_empty[n] & spc_tb.dut.entry_in_window[n])
            && !spc_tb.dut.u_dispatch.tags_for_any[n])
          tag_stalls[n]++;
    end
    if (was_open && !spc_tb.window_open && spc_tb.window_name != "")
      report(spc_tb.window_name);
    was_open = spc_tb.window_open;
    note_w_record_wait();
  end

  // Longest wait of a W record in any slice, in cycles that count
  int w_wait_max = -1;

  function automatic void note_w_record_wait();
    int longest;
    longest = u_slice0.w_wait_longest;
    if (u_slice1.w_wait_longest > longest) longest = u_slice1.w_wait_longest;
    if (u_slice2.w_wait_longest > longest) longest = u_slice2.w_wait_longest;
    if (u_slice3.w_wait_longest > longest) longest = u_slice3.w_wait_longest;
    if (u_slice4.w_wait_longest > longest) longest = u_slice4.w_wait_longest;
    if (u_slice5.w_wait_longest > longest) longest = u_slice5.w_wait_longest;
    if (u_slice6.w_wait_longest > longest) longest = u_slice6.w_wait_longest;
    if (u_slice7.w_wait_longest > longest) longest = u_slice7.w_wait_longest;
    if (longest != w_wait_max) begin
      w_wait_max = longest;
      spc_tb_report::summarize("w_record_wait_max", $sformatf("FIGURE w_record_wait_max %0d", longest));
    end
  endfunction

  function automatic void report(string run);
    u_slice0.report(run);
    u_slice1.report(run);
    u_slice2.report(run);
    u_slice3.report(run);
    u_slice4.report(run);
    u_slice5.report(run);
    u_slice6.report(run);
    u_slice7.report(run);
    spc_tb_report::defer($sformatf("COUNTER %s top window_holds %0d", run, window_holds));
    for (int n = 0; n < NUM_ENGINES; n++)
      spc_tb_report::defer($sformatf("COUNTER %s top tag_stalls_e%0d %0d", run, n, tag_stalls[n]));
  endfunction

endmodule

`undef SPC_SLICE_COUNTERS

bind spc_tb spc_counters u_counters ();

// ============================================================================
// Bin flags and release picks, checked inside each bin table
// ============================================================================

// Ids are unwrapped against a running count of W, which moves forward by
// less than 2^15 in a cycle, so the checks hold however far W runs past a
// bin. The ports with defaults stand for the flags of release 1.2. On an
// older release the bind finds no such names, the ports keep their 'z and
// only the checks that need no flag run. This needs a four-state simulator.
// Verilator rejects the implicit connection of a missing name, and its
// two-state 'z would read as no flag set.
module spc_bin_flag_checks
  import spc_pkg::*;
#(
  parameter int BINS     = BINS_PER_SLICE,
  parameter int BIN_BITS = $clog2(BINS_PER_SLICE)
) (
  input logic                           clk,
  input logic                           rst_n,
  input logic [ID_BITS-1:0]             watermark,
  input logic                           commit_valid,
  input logic                           commit_alloc,
  input logic [BINS-1:0]                commit_bin,
  input logic [ID_BITS-1:0]             commit_id,
  input logic [BINS-1:0]                tm_match,
  input logic [BINS-1:0]                pick,
  input logic [BINS-1:0]                release_q,
  input logic [BINS-1:0]                pick_effect,
  input logic                           pick_allowed,
  input logic [BINS-1:0]                allocated,
  input logic [BINS-1:0]                bin_open,
  input logic [BINS-1:0]                held,
  input logic [BINS-1:0]                bw_bin,
  input logic                           hold_valid,
  input logic [BINS-1:0]                hold_bin,
  input logic                           job_push,
  input logic [1:0]                     job_push_type,
  input logic [BIN_BITS-1:0]            job_push_bin,
  input logic                           bypass_partial_pushed,
  input logic [BINS-1:0]                marked = 'z,
  input logic [BINS-1:0]                passed = 'z
);

  localparam logic [1:0] JOB_FULL   = 2'd0;
  localparam logic [1:0] JOB_BYPASS = 2'd2;
  localparam int         MARK_STEP  = 4096;
  localparam int         MARK_GAP   = 4;
  localparam int         NEAR_MARK  = 4;

  longint             now;
  longint             w_now;
  longint             w_back[2];
  logic [ID_BITS-1:0] w_raw;
  longint             youngest[BINS];
  longint             allocated_at[BINS];
  longint             base_step[BINS];
  longint             whole_limit;
  longint             commit_cycle[BINS];
  longint             hold_cycle[BINS];
  bit                 queued_whole[BINS];
  bit                 release_check[BINS];
  int                 still_due[BINS];
  logic [BINS-1:0]    commit_before;
  logic [BINS-1:0]    marked_before;
  bit                 join_noted;
  bit                 flags_noted;

  initial begin
    w_now         = 0;
    w_back        = '{default: 0};
    w_raw         = '0;
    whole_limit   = -1;
    commit_before = '0;
    marked_before = '0;
    now           = 0;
    join_noted    = 1'b0;
    flags_noted   = 1'b0;
    foreach (youngest[b]) begin
      youngest[b]      = 0;
      allocated_at[b]  = -1;
      base_step[b]     = 0;
      commit_cycle[b]  = -100;
      hold_cycle[b]    = -100;
      queued_whole[b]  = 1'b0;
      still_due[b]     = 0;
      release_check[b] = 1'b0;
    end
  end

  function automatic longint unwrap(logic [ID_BITS-1:0] id);
    return w_now + longint'($signed(ID_BITS'(id - w_raw)));
  endfunction

  // Bin table that the checks are bound into
  string table_name;

  initial begin
    table_name = $sformatf("%m");
    for (int i = table_name.len() - 1; i > 0; i--)
      if (table_name[i] == ".") begin
        table_name = table_name.substr(0, i - 1);
        break;
      end
  end

  function automatic string where(int b);
    return $sformatf("%s bin %0d", table_name, b);
  endfunction

  always @(posedge clk) begin
    bit     present;
    longint id;
    int     b;

    now = spc_tb.cycle;
    if (!rst_n) begin
      w_now         = 0;
      w_back        = '{default: 0};
      w_raw         = '0;
      whole_limit   = -1;
      commit_before = '0;
      marked_before = '0;
      foreach (youngest[i]) begin
        allocated_at[i]  = -1;
        queued_whole[i]  = 1'b0;
        still_due[i]     = 0;
        release_check[i] = 1'b0;
      end
    end else begin
      w_back[1] = w_back[0];
      w_back[0] = w_now;
      w_now    += longint'(ID_BITS'(watermark - w_raw));
      w_raw     = watermark;
      present   = marked !== 'z;
      if (!present && !flags_noted) begin
        flags_noted = 1'b1;
        spc_tb_report::note($sformatf("%s: no bin flags, so the mark, pass and release checks do not run",
                                      table_name));
      end

      // Picks: not while the bin writer holds a record bound for the bin
      // (design review Y1), and only once W has reached every record
      for (int i = 0; i < BINS; i++)
        if (pick_effect[i]) begin
          if (commit_before[i] || (commit_valid && commit_bin[i]))
            spc_tb_report::error($sformatf("%s: picked while a record for it is in the bin writer", where(i)));
          if (w_back[1] < youngest[i])
            spc_tb_report::error($sformatf("%s: picked with W at %0d, below its youngest id %0d", where(i),
                                           w_back[1], youngest[i]));
        end

      // Jobs: a bin is read whole at most once per allocation (Y2), and a
      // whole release in place of a partial one needs every record of the
      // bin at or below the W record (Y3)
      if (job_push && job_push_type != JOB_BYPASS) begin
        b = int'(job_push_bin);
        if (!allocated[b])
          spc_tb_report::error($sformatf("%s: job queued for a free bin", where(b)));
        if (queued_whole[b])
          spc_tb_report::error($sformatf("%s: job queued after the bin was queued whole", where(b)));
        if (job_push_type == JOB_FULL) begin
          queued_whole[b] = 1'b1;
          if (bypass_partial_pushed && youngest[b] > whole_limit)
            spc_tb_report::error($sformatf("%s: released whole for W record %0d while it holds %0d", where(b),
                                           whole_limit, youngest[b]));
          else if (bypass_partial_pushed)
            spc_tb_report::note($sformatf("%s: released whole for W record %0d", where(b), whole_limit));
        end
      end
      if (hold_valid)
        whole_limit = w_now;

      if (present)
        for (int i = 0; i < BINS; i++) begin
          if (!allocated[i])
            continue;

          // Flags: never marked in the first cycle after allocation (Y4),
          // marked exactly once W is four steps of 4,096 past the base, and
          // passed only while W has reached the youngest id
          if (now == allocated_at[i] + 1) begin
            if (marked[i])
              spc_tb_report::error($sformatf("%s: marked in its first cycle after allocation", where(i)));
          end else if (marked[i] != ((w_back[0] / MARK_STEP) - base_step[i] >= MARK_GAP)) begin
            spc_tb_report::error($sformatf("%s: mark reads %0b with W at %0d and the bin allocated at W = %0d",
                                           where(i), marked[i], w_back[0], base_step[i] * MARK_STEP));
          end
          if (passed[i] && now > allocated_at[i] + 1 && w_back[0] < youngest[i])
            spc_tb_report::error($sformatf("%s: passed with W at %0d, below its youngest id %0d", where(i),
                                           w_back[0], youngest[i]));

          // A marked bin that W has passed is releasable whatever records of
          // its tile the tile match holds (design review X4), and is due at
          // once (Y8)
          if (release_check[i] && !release_q[i])
            spc_tb_report::error($sformatf("%s: marked and passed, but its release was held off by the tile match",
                                           where(i)));
          release_check[i] = bin_open[i] && marked[i] && tm_match[i] && !held[i] && !pick[i] && !bw_bin[i]
                           && (passed[i] || w_now >= youngest[i]);
          if (bin_open[i] && marked[i] && passed[i] && !held[i] && !pick[i] && !bw_bin[i] && pick_allowed
              && !(|pick))
            still_due[i]++;
          else
            still_due[i] = 0;
          if (still_due[i] == 3)
            spc_tb_report::error($sformatf("%s: marked and passed, but not picked in 3 cycles that allowed a pick",
                                           where(i)));

          // Tile match at a bin near its mark, for the run's log
          if (tm_match[i] && marked[i] && !marked_before[i])
            spc_tb_report::note($sformatf("%s: record %s in the tile match in the cycle of the mark", where(i),
                                          (commit_valid && commit_bin[i]) ? "written" : "refused"));
          if (marked[i] && !marked_before[i] && now - commit_cycle[i] <= NEAR_MARK)
            spc_tb_report::note($sformatf("%s: marked %0d cycles after a record was written", where(i),
                                          now - commit_cycle[i]));
        end

      // Picks that meet a release decided one cycle earlier, for the log
      for (int i = 0; i < BINS; i++)
        if (pick[i] && held[i] && now - hold_cycle[i] == 1)
          spc_tb_report::note($sformatf("%s: pick dropped, a release was decided in the cycle before", where(i)));
      if (hold_valid)
        for (int i = 0; i < BINS; i++)
          if (hold_bin[i])
            hold_cycle[i] = now;

      // Bin state at this edge
      if (commit_valid)
        for (int i = 0; i < BINS; i++)
          if (commit_bin[i]) begin
            id = unwrap(commit_id);
            if (id < w_now)
              spc_tb_report::error($sformatf("%s: record %0d written with W at %0d", where(i), commit_id, w_raw));
            if (commit_alloc) begin
              allocated_at[i] = now;
              base_step[i]    = w_now / MARK_STEP;
              queued_whole[i] = 1'b0;
              youngest[i]     = id;
            end else if (id >= youngest[i]) begin
              if (!join_noted && w_now >= youngest[i] && w_back[0] < youngest[i]) begin
                join_noted = 1'b1;
                spc_tb_report::note($sformatf("%s: record %0d joins in the cycle in which W reaches the youngest id %0d",
                                              where(i), id, youngest[i]));
              end
              youngest[i] = id;
            end
            commit_cycle[i] = now;
          end
      commit_before = commit_valid ? commit_bin : '0;
      marked_before = present ? marked : '0;
    end
  end

endmodule

bind spc_bin_table spc_bin_flag_checks u_flag_checks (.*);

// ============================================================================
// Crossings of the register ring, checked inside each ring node
// ============================================================================

// The held registers of the two crossings (Sevan-SPC specification, section
// 8): cfg_held may change only in a ring cycle in which load_ack rises, and
// status_held only in a core cycle in which snap_ack rises, so that neither
// changes while the other domain may still copy it, whichever domain is
// reset. The ring copies status_held into status_ring only by the handshake
// term, and only while the core's snap_ack is high; a ring reset may clear
// the copy. Each domain's values are sampled at its falling edges and
// compared across one rising edge. The checks run from the end of the
// power-up reset in the core_reset and ring_reset runs, and in any run given
// +ring_node_checks; each kind of miss is reported once a node.
//
// The copy is qualified only if snap_ack stayed high from the ring edge at
// which the first stage of u_sync_snap_ack sampled it, two ring edges before
// the copy, up to the copy. An acknowledge that the core withdrew in between
// and raised again, with a new status_held, still reaches snap_ack_ring, and
// both the value of snap_ack around the copy and the rule on status_held can
// miss it. The check keeps the times of the rising edges of both clocks and
// of each change of snap_ack, and judges a copy once the core's samples
// reach its edge. A change of snap_ack at the sample edge itself counts as
// after the sample, one at the copy edge as after the copy.
module spc_ring_node_checks #(
  parameter int CFG_BITS     = 4,
  parameter int STATUS_WORDS = 3
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          ring_clk,
  input logic                          ring_rst_n,
  input logic [CFG_BITS-1:0]           cfg_held,
  input logic                          load_ack,
  input logic                          snap_req,
  input logic                          snap_ack_ring,
  input logic [STATUS_WORDS-1:0][31:0] status_ring,
  input logic                          snap_ack,
  input logic [STATUS_WORDS-1:0][31:0] status_held
);

  string node_name;
  bit    enabled;
  bit    armed;
  bit    reported[5];

  logic [CFG_BITS-1:0]           cfg_held_q;
  logic                          load_ack_q;
  logic                          snap_req_q;
  logic                          snap_ack_ring_q;
  logic                          ring_rst_n_q;
  logic [STATUS_WORDS-1:0][31:0] status_ring_q;
  logic                          snap_ack_at_ring;
  logic                          snap_ack_q;
  logic [STATUS_WORDS-1:0][31:0] status_held_q;

  // Edge times and the history of snap_ack
  realtime core_edge_time;
  realtime ring_edge_times[3];
  realtime ack_change_times[$];
  logic    ack_change_values[$];
  realtime copy_times[$];
  realtime copy_sample_times[$];

  initial begin
    string test_name;
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    enabled   = (test_name == "core_reset") || (test_name == "ring_reset") || $test$plusargs("ring_node_checks");
    armed     = 1'b0;
    reported  = '{default: 1'b0};
    node_name = $sformatf("%m");
    for (int i = node_name.len() - 1; i > 0; i--)
      if (node_name[i] == ".") begin
        node_name = node_name.substr(0, i - 1);
        break;
      end
    core_edge_time  = -1.0;
    ring_edge_times = '{default: -1.0};
  end

  function automatic void miss(int kind, string message);
    if (!reported[kind]) begin
      reported[kind] = 1'b1;
      spc_tb_report::error($sformatf("%s: %s", node_name, message));
    end
  endfunction

  // One copy against the history of snap_ack
  function automatic void check_copy(realtime sample_time, realtime copy_time);
    logic    sampled;
    realtime fall_time;
    sampled   = 1'bx;
    fall_time = -1.0;
    foreach (ack_change_times[i]) begin
      if (ack_change_times[i] < sample_time)
        sampled = ack_change_values[i];
      else if (ack_change_times[i] < copy_time && ack_change_values[i] !== 1'b1 && fall_time < 0.0)
        fall_time = ack_change_times[i];
    end
    if (sampled !== 1'b1)
      miss(4, $sformatf("status_ring copied status_held at %0.3f ns, but snap_ack was %b when the ring's first synchronizer stage sampled it at %0.3f ns",
                        copy_time, sampled, sample_time));
    else if (fall_time >= 0.0)
      miss(4, $sformatf("status_ring copied status_held at %0.3f ns on a withdrawn acknowledge (snap_ack fell at %0.3f ns, after the ring's first synchronizer stage sampled it high at %0.3f ns)",
                        copy_time, fall_time, sample_time));
  endfunction

  // Times of the rising edges
  always @(posedge clk)
    core_edge_time = $realtime;

  always @(posedge ring_clk)
    ring_edge_times = '{$realtime, ring_edge_times[0], ring_edge_times[1]};

  // Core domain: status_held and snap_ack
  always @(negedge clk) begin
    realtime keep_from;

    if (armed && (status_held !== status_held_q) && !(snap_ack_q === 1'b0 && snap_ack === 1'b1))
      miss(0, $sformatf("status_held changed from %h to %h in a core cycle in which snap_ack went from %b to %b",
                        status_held_q, status_held, snap_ack_q, snap_ack));
    if (snap_ack !== snap_ack_q) begin
      ack_change_times.push_back(core_edge_time);
      ack_change_values.push_back(snap_ack);
    end
    snap_ack_q    = snap_ack;
    status_held_q = status_held;
    if (enabled && rst_n === 1'b1 && ring_rst_n === 1'b1)
      armed = 1'b1;

    // Copies that the samples have reached
    while (copy_times.size() > 0 && core_edge_time >= copy_times[0]) begin
      check_copy(copy_sample_times[0], copy_times[0]);
      void'(copy_times.pop_front());
      void'(copy_sample_times.pop_front());
    end

    // Changes before the earliest sample edge still to come are dropped,
    // all but the last, which gives the value sampled there
    keep_from = (copy_sample_times.size() > 0) ? copy_sample_times[0] : ring_edge_times[2];
    while (ack_change_times.size() > 1 && ack_change_times[1] < keep_from) begin
      void'(ack_change_times.pop_front());
      void'(ack_change_values.pop_front());
    end
  end

  // Ring domain: cfg_held and load_ack, and the copy into status_ring
  always @(negedge ring_clk) begin
    bit copy;
    copy = (snap_req_q === 1'b1) && (snap_ack_ring_q === 1'b1) && (ring_rst_n_q === 1'b1);
    if (armed) begin
      if ((cfg_held !== cfg_held_q) && !(load_ack_q === 1'b0 && load_ack === 1'b1))
        miss(1, $sformatf("cfg_held changed from %h to %h in a ring cycle in which load_ack went from %b to %b",
                          cfg_held_q, cfg_held, load_ack_q, load_ack));
      if ((status_ring !== status_ring_q) && !copy && !(ring_rst_n_q === 1'b0 && status_ring === '0))
        miss(2, $sformatf("status_ring changed from %h to %h outside the snapshot handshake",
                          status_ring_q, status_ring));
      if (copy && snap_ack_at_ring !== 1'b1)
        miss(3, $sformatf("status_ring copied status_held while the core's snap_ack was %b", snap_ack_at_ring));
      if (copy && ring_edge_times[2] >= 0.0) begin
        copy_times.push_back(ring_edge_times[0]);
        copy_sample_times.push_back(ring_edge_times[2]);
      end
    end
    cfg_held_q       = cfg_held;
    load_ack_q       = load_ack;
    snap_req_q       = snap_req;
    snap_ack_ring_q  = snap_ack_ring;
    ring_rst_n_q     = ring_rst_n;
    status_ring_q    = status_ring;
    snap_ack_at_ring = snap_ack;
  end

endmodule

bind spc_ring_node spc_ring_node_checks #(
  .CFG_BITS     (CFG_BITS),
  .STATUS_WORDS (STATUS_WORDS)
) u_crossing_checks (.*);

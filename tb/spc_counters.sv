// ============================================================================
// spc_counters.sv : performance counters read inside the design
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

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
  input logic [BINS-1:0][COUNT_BITS-1:0]  record_count,
  input logic [BINS-1:0]                  bin_open,
  input logic [BINS-1:0]                  bin_full,
  input logic [BINS-1:0][ID_BITS-1:0]     bin_youngest,
  input logic [ID_BITS-1:0]               watermark,
  input logic [ENTRIES-1:0]               entry_valid,
  input logic                             read_active,
  input logic                             read_enable,
  input logic                             bank_write,
  input logic                             rec_valid,
  input logic [ID_BITS-1:0]               rec_id,
  input int                               replay_slice,
  input int                               replay_first,
  input int                               replay_count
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
  // Replay run: tile-match decisions on the records of the stream
  // --------------------------------------------------------------------------
  int                 replay_seen;
  int                 taker;
  longint             taker_a_sent;
  longint             accepted_cycle[int];
  longint             sent_back_cycle[int];
  int                 sends_back[int];

  initial begin
    cycles            = 0;
    replays           = 0;
    occupancy         = 0;
    full_before_w     = 0;
    packer_busy       = 0;
    packer_reads      = 0;
    packer_write_wait = 0;
    waits             = '{default: 0};
    valid_before      = '0;
    picked_before     = 1'b0;
    picked_entry      = 0;
    foreach (reason[e]) begin
      reason[e]    = NONE;
      sent_back[e] = 1'b0;
      entry_id[e]  = '0;
    end
    replay_seen = -1;
    taker       = -1;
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

  function automatic int replay_index(logic [ID_BITS-1:0] id);
    int offset;
    offset = int'(ID_BITS'(id - ID_BITS'(replay_first)));
    if (SLICE != replay_slice || replay_first < 0 || offset >= replay_count)
      return -1;
    return offset;
  endfunction

  // The first record of the stream to be accepted took the freed slot.
  function automatic void note_taker();
    string message;
    if (taker == 0) begin
      spc_tb_report::note($sformatf("replay slice %0d: id %0d, first of the stream, took the freed slot in cycle %0d",
                                    SLICE, replay_first, accepted_cycle[0]));
      return;
    end
    message = $sformatf("replay slice %0d: B (id %0d) accepted by the tile match in cycle %0d,", SLICE,
                        replay_first + taker, accepted_cycle[taker]);
    message = {message, $sformatf(" A (id %0d) sent back in cycle %0d and accepted in cycle %0d after %0d sends back",
                                  replay_first + taker - 1, taker_a_sent, accepted_cycle[taker - 1],
                                  sends_back[taker - 1])};
    spc_tb_report::note(message);
  endfunction

  // --------------------------------------------------------------------------
  // Sampling at each clock edge
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    int full_bins;
    int index;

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

    if (replay_first != replay_seen) begin
      replay_seen = replay_first;
      taker       = -1;
      accepted_cycle.delete();
      sent_back_cycle.delete();
      sends_back.delete();
    end

    // The tile match decides on a record one cycle after its pick.
    if (picked_before && !(fail_valid && fail_entry == ENTRY_BITS'(picked_entry))) begin
      index = replay_index(entry_id[picked_entry]);
      if (index >= 0 && !accepted_cycle.exists(index)) begin
        accepted_cycle[index] = spc_tb_report::cycle;
        if (taker < 0) begin
          taker        = index;
          taker_a_sent = (index > 0 && sent_back_cycle.exists(index - 1)) ? sent_back_cycle[index - 1] : -1;
        end
        if (index == ((taker > 0) ? taker - 1 : 0))
          note_taker();
      end
    end
    if (fail_valid) begin
      index = replay_index(entry_id[fail_entry]);
      if (index >= 0) begin
        sent_back_cycle[index] = spc_tb_report::cycle;
        sends_back[index]      = sends_back.exists(index) ? sends_back[index] + 1 : 1;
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
    end else begin
      // A record takes its entry some cycles after it arrives at the port.
      if (rec_valid)
        arrivals.push_back(rec_id);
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
      if (pick_valid)
        reason[pick_entry] = NONE;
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
    .clk                 (spc_tb.clk), \
    .rst_n               (spc_tb.dut.u_slice``k.rst_n), \
    .counting            (spc_tb.window_open), \
    .pick_valid          (spc_tb.dut.u_slice``k.pick_valid), \
    .pick_entry          (spc_tb.dut.u_slice``k.pick_entry), \
    .fail_valid          (spc_tb.dut.u_slice``k.fail_valid), \
    .fail_entry          (spc_tb.dut.u_slice``k.fail_entry), \
    .any_hit             (spc_tb.dut.u_slice``k.u_tile_match.any_hit), \
    .any_blocked         (spc_tb.dut.u_slice``k.u_tile_match.any_blocked), \
    .hit                 (spc_tb.dut.u_slice``k.u_tile_match.hit), \
    .hit_full            (spc_tb.dut.u_slice``k.u_tile_match.hit_full), \
    .bin_candidate_valid (spc_tb.dut.u_slice``k.u_tile_match.bin_candidate_valid), \
    .record_count        (spc_tb.dut.u_slice``k.u_bin_table.record_count), \
    .bin_open            (spc_tb.dut.u_slice``k.bin_open), \
    .bin_full            (spc_tb.dut.u_slice``k.bin_full), \
    .bin_youngest        (spc_tb.dut.u_slice``k.bin_youngest), \
    .watermark           (spc_tb.dut.u_slice``k.watermark), \
    .entry_valid         (spc_tb.dut.u_slice``k.u_slice_input.entry_valid), \
    .read_active         (spc_tb.dut.u_slice``k.u_packer.read_active), \
    .read_enable         (spc_tb.dut.u_slice``k.read_enable), \
    .bank_write          (spc_tb.dut.u_slice``k.bank_write), \
    .rec_valid           (spc_tb.dut.u_slice``k.rec_valid), \
    .rec_id              (spc_tb.dut.u_slice``k.rec_record[15:0]), \
    .replay_slice        (spc_tb.replay_slice), \
    .replay_first        (spc_tb.replay_first), \
    .replay_count        (spc_tb.REPLAY_RECORDS) \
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
    if (spc_tb.window_open) begin
      window_holds += spc_tb.dut.window_hold;
      for (int n = 0; n < NUM_ENGINES; n++)
        if (|(spc_tb.dut.entry_ready[n] & ~spc_tb.dut.entry_empty[n] & spc_tb.dut.entry_in_window[n])
            && !spc_tb.dut.u_dispatch.tags_for_any[n])
          tag_stalls[n]++;
    end
    if (was_open && !spc_tb.window_open && spc_tb.test_name inside {"workload", "unaligned", "shifted"})
      report(spc_tb.test_name);
    was_open = spc_tb.window_open;
  end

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

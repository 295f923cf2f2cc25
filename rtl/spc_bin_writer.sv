// ============================================================================
// spc_bin_writer.sv : Record slot allocation and bin write stage
// ============================================================================

module spc_bin_writer
  import spc_pkg::*;
#(
  parameter int BINS       = BINS_PER_SLICE,
  parameter int ENTRY_BITS = $clog2(INPUT_ENTRIES + 1),
  parameter int SLOTS_LOW  = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        tm_valid,
  input  logic                        commit_valid,
  input  logic                        commit_link,
  input  logic [BINS-1:0]             commit_bin,
  input  logic [SLOT_BITS-1:0]        commit_slot,
  input  logic [SLOT_BITS-1:0]        commit_prev_slot,
  input  logic [ID_BITS-1:0]          commit_id,
  input  logic [ATTR_BITS-1:0]        commit_attr,
  input  logic [DRAW_BITS-1:0]        commit_draw,
  input  logic [1:0]                  commit_stamp,
  input  logic [COVERAGE_BITS-1:0]    commit_coverage,

  input  logic                        accept_valid,
  input  logic [ENTRY_BITS-1:0]       accept_entry,
  input  logic [1:0]                  accept_engine,
  input  logic [TAG_BITS-1:0]         accept_tag,

  input  logic                        slot_release_valid,
  input  logic [SLOT_BITS-1:0]        slot_release,

  output logic                        slot_candidate_valid,
  output logic [SLOT_BITS-1:0]        slot_candidate,
  output logic                        slots_low,

  output logic [BINS-1:0]             bw_bin,
  output logic                        bank_write,
  output logic [SLOT_BITS-1:0]        bank_address,
  output logic [3:0][63:0]            bank_write_data,
  output logic [1:0]                  desc_write,
  output logic [63:0]                 desc_write_data,

  input  logic [SLOT_BITS-1:0]        next_read_slot,
  output logic [SLOT_BITS-1:0]        next_read_data,

  output logic                        free_valid,
  output logic [ENTRY_BITS-1:0]       free_entry,

  output logic                        seq_accept_valid,
  output logic [1:0]                  seq_accept_engine,
  output logic [TAG_BITS-1:0]         seq_accept_tag
);

  // --------------------------------------------------------------------------
  // Free slot pool
  // --------------------------------------------------------------------------
  logic [RECORD_SLOTS-1:0] slot_free;
  logic [SLOT_BITS:0]      free_count;
  logic [RECORD_SLOTS-1:0] candidate_mask;
  logic                    next_candidate_valid;
  logic [SLOT_BITS-1:0]    next_candidate;
  logic                    bw_write;

  // Skip the current candidate when a record may take it this cycle. The
  // registered candidate is then always a slot that is still free.
  always_comb begin
    candidate_mask = slot_free;
    if (tm_valid && slot_candidate_valid) begin
      candidate_mask[slot_candidate] = 1'b0;
    end
  end

  spc_first_one #(
    .WIDTH (RECORD_SLOTS)
  ) u_slot_search (
    .request (candidate_mask),
    .found   (next_candidate_valid),
    .index   (next_candidate)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free            <= '1;
      free_count           <= (SLOT_BITS + 1)'(RECORD_SLOTS);
      slot_candidate_valid <= 1'b0;
      slot_candidate       <= '0;
      slots_low            <= 1'b0;
    end else begin
      if (commit_valid) begin
        slot_free[commit_slot] <= 1'b0;
      end
      if (slot_release_valid) begin
        slot_free[slot_release] <= 1'b1;
      end
      free_count           <= free_count + (SLOT_BITS + 1)'(slot_release_valid)
                                         - (SLOT_BITS + 1)'(bw_write);
      slot_candidate_valid <= next_candidate_valid;
      slot_candidate       <= next_candidate;
      slots_low            <= free_count < (SLOT_BITS + 1)'(SLOTS_LOW);
    end
  end

  // --------------------------------------------------------------------------
  // Bin write register
  // --------------------------------------------------------------------------
  logic                  bw_valid;
  logic                  bw_link;
  logic [SLOT_BITS-1:0]  bw_slot;
  logic [SLOT_BITS-1:0]  bw_prev_slot;
  logic [ENTRY_BITS-1:0] bw_entry;
  logic [1:0]            bw_engine;
  logic [TAG_BITS-1:0]   bw_tag;
  logic [ID_BITS-1:0]       bw_prim_id;
  logic [ATTR_BITS-1:0]     bw_attr;
  logic [DRAW_BITS-1:0]     bw_draw;
  logic [1:0]               bw_stamp;
  logic [COVERAGE_BITS-1:0] bw_coverage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bw_valid <= 1'b0;
      bw_write <= 1'b0;
      bw_link  <= 1'b0;
      bw_bin   <= '0;
    end else begin
      bw_valid <= accept_valid;
      bw_write <= commit_valid;
      bw_link  <= commit_valid & commit_link;
      bw_bin   <= commit_valid ? commit_bin : '0;
    end
    if (accept_valid) begin
      bw_slot      <= commit_slot;
      bw_prev_slot <= commit_prev_slot;
      bw_entry     <= accept_entry;
      bw_engine    <= accept_engine;
      bw_tag       <= accept_tag;
      bw_prim_id   <= commit_id;
      bw_attr      <= commit_attr;
      bw_draw      <= commit_draw;
      bw_stamp     <= commit_stamp;
      bw_coverage  <= commit_coverage;
    end
  end

  // --------------------------------------------------------------------------
  // Bank and descriptor writes
  // --------------------------------------------------------------------------
  assign bank_write   = bw_write;
  assign bank_address = bw_slot;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      bank_write_data[lane] = {60'd0, quad_coverage(bw_coverage, lane)};
    end
    desc_write[0]   = bw_write & ~bw_slot[SLOT_BITS-1];
    desc_write[1]   = bw_write & bw_slot[SLOT_BITS-1];
    desc_write_data = {30'd0, bw_stamp, bw_draw, bw_attr, bw_prim_id};
  end

  // --------------------------------------------------------------------------
  // Next-record links
  // --------------------------------------------------------------------------
  logic [RECORD_SLOTS-1:0][SLOT_BITS-1:0] next_slot;

  // One gate per slot replaces the load multiplexer of its eight flops
  for (genvar slot = 0; slot < RECORD_SLOTS; slot++) begin : g_link
    logic                 gated_clk;
    logic [SLOT_BITS-1:0] link_q;

    spc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((bw_link & (bw_prev_slot == SLOT_BITS'(slot))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      link_q <= bw_slot;
    end

    assign next_slot[slot] = link_q;
  end

  assign next_read_data = next_slot[next_read_slot];

  // --------------------------------------------------------------------------
  // Entry release and acceptance report
  // --------------------------------------------------------------------------
  assign free_valid = bw_valid;
  assign free_entry = bw_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_accept_valid <= 1'b0;
    end else begin
      seq_accept_valid <= bw_valid;
    end
    if (bw_valid) begin
      seq_accept_engine <= bw_engine;
      seq_accept_tag    <= bw_tag;
    end
  end

endmodule

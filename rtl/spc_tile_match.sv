// ============================================================================
// spc_tile_match.sv : Tile match, bin allocation and bypass decision
// ============================================================================

module spc_tile_match
  import spc_pkg::*;
#(
  parameter int BINS       = BINS_PER_SLICE,
  parameter int BIN_BITS   = $clog2(BINS_PER_SLICE),
  parameter int ENTRY_BITS = $clog2(INPUT_ENTRIES + 1)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 pick_valid,
  input  logic [ENTRY_BITS-1:0]                pick_entry,
  input  record_t                              pick_record,
  input  logic [1:0]                           pick_engine,
  input  logic [TAG_BITS-1:0]                  pick_tag,
  input  logic                                 pick_counted,

  input  logic [ID_BITS-1:0]                   watermark,

  input  logic [BINS-1:0]                      bin_open,
  input  logic [BINS-1:0]                      bin_held,
  input  logic [BINS-1:0]                      bin_full,
  input  logic [BINS-1:0]                      pick_effect,
  input  logic [BINS-1:0][TILE_COORD_BITS-1:0] bin_tile_x,
  input  logic [BINS-1:0][TILE_COORD_BITS-1:0] bin_tile_y,
  input  logic [BINS-1:0][ID_BITS-1:0]         bin_youngest,
  input  logic [BINS-1:0][NUM_ENGINES-1:0]     bin_list_valid,
  input  logic [BINS-1:0][NUM_ENGINES-1:0][SLOT_BITS-1:0] bin_tail,
  input  logic                                 bin_candidate_valid,
  input  logic [BINS-1:0]                      bin_candidate,
  input  logic                                 slot_candidate_valid,
  input  logic [SLOT_BITS-1:0]                 slot_candidate,

  output logic                                 tm_valid,
  output logic [BINS-1:0]                      tm_match,

  output logic                                 commit_valid,
  output logic                                 commit_alloc,
  output logic                                 commit_youngest,
  output logic [1:0]                           commit_engine,
  output logic                                 commit_link,
  output logic [BINS-1:0]                      commit_bin,
  output logic [SLOT_BITS-1:0]                 commit_slot,
  output logic [SLOT_BITS-1:0]                 commit_prev_slot,
  output record_t                              commit_record,
  output logic                                 hold_valid,
  output logic [BINS-1:0]                      hold_bin,

  output logic                                 accept_valid,
  output logic [ENTRY_BITS-1:0]                accept_entry,
  output logic [1:0]                           accept_engine,
  output logic [TAG_BITS-1:0]                  accept_tag,

  output logic                                 fail_valid,
  output logic [ENTRY_BITS-1:0]                fail_entry,
  output logic                                 count_valid,

  output logic                                 overflow_event,
  output logic                                 bypass_event,

  output logic                                 bypass_partial_request,
  output logic                                 bypass_request,
  output logic [BIN_BITS-1:0]                  bypass_bin,
  output record_t                              bypass_record,
  input  logic                                 bypass_partial_pushed,
  input  logic                                 bypass_pushed,
  input  logic                                 bypass_consumed
);

  // --------------------------------------------------------------------------
  // Tile match register
  // --------------------------------------------------------------------------
  logic [ENTRY_BITS-1:0] tm_entry;
  record_t               tm_record;
  logic [1:0]            tm_engine;
  logic [TAG_BITS-1:0]   tm_tag;
  logic                  tm_counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tm_valid <= 1'b0;
    end else begin
      tm_valid <= pick_valid;
    end
    if (pick_valid) begin
      tm_entry   <= pick_entry;
      tm_record  <= pick_record;
      tm_engine  <= pick_engine;
      tm_tag     <= pick_tag;
      tm_counted <= pick_counted;
    end
  end

  // --------------------------------------------------------------------------
  // Send-back of the previous record
  // --------------------------------------------------------------------------
  // A record that follows a sent-back record of its own engine and tile in
  // the next cycle is sent back too. It was picked before the first one
  // started to wait, and writing it could put it ahead of the first one in
  // its engine list.
  logic                       previous_failed;
  logic [1:0]                 previous_engine;
  logic [TILE_COORD_BITS-1:0] previous_tile_x;
  logic [TILE_COORD_BITS-1:0] previous_tile_y;
  logic                       follows_failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_failed <= 1'b0;
    end else begin
      previous_failed <= fail_valid;
    end
    previous_engine <= tm_engine;
    previous_tile_x <= tm_record.tile_x;
    previous_tile_y <= tm_record.tile_y;
  end

  assign follows_failed = previous_failed
                        & (previous_engine == tm_engine)
                        & (previous_tile_x == tm_record.tile_x)
                        & (previous_tile_y == tm_record.tile_y);

  // --------------------------------------------------------------------------
  // Per-bin compare
  // --------------------------------------------------------------------------
  logic [BINS-1:0]                 tile_equal;
  logic [BINS-1:0]                 match;
  logic [BINS-1:0]                 blocked;
  logic [BINS-1:0]                 hit;
  logic [BINS-1:0]                 older;
  logic [BINS-1:0]                 engine_list_valid;
  logic [BINS-1:0][SLOT_BITS-1:0]  engine_tail;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      tile_equal[b]        = (bin_tile_x[b] == tm_record.tile_x) & (bin_tile_y[b] == tm_record.tile_y);
      match[b]             = bin_open[b] & tile_equal[b];
      blocked[b]           = match[b] & bin_held[b];
      hit[b]               = match[b] & ~bin_held[b] & ~pick_effect[b];
      older[b]             = id_older(tm_record.prim_id, bin_youngest[b]);
      engine_list_valid[b] = bin_list_valid[b][tm_engine];
      engine_tail[b]       = bin_tail[b][tm_engine];
    end
  end

  assign tm_match = tm_valid ? match : '0;

  logic                  any_hit;
  logic                  any_blocked;
  logic                  hit_full;
  logic                  hit_older;
  logic                  hit_list_valid;
  logic [SLOT_BITS-1:0]  hit_tail;
  logic [BIN_BITS-1:0]   hit_index;

  always_comb begin
    any_hit        = |hit;
    any_blocked    = |blocked;
    hit_full       = |(hit & bin_full);
    hit_older      = |(hit & older);
    hit_list_valid = |(hit & engine_list_valid);
    hit_tail       = '0;
    hit_index      = '0;
    for (int b = 0; b < BINS; b++) begin
      if (hit[b]) begin
        hit_tail  = hit_tail | engine_tail[b];
        hit_index = hit_index | BIN_BITS'(b);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  logic is_watermark;
  logic can_merge;
  logic can_alloc;
  logic write;
  logic bypass_take;
  logic bypass_valid;

  always_comb begin
    is_watermark = tm_record.prim_id == watermark;
    can_merge    = any_hit & ~hit_full & slot_candidate_valid;
    can_alloc    = ~any_hit & ~any_blocked & bin_candidate_valid & slot_candidate_valid;
    write        = tm_valid & ~follows_failed & (can_merge | can_alloc);
    bypass_take  = tm_valid & ~follows_failed & is_watermark & ~write & ~any_blocked & ~bypass_valid;
  end

  assign commit_valid     = write;
  assign commit_alloc     = ~any_hit;
  assign commit_youngest  = ~any_hit | ~hit_older;
  assign commit_engine    = tm_engine;
  assign commit_link      = any_hit & hit_list_valid;
  assign commit_bin       = any_hit ? hit : bin_candidate;
  assign commit_slot      = slot_candidate;
  assign commit_prev_slot = hit_tail;
  assign commit_record    = tm_record;
  assign hold_valid       = bypass_take & any_hit;
  assign hold_bin         = hit;

  assign accept_valid  = write | bypass_take;
  assign accept_entry  = tm_entry;
  assign accept_engine = tm_engine;
  assign accept_tag    = tm_tag;

  assign fail_valid  = tm_valid & ~write & ~bypass_take;
  assign fail_entry  = tm_entry;
  assign count_valid = tm_valid & ~follows_failed & any_hit & hit_full & ~tm_counted;

  // --------------------------------------------------------------------------
  // Status events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_event <= 1'b0;
      bypass_event   <= 1'b0;
    end else begin
      overflow_event <= count_valid;
      bypass_event   <= bypass_take;
    end
  end

  // --------------------------------------------------------------------------
  // Bypass register
  // --------------------------------------------------------------------------
  // The partial release job is queued before the bypass job, and the record
  // stays here until the packer has sent it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid           <= 1'b0;
      bypass_partial_request <= 1'b0;
      bypass_request         <= 1'b0;
    end else if (bypass_take) begin
      bypass_valid           <= 1'b1;
      bypass_partial_request <= any_hit;
      bypass_request         <= 1'b1;
    end else begin
      if (bypass_partial_pushed) begin
        bypass_partial_request <= 1'b0;
      end
      if (bypass_pushed) begin
        bypass_request <= 1'b0;
      end
      if (bypass_consumed) begin
        bypass_valid <= 1'b0;
      end
    end
    if (bypass_take) begin
      bypass_bin    <= hit_index;
      bypass_record <= tm_record;
    end
  end

endmodule

// ============================================================================
// spc_slice_input.sv : Slice record buffer with oldest-first pick
// ============================================================================

module spc_slice_input
  import spc_pkg::*;
#(
  parameter int ENTRIES    = INPUT_ENTRIES + 1,
  parameter int ENTRY_BITS = $clog2(INPUT_ENTRIES + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   rec_valid,
  input  record_t                rec_record,
  input  logic [1:0]             rec_engine,
  input  logic [TAG_BITS-1:0]    rec_tag,
  input  logic                   rec_reserved,
  output logic                   rec_credit,
  output logic                   rec_credit_reserved,

  input  logic [ID_BITS-1:0]     watermark,
  input  logic                   wake,

  output logic                   pick_valid,
  output logic [ENTRY_BITS-1:0]  pick_entry,
  output record_t                pick_record,
  output logic [1:0]             pick_engine,
  output logic [TAG_BITS-1:0]    pick_tag,
  output logic                   pick_counted,

  input  logic                   fail_valid,
  input  logic [ENTRY_BITS-1:0]  fail_entry,
  input  logic                   count_valid,
  input  logic [ENTRY_BITS-1:0]  count_entry,
  input  logic                   free_valid,
  input  logic [ENTRY_BITS-1:0]  free_entry
);

  localparam int RESERVED = INPUT_ENTRIES;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                in_valid;
  record_t             in_record;
  logic [1:0]          in_engine;
  logic [TAG_BITS-1:0] in_tag;
  logic                in_reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rec_valid;
    end
    if (rec_valid) begin
      in_record   <= rec_record;
      in_engine   <= rec_engine;
      in_tag      <= rec_tag;
      in_reserved <= rec_reserved;
    end
  end

  // --------------------------------------------------------------------------
  // Entry allocation
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] entry_waiting;
  logic [ENTRIES-1:0] entry_counted;
  logic [ENTRIES-1:0] write_select;

  logic                  normal_found;
  logic [ENTRY_BITS-1:0] normal_index;

  spc_first_one #(
    .WIDTH (INPUT_ENTRIES)
  ) u_entry_search (
    .request (~entry_valid[INPUT_ENTRIES-1:0]),
    .found   (normal_found),
    .index   (normal_index)
  );

  always_comb begin
    write_select = '0;
    if (in_valid) begin
      if (in_reserved) begin
        write_select[RESERVED] = 1'b1;
      end else if (normal_found) begin
        write_select[normal_index] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------
  record_t [ENTRIES-1:0]             entry_record;
  logic    [ENTRIES-1:0][1:0]        entry_engine;
  logic    [ENTRIES-1:0][TAG_BITS-1:0] entry_tag;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                gated_clk;
    record_t             record_q;
    logic [1:0]          engine_q;
    logic [TAG_BITS-1:0] tag_q;

    spc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      record_q <= in_record;
      engine_q <= in_engine;
      tag_q    <= in_tag;
    end

    assign entry_record[i] = record_q;
    assign entry_engine[i] = engine_q;
    assign entry_tag[i]    = tag_q;
  end

  // --------------------------------------------------------------------------
  // Age order
  // --------------------------------------------------------------------------
  // One bit per pair (i < j) is set when entry i holds the older id. Ties
  // go to the entry already present, which makes the order total and the
  // pick one-hot.
  logic [ENTRIES-1:0][ENTRIES-1:0] pair_older;
  logic [ENTRIES-1:0]              new_older;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      new_older[j] = id_older(in_record.prim_id, entry_record[j].prim_id);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (write_select[i]) begin
          pair_older[i][j] <= new_older[j];
        end else if (write_select[j]) begin
          pair_older[i][j] <= ~new_older[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i == j) begin
          older[i][j] = 1'b1;
        end else if (i < j) begin
          older[i][j] = pair_older[i][j];
        end else begin
          older[i][j] = ~pair_older[j][i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Blocking behind the same engine and tile
  // --------------------------------------------------------------------------
  // A record entering notes the occupied entries of its own engine and tile,
  // which hold its older records. Each bit is cleared when that entry is
  // freed. An entry freed in the same cycle is left out, since its bit would
  // otherwise stay set for the next record that takes the entry. An entry
  // that blocks the record of W holds a record of W as well, which retries
  // every cycle, so the blocking cannot stall W.
  logic [ENTRIES-1:0]              free_select;
  logic [ENTRIES-1:0]              same_stream;
  logic [ENTRIES-1:0][ENTRIES-1:0] block_mask;
  logic [ENTRIES-1:0]              blocked;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      free_select[j] = free_valid & (free_entry == ENTRY_BITS'(j));
      same_stream[j] = entry_valid[j] & ~free_select[j]
                     & (entry_engine[j] == in_engine)
                     & (entry_record[j].tile_x == in_record.tile_x)
                     & (entry_record[j].tile_y == in_record.tile_y);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_select[i]) begin
        block_mask[i] <= same_stream;
      end else begin
        block_mask[i] <= block_mask[i] & ~free_select;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      blocked[i] = |(block_mask[i] & entry_waiting);
    end
  end

  // --------------------------------------------------------------------------
  // Oldest ready pick
  // --------------------------------------------------------------------------
  // The record of primitive W ignores the waiting flag and retries every
  // cycle until it is written or bypassed.
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] winner;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ready[i] = entry_valid[i] & ~entry_busy[i] & ~blocked[i]
               & (~entry_waiting[i] | (entry_record[i].prim_id == watermark));
    end
    for (int i = 0; i < ENTRIES; i++) begin
      winner[i] = ready[i] & (&(~ready | older[i]));
    end
  end

  always_comb begin
    pick_valid   = |winner;
    pick_entry   = '0;
    pick_record  = '0;
    pick_engine  = '0;
    pick_tag     = '0;
    pick_counted = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (winner[i]) begin
        pick_entry   = pick_entry | ENTRY_BITS'(i);
        pick_record  = pick_record | entry_record[i];
        pick_engine  = pick_engine | entry_engine[i];
        pick_tag     = pick_tag | entry_tag[i];
        pick_counted = pick_counted | entry_counted[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_busy    <= '0;
      entry_waiting <= '0;
      entry_counted <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (wake) begin
          entry_waiting[i] <= 1'b0;
        end
        if (winner[i]) begin
          entry_busy[i] <= 1'b1;
        end
        if (fail_valid && fail_entry == ENTRY_BITS'(i)) begin
          entry_busy[i]    <= 1'b0;
          entry_waiting[i] <= 1'b1;
        end
        if (count_valid && count_entry == ENTRY_BITS'(i)) begin
          entry_counted[i] <= 1'b1;
        end
        if (free_valid && free_entry == ENTRY_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
          entry_busy[i]  <= 1'b0;
        end
        if (write_select[i]) begin
          entry_valid[i]   <= 1'b1;
          entry_busy[i]    <= 1'b0;
          entry_waiting[i] <= 1'b0;
          entry_counted[i] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_credit          <= 1'b0;
      rec_credit_reserved <= 1'b0;
    end else begin
      rec_credit          <= free_valid & (free_entry != ENTRY_BITS'(RESERVED));
      rec_credit_reserved <= free_valid & (free_entry == ENTRY_BITS'(RESERVED));
    end
  end

endmodule

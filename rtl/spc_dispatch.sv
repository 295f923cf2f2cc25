// ============================================================================
// spc_dispatch.sv : oldest-first record dispatch to the slices
// ============================================================================

module spc_dispatch
  import spc_pkg::*;
(
  input  logic                                                                 clk,
  input  logic                                                                 rst_n,

  input  logic [NUM_ENGINES-1:0][ENGINE_FIFO_DEPTH-1:0]                        entry_ready,
  input  logic [NUM_ENGINES-1:0][ENGINE_FIFO_DEPTH-1:0]                        entry_empty,
  input  logic [NUM_ENGINES-1:0][ENGINE_FIFO_DEPTH-1:0]                        entry_in_window,
  input  logic [NUM_ENGINES-1:0][ENGINE_FIFO_DEPTH-1:0]                        entry_is_watermark,
  input  logic [NUM_ENGINES-1:0][ENGINE_FIFO_DEPTH-1:0][NUM_SLICES-1:0]        entry_slice,
  input  logic [NUM_ENGINES-1:0][ENGINE_FIFO_DEPTH-1:0][ID_BITS-1:0]           entry_id,
  input  logic [NUM_ENGINES-1:0][ENGINE_FIFO_DEPTH-1:0][ENGINE_FIFO_DEPTH-1:0] entry_older,

  input  logic [NUM_ENGINES-1:0][ENGINE_FIFO_DEPTH-1:0]                        write_entry,
  input  logic [NUM_ENGINES-1:0][ID_BITS-1:0]                                  write_id,

  input  logic [NUM_SLICES-1:0]                                                slice_credit,
  input  logic [NUM_SLICES-1:0]                                                slice_credit_reserved,
  input  logic [NUM_ENGINES-1:0][TAGS_PER_ENGINE-1:0]                          tag_busy,

  output logic [NUM_ENGINES-1:0][ENGINE_FIFO_DEPTH-1:0]                        grant,

  output logic [NUM_ENGINES-1:0]                                               issue_valid,
  output logic [NUM_ENGINES-1:0]                                               issue_empty,
  output logic [NUM_ENGINES-1:0][NUM_SLICES-1:0]                               issue_slice,
  output logic [NUM_ENGINES-1:0]                                               issue_reserved,
  output logic [NUM_ENGINES-1:0][TAG_BITS-1:0]                                 issue_tag,

  output logic                                                                 window_hold,
  output logic [2:0]                                                           records_granted
);

  localparam int DEPTH   = ENGINE_FIFO_DEPTH;
  localparam int ENTRIES = NUM_ENGINES * DEPTH;

  // --------------------------------------------------------------------------
  // Flat entry view, index engine * DEPTH + entry
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0]                 ready;
  logic [ENTRIES-1:0]                 empty;
  logic [ENTRIES-1:0]                 in_window;
  logic [ENTRIES-1:0]                 is_watermark;
  logic [ENTRIES-1:0][NUM_SLICES-1:0] target;

  assign ready        = entry_ready;
  assign empty        = entry_empty;
  assign in_window    = entry_in_window;
  assign is_watermark = entry_is_watermark;
  assign target       = entry_slice;

  // --------------------------------------------------------------------------
  // Age between engines
  // --------------------------------------------------------------------------
  // For engines a < b, pair_older[i][j] is set when entry i of engine a holds
  // an older id than entry j of engine b. Ids of two engines never match.
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  for (genvar a = 0; a < NUM_ENGINES; a++) begin : g_engine_a
    for (genvar b = 0; b < NUM_ENGINES; b++) begin : g_engine_b
      if (a < b) begin : g_pair
        logic [DEPTH-1:0][DEPTH-1:0] pair_older;
        logic                        new_a_older_new_b;
        logic [DEPTH-1:0]            new_a_older_stored_b;
        logic [DEPTH-1:0]            new_b_older_stored_a;

        assign new_a_older_new_b = id_older(write_id[a], write_id[b]);

        for (genvar entry = 0; entry < DEPTH; entry++) begin : g_compare
          assign new_a_older_stored_b[entry] = id_older(write_id[a], entry_id[b][entry]);
          assign new_b_older_stored_a[entry] = id_older(write_id[b], entry_id[a][entry]);
        end

        always_ff @(posedge clk) begin
          for (int i = 0; i < DEPTH; i++) begin
            for (int j = 0; j < DEPTH; j++) begin
              if (write_entry[a][i] && write_entry[b][j]) begin
                pair_older[i][j] <= new_a_older_new_b;
              end else if (write_entry[a][i]) begin
                pair_older[i][j] <= new_a_older_stored_b[j];
              end else if (write_entry[b][j]) begin
                pair_older[i][j] <= !new_b_older_stored_a[i];
              end
            end
          end
        end

        for (genvar i = 0; i < DEPTH; i++) begin : g_row
          for (genvar j = 0; j < DEPTH; j++) begin : g_column
            assign older[a*DEPTH+i][b*DEPTH+j] = pair_older[i][j];
            assign older[b*DEPTH+j][a*DEPTH+i] = !pair_older[i][j];
          end
        end
      end else if (a == b) begin : g_same
        for (genvar i = 0; i < DEPTH; i++) begin : g_row
          for (genvar j = 0; j < DEPTH; j++) begin : g_column
            assign older[a*DEPTH+i][a*DEPTH+j] = entry_older[a][i][j];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit and tag state
  // --------------------------------------------------------------------------
  logic [NUM_SLICES-1:0][3:0] credit_count;
  logic [NUM_SLICES-1:0]      credit_reserved;
  logic [NUM_SLICES-1:0]      credit_return;
  logic [NUM_SLICES-1:0]      credit_return_reserved;
  logic [NUM_SLICES-1:0]      credit_normal;

  logic [NUM_ENGINES-1:0][TAG_BITS-1:0] tag_candidate;
  logic [NUM_ENGINES-1:0]               tags_for_oldest;
  logic [NUM_ENGINES-1:0]               tags_for_any;

  // --------------------------------------------------------------------------
  // Eligibility
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] request;
  logic [ENTRIES-1:0] use_reserved;

  always_comb begin
    for (int n = 0; n < ENTRIES; n++) begin
      logic tag_ok;
      logic normal_ok;
      logic reserved_ok;
      tag_ok          = tags_for_any[n / DEPTH] || (is_watermark[n] && tags_for_oldest[n / DEPTH]);
      normal_ok       = |(target[n] & credit_normal);
      reserved_ok     = |(target[n] & credit_reserved);
      request[n]      = ready[n] && !empty[n] && in_window[n] && tag_ok
                        && (normal_ok || (is_watermark[n] && reserved_ok));
      use_reserved[n] = !normal_ok;
    end
  end

  // --------------------------------------------------------------------------
  // Oldest request per slice, then oldest win per engine
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0][2:0]         target_code;
  logic [ENTRIES-1:0][ENTRIES-1:0] same_target;
  logic [ENTRIES-1:0]              slice_win;
  logic [ENTRIES-1:0]              candidate;
  logic [ENTRIES-1:0]              granted;

  always_comb begin
    for (int n = 0; n < ENTRIES; n++) begin
      target_code[n] = '0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (target[n][slice]) begin
          target_code[n] = target_code[n] | 3'(slice);
        end
      end
    end
  end

  for (genvar n = 0; n < ENTRIES; n++) begin : g_same_row
    assign same_target[n][n] = 1'b0;
    for (genvar m = n + 1; m < ENTRIES; m++) begin : g_same_column
      assign same_target[n][m] = (target_code[n] == target_code[m]);
      assign same_target[m][n] = same_target[n][m];
    end
  end

  always_comb begin
    for (int n = 0; n < ENTRIES; n++) begin
      logic blocked;
      blocked = 1'b0;
      for (int m = 0; m < ENTRIES; m++) begin
        blocked = blocked || (request[m] && older[m][n] && same_target[m][n]);
      end
      slice_win[n] = request[n] && !blocked;
      candidate[n] = slice_win[n] || (ready[n] && empty[n]);
    end
  end

  always_comb begin
    for (int n = 0; n < ENTRIES; n++) begin
      logic blocked;
      blocked = 1'b0;
      for (int m = (n / DEPTH) * DEPTH; m < (n / DEPTH + 1) * DEPTH; m++) begin
        if (m != n) begin
          blocked = blocked || (candidate[m] && older[m][n]);
        end
      end
      granted[n] = candidate[n] && !blocked;
    end
  end

  assign grant = granted;

  // --------------------------------------------------------------------------
  // Grant summary per engine and per slice
  // --------------------------------------------------------------------------
  logic [NUM_ENGINES-1:0]                 engine_grant;
  logic [NUM_ENGINES-1:0]                 engine_empty;
  logic [NUM_ENGINES-1:0]                 engine_reserved;
  logic [NUM_ENGINES-1:0][NUM_SLICES-1:0] engine_slice;
  logic [NUM_SLICES-1:0]                  take_normal;
  logic [NUM_SLICES-1:0]                  take_reserved;

  always_comb begin
    engine_grant    = '0;
    engine_empty    = '0;
    engine_reserved = '0;
    engine_slice    = '0;
    take_normal     = '0;
    take_reserved   = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      if (granted[n]) begin
        engine_grant[n / DEPTH]    = 1'b1;
        engine_empty[n / DEPTH]    = engine_empty[n / DEPTH] | empty[n];
        engine_reserved[n / DEPTH] = engine_reserved[n / DEPTH] | use_reserved[n];
        engine_slice[n / DEPTH]    = engine_slice[n / DEPTH] | target[n];
        if (use_reserved[n]) begin
          take_reserved = take_reserved | target[n];
        end else begin
          take_normal = take_normal | target[n];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slice input credits
  // --------------------------------------------------------------------------
  // Both counter outcomes and the non-zero flag are prepared ahead of the
  // grant, which then only selects between them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return          <= '0;
      credit_return_reserved <= '0;
      credit_reserved        <= '1;
      credit_normal          <= '1;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        credit_count[slice] <= 4'(INPUT_ENTRIES);
      end
    end else begin
      credit_return          <= slice_credit;
      credit_return_reserved <= slice_credit_reserved;
      credit_reserved        <= (credit_reserved & ~take_reserved) | credit_return_reserved;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        logic [3:0] available;
        logic [3:0] remaining;
        available = credit_count[slice] + 4'(credit_return[slice]);
        remaining = available - 4'd1;
        if (take_normal[slice]) begin
          credit_count[slice]  <= remaining;
          credit_normal[slice] <= (available >= 4'd2);
        end else begin
          credit_count[slice]  <= available;
          credit_normal[slice] <= (available != 4'd0);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tag allocation
  // --------------------------------------------------------------------------
  // A tag is taken in the issue cycle, a cycle after its grant, to keep tag
  // logic off the grant path. The busy flags do not yet show the tag being
  // issued or the tag of this cycle's grant, so both are taken off the free
  // count, and the grant only selects between thresholds prepared ahead.
  // Younger records stop at the last free tag, which primitive W must then
  // be able to take, or the engine stalls.
  logic [NUM_ENGINES-1:0] allocate;
  logic [NUM_ENGINES-1:0] record_grant;

  assign allocate     = issue_valid & ~issue_empty;
  assign record_grant = engine_grant & ~engine_empty;

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      logic [TAGS_PER_ENGINE-1:0] free;
      logic [TAGS_PER_ENGINE-1:0] free_after;
      logic [2:0]                 count;
      free       = ~tag_busy[engine];
      free_after = free & ~(TAGS_PER_ENGINE'(1) << tag_candidate[engine]);
      count      = saturated_count(free);
      if (!rst_n) begin
        tag_candidate[engine]   <= '0;
        tags_for_oldest[engine] <= 1'b0;
        tags_for_any[engine]    <= 1'b0;
      end else if (allocate[engine]) begin
        tag_candidate[engine]   <= lowest_tag(free_after);
        tags_for_oldest[engine] <= record_grant[engine] ? (count >= 3'd3) : (count >= 3'd2);
        tags_for_any[engine]    <= record_grant[engine] ? (count >= 3'd4) : (count >= 3'd3);
      end else begin
        tag_candidate[engine]   <= lowest_tag(free);
        tags_for_oldest[engine] <= record_grant[engine] ? (count >= 3'd2) : (count >= 3'd1);
        tags_for_any[engine]    <= record_grant[engine] ? (count >= 3'd3) : (count >= 3'd2);
      end
    end
  end

  function automatic logic [TAG_BITS-1:0] lowest_tag(input logic [TAGS_PER_ENGINE-1:0] tags);
    logic [TAG_BITS-1:0] index;
    index = '0;
    for (int tag = TAGS_PER_ENGINE - 1; tag >= 0; tag--) begin
      if (tags[tag]) begin
        index = TAG_BITS'(tag);
      end
    end
    return index;
  endfunction

  // Number of set bits, saturated at 4, summed as a tree
  function automatic logic [2:0] saturated_count(input logic [TAGS_PER_ENGINE-1:0] tags);
    logic [TAGS_PER_ENGINE-1:0][2:0] level;
    for (int tag = 0; tag < TAGS_PER_ENGINE; tag++) begin
      level[tag] = {2'b0, tags[tag]};
    end
    for (int width = TAGS_PER_ENGINE / 2; width >= 1; width = width / 2) begin
      for (int node = 0; node < width; node++) begin
        logic [3:0] sum;
        sum         = 4'(level[2*node]) + 4'(level[2*node+1]);
        level[node] = (sum > 4'd4) ? 3'd4 : sum[2:0];
      end
    end
    return level[0];
  endfunction

  // --------------------------------------------------------------------------
  // Issue registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= engine_grant;
    end
    issue_empty    <= engine_empty;
    issue_slice    <= engine_slice;
    issue_reserved <= engine_reserved;
  end

  assign issue_tag = tag_candidate;

  // --------------------------------------------------------------------------
  // Status events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_hold     <= 1'b0;
      records_granted <= '0;
    end else begin
      window_hold     <= |(ready & ~empty & ~in_window);
      records_granted <= 3'(allocate[0]) + 3'(allocate[1]) + 3'(allocate[2]) + 3'(allocate[3]);
    end
  end

endmodule

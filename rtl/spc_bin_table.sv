// ============================================================================
// spc_bin_table.sv : Bin state, release pick and packer job queue
// ============================================================================

module spc_bin_table
  import spc_pkg::*;
#(
  parameter int BINS      = BINS_PER_SLICE,
  parameter int BIN_BITS  = $clog2(BINS_PER_SLICE),
  parameter int BINS_LOW  = 4,
  parameter int JOB_DEPTH = 4
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic [ID_BITS-1:0]                      watermark,
  input  logic [4:0]                              release_idle,
  input  logic                                    slots_low,

  input  logic                                    tm_valid,
  input  logic [BINS-1:0]                         tm_match,
  input  logic [BINS-1:0]                         bw_bin,
  input  logic                                    commit_valid,
  input  logic                                    commit_alloc,
  input  logic                                    commit_youngest,
  input  logic [1:0]                              commit_engine,
  input  logic [BINS-1:0]                         commit_bin,
  input  logic [SLOT_BITS-1:0]                    commit_slot,
  input  logic [ID_BITS-1:0]                      commit_id,
  input  logic [TILE_COORD_BITS-1:0]              commit_tile_x,
  input  logic [TILE_COORD_BITS-1:0]              commit_tile_y,
  input  logic                                    hold_valid,
  input  logic [BINS-1:0]                         hold_bin,

  output logic [BINS-1:0]                         bin_open,
  output logic [BINS-1:0]                         bin_held,
  output logic [BINS-1:0]                         bin_full,
  output logic [BINS-1:0]                         pick_effect,
  output logic [BINS-1:0][TILE_COORD_BITS-1:0]    bin_tile_x,
  output logic [BINS-1:0][TILE_COORD_BITS-1:0]    bin_tile_y,
  output logic [BINS-1:0][ID_BITS-1:0]            bin_youngest,
  output logic [BINS-1:0][NUM_ENGINES-1:0]        bin_list_valid,
  output logic [BINS-1:0][NUM_ENGINES-1:0][SLOT_BITS-1:0] bin_tail,
  output logic                                    bin_candidate_valid,
  output logic [BINS-1:0]                         bin_candidate,

  input  logic                                    bypass_partial_request,
  input  logic                                    bypass_request,
  input  logic [BIN_BITS-1:0]                     bypass_bin,
  output logic                                    bypass_partial_pushed,
  output logic                                    bypass_pushed,

  output logic                                    job_valid,
  output logic [1:0]                              job_type,
  output logic [BIN_BITS-1:0]                     job_bin,
  input  logic                                    job_pop,

  input  logic [BIN_BITS-1:0]                     select_bin,
  output logic [NUM_ENGINES-1:0]                  select_list_valid,
  output logic [NUM_ENGINES-1:0][SLOT_BITS-1:0]   select_head,
  output logic [NUM_ENGINES-1:0][SLOT_BITS-1:0]   select_tail,
  output logic [5:0]                              select_count,
  output logic [TILE_COORD_BITS-1:0]              select_tile_x,
  output logic [TILE_COORD_BITS-1:0]              select_tile_y,

  input  logic                                    done_valid,
  input  logic                                    done_partial,
  input  logic [BIN_BITS-1:0]                     done_bin,
  input  logic [NUM_ENGINES-1:0]                  done_list_valid,
  input  logic [NUM_ENGINES-1:0][SLOT_BITS-1:0]   done_head,
  input  logic [5:0]                              done_count,

  output logic                                    bin_event
);

  localparam logic [1:0] JOB_FULL    = 2'd0;
  localparam logic [1:0] JOB_PARTIAL = 2'd1;
  localparam logic [1:0] JOB_BYPASS  = 2'd2;

  // --------------------------------------------------------------------------
  // Per-bin state
  // --------------------------------------------------------------------------
  logic [BINS-1:0]                                allocated;
  logic [BINS-1:0]                                open;
  logic [BINS-1:0]                                held;
  logic [BINS-1:0][NUM_ENGINES-1:0][SLOT_BITS-1:0] head;
  logic [BINS-1:0][5:0]                           record_count;
  logic [BINS-1:0][4:0]                           idle;
  logic [BINS-1:0]                                done_select;
  logic                                           done_empty;

  assign done_empty = done_count == 6'd0;

  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic                       commit_here;
    logic                       done_here;
    logic [TILE_COORD_BITS-1:0] tile_x_q;
    logic [TILE_COORD_BITS-1:0] tile_y_q;
    logic [ID_BITS-1:0]         youngest_q;
    logic [5:0]                 record_count_q;

    assign commit_here = commit_valid & commit_bin[b];
    assign done_here   = done_valid & done_select[b] & done_partial;

    // Separate gates per field group keep every load free of a hold
    // multiplexer. Only the count and the list heads and flags take more
    // than one source.
    logic count_clk;
    logic tile_clk;
    logic youngest_clk;

    spc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (commit_here | done_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    spc_clock_gate u_tile_gate (
      .clk         (clk),
      .enable      ((commit_here & commit_alloc) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    spc_clock_gate u_youngest_gate (
      .clk         (clk),
      .enable      ((commit_here & commit_youngest) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (youngest_clk)
    );

    always_ff @(posedge tile_clk) begin
      tile_x_q <= commit_tile_x;
      tile_y_q <= commit_tile_y;
    end

    always_ff @(posedge youngest_clk) begin
      youngest_q <= commit_id;
    end

    always_ff @(posedge count_clk) begin
      if (commit_here) begin
        if (commit_alloc) begin
          record_count_q <= 6'd1;
        end else begin
          record_count_q <= record_count_q + 6'd1;
        end
      end else begin
        record_count_q <= done_count;
      end
    end

    // ------------------------------------------------------------------------
    // Engine lists
    // ------------------------------------------------------------------------
    for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_list
      logic                 list_here;
      logic                 list_clk;
      logic                 tail_clk;
      logic                 valid_q;
      logic [SLOT_BITS-1:0] head_q;
      logic [SLOT_BITS-1:0] tail_q;

      assign list_here = commit_here & (commit_engine == 2'(e));

      // An allocation clears the lists of the other engines
      spc_clock_gate u_list_gate (
        .clk         (clk),
        .enable      ((commit_here & (commit_alloc | (commit_engine == 2'(e)))) | done_here | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
      );

      spc_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (list_here | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
      );

      always_ff @(posedge tail_clk) begin
        tail_q <= commit_slot;
      end

      always_ff @(posedge list_clk) begin
        if (commit_here) begin
          if (list_here) begin
            if (commit_alloc || !valid_q) begin
              head_q <= commit_slot;
            end
            valid_q <= 1'b1;
          end else begin
            valid_q <= 1'b0;
          end
        end else begin
          head_q  <= done_head[e];
          valid_q <= done_list_valid[e];
        end
      end

      assign bin_list_valid[b][e] = valid_q;
      assign bin_tail[b][e]       = tail_q;
      assign head[b][e]           = head_q;
    end

    assign bin_tile_x[b]   = tile_x_q;
    assign bin_tile_y[b]   = tile_y_q;
    assign bin_youngest[b] = youngest_q;
    assign record_count[b] = record_count_q;
    assign bin_full[b]     = record_count_q == 6'(BIN_RECORDS_MAX);
  end

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      done_select[b] = done_bin == BIN_BITS'(b);
    end
  end

  // --------------------------------------------------------------------------
  // Bin life cycle
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      open      <= '0;
      held      <= '0;
    end else begin
      for (int b = 0; b < BINS; b++) begin
        if (commit_valid && commit_alloc && commit_bin[b]) begin
          allocated[b] <= 1'b1;
          open[b]      <= 1'b1;
        end
        if (pick_effect[b]) begin
          open[b] <= 1'b0;
        end
        if (hold_valid && hold_bin[b]) begin
          held[b] <= 1'b1;
        end
        if (done_valid && done_select[b]) begin
          held[b] <= 1'b0;
          if (!done_partial || done_empty) begin
            allocated[b] <= 1'b0;
            open[b]      <= 1'b0;
          end
        end
      end
    end
  end

  assign bin_open = allocated & open;
  assign bin_held = held;

  // --------------------------------------------------------------------------
  // Idle counters
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= '0;
    end else begin
      for (int b = 0; b < BINS; b++) begin
        if (commit_valid && commit_bin[b]) begin
          idle[b] <= '0;
        end else if (bin_open[b] && idle[b] != 5'd31) begin
          idle[b] <= idle[b] + 5'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Allocation order
  // --------------------------------------------------------------------------
  // One bit per pair (i < j): bin i was allocated before bin j. The
  // diagonal reads as 1 so that a row masks out its own bin in the pick.
  logic [BINS-1:0][BINS-1:0] pair_before;
  logic [BINS-1:0][BINS-1:0] alloc_order;
  logic [BINS-1:0]           alloc_select;

  assign alloc_select = (commit_valid && commit_alloc) ? commit_bin : '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BINS; i++) begin
      for (int j = i + 1; j < BINS; j++) begin
        if (alloc_select[i]) begin
          pair_before[i][j] <= 1'b0;
        end else if (alloc_select[j]) begin
          pair_before[i][j] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < BINS; i++) begin
      for (int j = 0; j < BINS; j++) begin
        if (i == j) begin
          alloc_order[i][j] = 1'b1;
        end else if (i < j) begin
          alloc_order[i][j] = pair_before[i][j];
        end else begin
          alloc_order[i][j] = ~pair_before[j][i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Free bin candidate
  // --------------------------------------------------------------------------
  logic [BINS-1:0]     candidate_mask;
  logic                next_candidate_valid;
  logic [BIN_BITS-1:0] next_candidate;
  logic [BIN_BITS:0]   free_bins;
  logic                bins_low;

  always_comb begin
    candidate_mask = ~allocated;
    if (tm_valid && bin_candidate_valid) begin
      candidate_mask = candidate_mask & ~bin_candidate;
    end
  end

  spc_first_one #(
    .WIDTH (BINS)
  ) u_bin_search (
    .request (candidate_mask),
    .found   (next_candidate_valid),
    .index   (next_candidate)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_candidate_valid <= 1'b0;
      bin_candidate       <= '0;
      free_bins           <= '0;
      bins_low            <= 1'b0;
    end else begin
      bin_candidate_valid <= next_candidate_valid;
      bin_candidate       <= next_candidate_valid ? (BINS'(1) << next_candidate) : '0;
      free_bins           <= (BIN_BITS + 1)'($countones(~allocated));
      bins_low            <= free_bins < (BIN_BITS + 1)'(BINS_LOW);
    end
  end

  // --------------------------------------------------------------------------
  // Release candidates
  // --------------------------------------------------------------------------
  logic [BINS-1:0] pick;
  logic [BINS-1:0] releasable;
  logic [BINS-1:0] release_due;

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      release_due[b] = bin_full[b] | (idle[b] >= release_idle) | slots_low | bins_low;
      releasable[b]  = bin_open[b] & ~held[b] & ~pick[b] & ~tm_match[b] & ~bw_bin[b]
                     & ~id_older(watermark, bin_youngest[b]) & release_due[b];
    end
  end

  logic [BINS-1:0] release_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= releasable;
    end
  end

  // --------------------------------------------------------------------------
  // Oldest releasable pick
  // --------------------------------------------------------------------------
  logic [JOB_DEPTH-1:0][1:0]          job_type_q;
  logic [JOB_DEPTH-1:0][BIN_BITS-1:0] job_bin_q;
  logic [$clog2(JOB_DEPTH)-1:0]       job_write_pointer;
  logic [$clog2(JOB_DEPTH)-1:0]       job_read_pointer;
  logic [$clog2(JOB_DEPTH):0]         job_count;

  logic [BINS-1:0] pick_candidate;
  logic [BINS-1:0] pick_winner;
  logic            pick_allowed;

  // A pending bypass stops new picks. No bin of its tile that was allocated
  // after it can then be queued ahead of it.
  always_comb begin
    pick_candidate = release_q & ~pick & ~held;
    for (int i = 0; i < BINS; i++) begin
      pick_winner[i] = pick_candidate[i] & ~(|(pick_candidate & ~alloc_order[i]));
    end
    pick_allowed = ~bypass_partial_request & ~bypass_request
                 & ((job_count + ($clog2(JOB_DEPTH) + 1)'(|pick))
                    <= ($clog2(JOB_DEPTH) + 1)'(JOB_DEPTH - 2));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
    end else begin
      pick <= pick_allowed ? pick_winner : '0;
    end
  end

  // A bin that took a record in the pick cycle stays open, and the pick is
  // dropped. It is picked again later.
  assign pick_effect = pick & ~bw_bin & ~held;

  logic [BIN_BITS-1:0] pick_index;

  always_comb begin
    pick_index = '0;
    for (int b = 0; b < BINS; b++) begin
      if (pick[b]) begin
        pick_index = pick_index | BIN_BITS'(b);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packer job queue
  // --------------------------------------------------------------------------
  logic                job_push;
  logic [1:0]          job_push_type;
  logic [BIN_BITS-1:0] job_push_bin;
  logic                queue_room;

  always_comb begin
    queue_room            = job_count < ($clog2(JOB_DEPTH) + 1)'(JOB_DEPTH);
    job_push              = 1'b0;
    job_push_type         = JOB_FULL;
    job_push_bin          = pick_index;
    bypass_partial_pushed = 1'b0;
    bypass_pushed         = 1'b0;
    if (|pick_effect) begin
      job_push = 1'b1;
    end else if (!(|pick) && queue_room) begin
      if (bypass_partial_request) begin
        job_push              = 1'b1;
        job_push_type         = JOB_PARTIAL;
        job_push_bin          = bypass_bin;
        bypass_partial_pushed = 1'b1;
      end else if (bypass_request) begin
        job_push      = 1'b1;
        job_push_type = JOB_BYPASS;
        bypass_pushed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write_pointer <= '0;
      job_read_pointer  <= '0;
      job_count         <= '0;
    end else begin
      if (job_push) begin
        job_write_pointer <= job_write_pointer + 1'b1;
      end
      if (job_pop) begin
        job_read_pointer <= job_read_pointer + 1'b1;
      end
      job_count <= job_count + ($clog2(JOB_DEPTH) + 1)'(job_push)
                             - ($clog2(JOB_DEPTH) + 1)'(job_pop);
    end
    if (job_push) begin
      job_type_q[job_write_pointer] <= job_push_type;
      job_bin_q[job_write_pointer]  <= job_push_bin;
    end
  end

  assign job_valid = job_count != '0;
  assign job_type  = job_type_q[job_read_pointer];
  assign job_bin   = job_bin_q[job_read_pointer];

  // --------------------------------------------------------------------------
  // Packer view of one bin
  // --------------------------------------------------------------------------
  // A one-hot select keeps an index past the last bin from reading x
  logic [BINS-1:0] view_select;

  always_comb begin
    select_list_valid = '0;
    select_head       = '0;
    select_tail       = '0;
    select_count      = '0;
    select_tile_x     = '0;
    select_tile_y     = '0;
    for (int b = 0; b < BINS; b++) begin
      view_select[b] = select_bin == BIN_BITS'(b);
      if (view_select[b]) begin
        select_list_valid = select_list_valid | bin_list_valid[b];
        select_head       = select_head | head[b];
        select_tail       = select_tail | bin_tail[b];
        select_count      = select_count | record_count[b];
        select_tile_x     = select_tile_x | bin_tile_x[b];
        select_tile_y     = select_tile_y | bin_tile_y[b];
      end
    end
  end

  assign bin_event = (|pick_effect) | done_valid;

endmodule

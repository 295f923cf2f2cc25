// ============================================================================
// spc_packer.sv : Engine-list read-ahead, id-order merge and quad packing
// ============================================================================

module spc_packer
  import spc_pkg::*;
#(
  parameter int BIN_BITS    = $clog2(BINS_PER_SLICE),
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  job_valid,
  input  logic [1:0]                            job_type,
  input  logic [BIN_BITS-1:0]                   job_bin,
  output logic                                  job_pop,

  output logic [BIN_BITS-1:0]                   select_bin,
  input  logic [NUM_ENGINES-1:0]                select_list_valid,
  input  logic [NUM_ENGINES-1:0][SLOT_BITS-1:0] select_head,
  input  logic [NUM_ENGINES-1:0][SLOT_BITS-1:0] select_tail,
  input  logic [5:0]                            select_count,
  input  logic [TILE_COORD_BITS-1:0]            select_tile_x,
  input  logic [TILE_COORD_BITS-1:0]            select_tile_y,

  output logic [SLOT_BITS-1:0]                  next_read_slot,
  input  logic [SLOT_BITS-1:0]                  next_read_data,

  input  logic                                  bank_write,
  output logic                                  read_enable,
  output logic [SLOT_BITS-1:0]                  read_slot,
  input  logic [3:0][3:0]                       bank_coverage,
  input  logic [1:0][33:0]                      desc_word,

  input  record_t                               bypass_record,
  output logic                                  bypass_consumed,

  output logic                                  slot_release_valid,
  output logic [SLOT_BITS-1:0]                  slot_release,

  output logic                                  done_valid,
  output logic                                  done_partial,
  output logic [BIN_BITS-1:0]                   done_bin,
  output logic [NUM_ENGINES-1:0]                done_list_valid,
  output logic [NUM_ENGINES-1:0][SLOT_BITS-1:0] done_head,
  output logic [5:0]                            done_count,

  output logic [3:0]                            quad_request,
  output logic [3:0]                            quad_urgent,
  output quad_t [3:0]                           quad,
  input  logic [3:0]                            quad_grant
);

  localparam logic [1:0] JOB_PARTIAL = 2'd1;
  localparam logic [1:0] JOB_BYPASS  = 2'd2;

  localparam int LISTS        = NUM_ENGINES;
  localparam int INDEX_BITS   = $clog2(QUEUE_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  typedef struct packed {
    logic [ID_BITS-1:0]   prim_id;
    logic [ATTR_BITS-1:0] attr_handle;
    logic [DRAW_BITS-1:0] draw_state;
    logic [1:0]           stamp;
    logic [3:0][3:0]      coverage;
  } fragment_t;

  // ==========================================================================
  // Jobs in flight
  // ==========================================================================
  // At most two jobs are in flight, the one being merged and the one read
  // behind it. A job's index also tags its queue entries.
  logic [1:0]                          context_type[2];
  logic [BIN_BITS-1:0]                 context_bin[2];
  logic [TILE_COORD_BITS-1:0]          context_tile_x[2];
  logic [TILE_COORD_BITS-1:0]          context_tile_y[2];
  logic [1:0]                          context_count;
  logic                                context_write;
  logic                                read_tag;
  logic                                merge_tag;
  logic                                partial_open;
  logic [5:0]                          partial_total;

  logic                                read_active;
  logic                                read_last;
  logic                                finish;

  // A job starts in the cycle of the last read of the job ahead. A partial
  // release must end before any later job reads, because the records it
  // leaves behind are dropped from the queues.
  assign select_bin = job_bin;
  assign job_pop    = job_valid & read_last & (context_count != 2'd2) & ~partial_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_count <= '0;
      context_write <= 1'b0;
      merge_tag     <= 1'b0;
      partial_open  <= 1'b0;
    end else begin
      context_count <= context_count + 2'(job_pop) - 2'(finish);
      if (job_pop) begin
        context_write <= ~context_write;
      end
      if (finish) begin
        merge_tag <= ~merge_tag;
      end
      if (job_pop && job_type == JOB_PARTIAL) begin
        partial_open <= 1'b1;
      end else if (finish && context_type[merge_tag] == JOB_PARTIAL) begin
        partial_open <= 1'b0;
      end
    end
    if (job_pop) begin
      context_type[context_write]   <= job_type;
      context_bin[context_write]    <= job_bin;
      context_tile_x[context_write] <= job_type == JOB_BYPASS ? bypass_record.tile_x : select_tile_x;
      context_tile_y[context_write] <= job_type == JOB_BYPASS ? bypass_record.tile_y : select_tile_y;
      read_tag                      <= context_write;
    end
    if (job_pop && job_type == JOB_PARTIAL) begin
      partial_total <= select_count;
    end
  end

  // ==========================================================================
  // Reader
  // ==========================================================================
  // Each list keeps the slot of its next read (current) and the last slot
  // known from the links (frontier). Up to two slots are known ahead, and
  // one link lookup a cycle extends the frontier. The lookup address comes
  // from a register, so neither the choice of list nor the 256-way link
  // lookup follows the other in one cycle.
  logic [LISTS-1:0]                 list_pending;
  logic [LISTS-1:0][1:0]            list_known;
  logic [LISTS-1:0][SLOT_BITS-1:0]  list_current;
  logic [LISTS-1:0][SLOT_BITS-1:0]  list_frontier;
  logic [LISTS-1:0][SLOT_BITS-1:0]  list_tail;
  logic                             lookup_valid;
  logic [LISTS-1:0]                 lookup_list;
  logic [SLOT_BITS-1:0]             lookup_slot;

  logic [LISTS-1:0][QUEUE_DEPTH-1:0] fill_level;
  logic                              cut_reached;
  logic                              queue_clear;

  logic [LISTS-1:0]                 current_is_tail;
  logic [LISTS-1:0]                 frontier_is_tail;
  logic [LISTS-1:0]                 readable;
  logic [LISTS-1:0]                 choice;
  logic [LISTS-1:0]                 issue;
  logic                             issue_valid;
  logic [1:0]                       issue_list;
  logic [LISTS-1:0]                 push;
  logic [LISTS-1:0][1:0]            known_after;
  logic [LISTS-1:0]                 pending_after;
  logic [LISTS-1:0]                 continues;
  logic [LISTS-1:0]                 lookup_room;
  logic [LISTS-1:0]                 lookup_target;
  logic [LISTS-1:0][SLOT_BITS-1:0]  frontier_after;
  logic [LISTS-1:0]                 first_list;

  assign read_active    = |list_pending & ~cut_reached;
  assign next_read_slot = lookup_slot;

  // --------------------------------------------------------------------------
  // Choice of list
  // --------------------------------------------------------------------------
  // Fewest queue entries first, the lowest engine among equals. The fill
  // levels are thermometer codes, so a compare is one AND-OR.
  always_comb begin
    for (int e = 0; e < LISTS; e++) begin
      current_is_tail[e]  = list_current[e] == list_tail[e];
      frontier_is_tail[e] = list_frontier[e] == list_tail[e];
      readable[e]         = list_pending[e] & ~cut_reached & (list_known[e] != 2'd0)
                          & ~fill_level[e][QUEUE_DEPTH-1];
    end
    for (int e = 0; e < LISTS; e++) begin
      choice[e] = readable[e];
      for (int f = 0; f < LISTS; f++) begin
        if (f < e) begin
          choice[e] = choice[e] & (~readable[f] | (|(fill_level[f] & ~fill_level[e])));
        end else if (f > e) begin
          choice[e] = choice[e] & (~readable[f] | ~(|(fill_level[e] & ~fill_level[f])));
        end
      end
    end
    issue       = bank_write ? '0 : choice;
    issue_valid = |issue;
    issue_list  = '0;
    read_slot   = '0;
    for (int e = 0; e < LISTS; e++) begin
      if (choice[e]) begin
        issue_list = issue_list | 2'(e);
        read_slot  = read_slot | list_current[e];
      end
    end
  end

  assign read_enable = issue_valid;

  // --------------------------------------------------------------------------
  // Link lookup
  // --------------------------------------------------------------------------
  // The list just read goes first, so that the link of a slot is read
  // before the slot can be sent, freed and linked again in another bin.
  // That list always has room for the slot a lookup returns, and the room
  // of the others does not depend on the choice. A frontier that turns out
  // to be the tail costs one idle lookup.
  always_comb begin
    for (int e = 0; e < LISTS; e++) begin
      push[e]           = lookup_valid & lookup_list[e] & list_pending[e] & ~frontier_is_tail[e];
      known_after[e]    = list_known[e] + 2'(push[e]) - 2'(issue[e]);
      pending_after[e]  = list_pending[e] & ~(issue[e] & current_is_tail[e]);
      continues[e]      = list_pending[e] & ~cut_reached & ~frontier_is_tail[e];
      lookup_room[e]    = continues[e] & ((list_known[e] == 2'd0) | ((list_known[e] == 2'd1) & ~push[e]));
      frontier_after[e] = push[e] ? next_read_data : list_frontier[e];
    end
    read_last     = ~(|pending_after);
    lookup_target = '0;
    if (|(issue & continues)) begin
      lookup_target = issue;
    end else begin
      for (int e = LISTS - 1; e >= 0; e--) begin
        if (lookup_room[e]) begin
          lookup_target = LISTS'(1) << e;
        end
      end
    end
  end

  // A new job looks up its lowest list first, which the reader takes first
  // when the queues are even
  always_comb begin
    first_list = '0;
    for (int e = LISTS - 1; e >= 0; e--) begin
      if (select_list_valid[e]) begin
        first_list = LISTS'(1) << e;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (job_pop) begin
      lookup_valid <= (job_type != JOB_BYPASS) & (|select_list_valid);
    end else begin
      lookup_valid <= |lookup_target;
    end
    lookup_slot <= '0;
    if (job_pop) begin
      lookup_list <= first_list;
      for (int e = 0; e < LISTS; e++) begin
        if (first_list[e]) begin
          lookup_slot <= select_head[e];
        end
      end
    end else begin
      lookup_list <= lookup_target;
      for (int e = 0; e < LISTS; e++) begin
        if (lookup_target[e]) begin
          lookup_slot <= frontier_after[e];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // List state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_pending <= '0;
    end else if (job_pop) begin
      list_pending <= job_type == JOB_BYPASS ? '0 : select_list_valid;
    end else if (queue_clear) begin
      list_pending <= '0;
    end else begin
      list_pending <= pending_after;
    end
  end

  for (genvar e = 0; e < LISTS; e++) begin : g_reader
    always_ff @(posedge clk) begin
      if (job_pop) begin
        list_known[e]    <= 2'd1;
        list_current[e]  <= select_head[e];
        list_frontier[e] <= select_head[e];
        list_tail[e]     <= select_tail[e];
      end else begin
        list_known[e]    <= known_after[e];
        list_frontier[e] <= frontier_after[e];
        if (issue[e] && list_known[e] == 2'd2) begin
          list_current[e] <= list_frontier[e];
        end else if (push[e] && (list_known[e] == 2'd0 || issue[e])) begin
          list_current[e] <= next_read_data;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank read pipeline
  // --------------------------------------------------------------------------
  logic                 stage1_valid;
  logic [1:0]           stage1_list;
  logic                 stage1_bank;
  logic                 stage2_valid;
  logic [1:0]           stage2_list;
  logic                 stage2_bank;
  logic [ID_BITS-1:0]   cut_id;
  fragment_t            stage2_fragment;
  logic [33:0]          stage2_desc;
  logic                 stage2_before_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
    end
    if (issue_valid) begin
      stage1_list <= issue_list;
      stage1_bank <= read_slot[SLOT_BITS-1];
    end
    if (stage1_valid) begin
      stage2_list <= stage1_list;
      stage2_bank <= stage1_bank;
    end
  end

  // The bypass record holds the cut id for as long as a partial job runs
  assign cut_id = bypass_record.prim_id;

  always_comb begin
    stage2_desc                 = desc_word[stage2_bank];
    stage2_fragment.prim_id     = stage2_desc[15:0];
    stage2_fragment.attr_handle = stage2_desc[23:16];
    stage2_fragment.draw_state  = stage2_desc[31:24];
    stage2_fragment.stamp       = stage2_desc[33:32];
    stage2_fragment.coverage    = bank_coverage;
    stage2_before_cut           = id_older(stage2_fragment.prim_id, cut_id);
  end

  // ==========================================================================
  // Queues
  // ==========================================================================
  // An entry is reserved when its read is issued and filled two cycles
  // later. Fills of a list arrive in issue order, so each list has its own
  // reserve, fill and head pointers. The id of each head is kept in a
  // register of its own for the merge compare.
  logic [LISTS-1:0]                    head_present;
  logic [LISTS-1:0]                    head_filled;
  logic [LISTS-1:0]                    head_tag;
  logic [LISTS-1:0]                    head_before_cut;
  logic [LISTS-1:0][SLOT_BITS-1:0]     head_slot;
  fragment_t [LISTS-1:0]               head_fragment;
  logic [LISTS-1:0][ID_BITS-1:0]       head_id;
  logic [LISTS-1:0]                    merge_pop;

  for (genvar e = 0; e < LISTS; e++) begin : g_queue
    logic [POINTER_BITS-1:0] reserve_pointer;
    logic [POINTER_BITS-1:0] fill_pointer;
    logic [POINTER_BITS-1:0] head_pointer;
    logic [POINTER_BITS-1:0] next_head_pointer;
    logic                    fill;
    logic [ID_BITS-1:0]      head_id_q;

    logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0] entry_slot;
    logic [QUEUE_DEPTH-1:0]                entry_tag;
    fragment_t [QUEUE_DEPTH-1:0]           entry_fragment;
    logic [QUEUE_DEPTH-1:0]                entry_before_cut;

    assign fill              = stage2_valid & (stage2_list == 2'(e));
    assign next_head_pointer = head_pointer + POINTER_BITS'(merge_pop[e]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserve_pointer <= '0;
        fill_pointer    <= '0;
        head_pointer    <= '0;
        fill_level[e]   <= '0;
      end else if (queue_clear) begin
        fill_pointer  <= reserve_pointer;
        head_pointer  <= reserve_pointer;
        fill_level[e] <= '0;
      end else begin
        reserve_pointer <= reserve_pointer + POINTER_BITS'(issue[e]);
        fill_pointer    <= fill_pointer + POINTER_BITS'(fill);
        head_pointer    <= next_head_pointer;
        if (issue[e] && !merge_pop[e]) begin
          fill_level[e] <= {fill_level[e][QUEUE_DEPTH-2:0], 1'b1};
        end else if (merge_pop[e] && !issue[e]) begin
          fill_level[e] <= {1'b0, fill_level[e][QUEUE_DEPTH-1:1]};
        end
      end
    end

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
      logic                 reserve_clk;
      logic                 fill_clk;
      logic [SLOT_BITS-1:0] slot_q;
      logic                 tag_q;
      fragment_t            fragment_q;
      logic                 before_cut_q;

      spc_clock_gate u_reserve_gate (
        .clk         (clk),
        .enable      ((issue[e] & (reserve_pointer[INDEX_BITS-1:0] == INDEX_BITS'(k))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (reserve_clk)
      );

      spc_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      ((fill & (fill_pointer[INDEX_BITS-1:0] == INDEX_BITS'(k))) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
      );

      always_ff @(posedge reserve_clk) begin
        slot_q <= list_current[e];
        tag_q  <= read_tag;
      end

      always_ff @(posedge fill_clk) begin
        fragment_q   <= stage2_fragment;
        before_cut_q <= stage2_before_cut;
      end

      assign entry_slot[k]       = slot_q;
      assign entry_tag[k]        = tag_q;
      assign entry_fragment[k]   = fragment_q;
      assign entry_before_cut[k] = before_cut_q;
    end

    // The new head takes the fill data if it is filled in this cycle
    always_ff @(posedge clk) begin
      if (fill && fill_pointer == next_head_pointer) begin
        head_id_q <= stage2_fragment.prim_id;
      end else if (merge_pop[e]) begin
        head_id_q <= entry_fragment[next_head_pointer[INDEX_BITS-1:0]].prim_id;
      end
    end

    assign head_present[e]    = fill_level[e][0];
    assign head_filled[e]     = fill_pointer != head_pointer;
    assign head_tag[e]        = entry_tag[head_pointer[INDEX_BITS-1:0]];
    assign head_before_cut[e] = entry_before_cut[head_pointer[INDEX_BITS-1:0]];
    assign head_slot[e]       = entry_slot[head_pointer[INDEX_BITS-1:0]];
    assign head_fragment[e]   = entry_fragment[head_pointer[INDEX_BITS-1:0]];
    assign head_id[e]         = head_id_q;
  end

  // ==========================================================================
  // Merge by id
  // ==========================================================================
  // A list of the merge job is finished once it has no entry of the job
  // and the reader has none of its records left. The oldest head goes out
  // once every unfinished list shows a filled head.
  logic                  merge_valid;
  logic [1:0]            merge_type;
  logic                  merge_partial;
  logic                  reading_merge_job;
  logic [LISTS-1:0]      mine;
  logic [LISTS-1:0]      ready;
  logic [LISTS-1:0]      waiting;
  logic [LISTS-1:0]      winner;
  logic                  winner_before_cut;
  logic                  cut_detect;
  logic                  bypass_sent;
  logic [5:0]            merge_sent;

  always_comb begin
    merge_valid       = context_count != 2'd0;
    merge_type        = context_type[merge_tag];
    merge_partial     = merge_type == JOB_PARTIAL;
    reading_merge_job = read_active & (read_tag == merge_tag);
    for (int e = 0; e < LISTS; e++) begin
      mine[e]    = head_present[e] & (head_tag[e] == merge_tag);
      ready[e]   = mine[e] & head_filled[e];
      waiting[e] = mine[e] ? ~head_filled[e] : (reading_merge_job & list_pending[e]);
    end
    for (int e = 0; e < LISTS; e++) begin
      winner[e] = ready[e];
      for (int f = 0; f < LISTS; f++) begin
        if (f < e) begin
          winner[e] = winner[e] & (~ready[f] | id_older(head_id[e], head_id[f]));
        end else if (f > e) begin
          winner[e] = winner[e] & (~ready[f] | ~id_older(head_id[f], head_id[e]));
        end
      end
    end
    winner_before_cut = |(winner & head_before_cut);
  end

  // --------------------------------------------------------------------------
  // Merge decision
  // --------------------------------------------------------------------------
  logic      lane_valid;
  logic      lane_accept;
  logic      out_ready;
  logic      emit_valid;
  logic      emit_record;
  logic      emit_bypass;
  logic      emit_flush;
  fragment_t emit_fragment;

  assign out_ready = ~lane_valid | lane_accept;

  // After the cut the partial job ends once its reads in flight have landed
  always_comb begin
    emit_record = 1'b0;
    emit_bypass = 1'b0;
    emit_flush  = 1'b0;
    finish      = 1'b0;
    cut_detect  = 1'b0;
    if (merge_valid) begin
      if (merge_type == JOB_BYPASS) begin
        emit_bypass = out_ready & ~bypass_sent;
        emit_flush  = out_ready & bypass_sent;
      end else if (cut_reached) begin
        emit_flush = out_ready & ~stage1_valid & ~stage2_valid;
      end else if (!(|waiting)) begin
        if (!(|ready)) begin
          emit_flush = out_ready;
        end else if (merge_partial && !winner_before_cut) begin
          cut_detect = 1'b1;
        end else begin
          emit_record = out_ready;
        end
      end
    end
    finish          = emit_flush;
    bypass_consumed = emit_bypass;
    merge_pop       = emit_record ? winner : '0;
    queue_clear     = finish & cut_reached;
    emit_valid      = emit_record | emit_bypass | emit_flush;
  end

  always_comb begin
    emit_fragment = '0;
    if (emit_bypass) begin
      emit_fragment.prim_id     = bypass_record.prim_id;
      emit_fragment.attr_handle = bypass_record.attr_handle;
      emit_fragment.draw_state  = bypass_record.draw_state;
      emit_fragment.stamp       = {bypass_record.stamp_y, bypass_record.stamp_x};
      for (int lane = 0; lane < 4; lane++) begin
        emit_fragment.coverage[lane] = quad_coverage(bypass_record.coverage, lane);
      end
    end else begin
      for (int e = 0; e < LISTS; e++) begin
        if (winner[e]) begin
          emit_fragment = emit_fragment | head_fragment[e];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merge state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_reached <= 1'b0;
      bypass_sent <= 1'b0;
      merge_sent  <= '0;
    end else if (finish) begin
      cut_reached <= 1'b0;
      bypass_sent <= 1'b0;
      merge_sent  <= '0;
    end else begin
      if (cut_detect) begin
        cut_reached <= 1'b1;
      end
      if (emit_bypass) begin
        bypass_sent <= 1'b1;
      end
      if (emit_record) begin
        merge_sent <= merge_sent + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot release and job completion
  // --------------------------------------------------------------------------
  // At the cut every list of the job is either finished or shows its first
  // unsent record at the head, which becomes the list's new head in the bin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release_valid <= 1'b0;
      done_valid         <= 1'b0;
    end else begin
      slot_release_valid <= emit_record;
      done_valid         <= finish & (merge_type != JOB_BYPASS);
    end
    slot_release <= '0;
    for (int e = 0; e < LISTS; e++) begin
      if (winner[e]) begin
        slot_release <= head_slot[e];
      end
    end
    if (cut_detect) begin
      done_list_valid <= ready;
      done_head       <= head_slot;
    end else if (finish && !cut_reached) begin
      done_list_valid <= '0;
    end
    if (finish) begin
      done_partial <= merge_partial;
      done_bin     <= context_bin[merge_tag];
      done_count   <= partial_total - merge_sent;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic                       lane_flush;
  fragment_t                  lane_fragment;
  logic [TILE_COORD_BITS-1:0] lane_tile_x;
  logic [TILE_COORD_BITS-1:0] lane_tile_y;
  logic [3:0]                 lane_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else if (out_ready) begin
      lane_valid <= emit_valid;
    end
    if (out_ready && emit_valid) begin
      lane_flush    <= emit_flush;
      lane_fragment <= emit_fragment;
      lane_tile_x   <= context_tile_x[merge_tag];
      lane_tile_y   <= context_tile_y[merge_tag];
    end
  end

  assign lane_accept = lane_valid & (&lane_ready);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    spc_pack_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (lane_valid),
      .in_flush    (lane_flush),
      .in_commit   (lane_accept),
      .in_coverage (lane_fragment.coverage[lane]),
      .in_stamp    (lane_fragment.stamp),
      .in_prim_id  (lane_fragment.prim_id),
      .in_attr     (lane_fragment.attr_handle),
      .in_draw     (lane_fragment.draw_state),
      .in_tile_x   (lane_tile_x),
      .in_tile_y   (lane_tile_y),
      .in_ready    (lane_ready[lane]),
      .out_request (quad_request[lane]),
      .out_urgent  (quad_urgent[lane]),
      .out_quad    (quad[lane]),
      .out_grant   (quad_grant[lane])
    );
  end

endmodule

// ============================================================================
// spc_packer.sv : Bin read-out, id-order merge and quad packing
// ============================================================================

module spc_packer
  import spc_pkg::*;
#(
  parameter int BIN_BITS    = $clog2(BINS_PER_SLICE),
  parameter int FIFO_DEPTH  = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   job_valid,
  input  logic [1:0]                             job_type,
  input  logic [BIN_BITS-1:0]                    job_bin,
  output logic                                   job_pop,

  output logic [BIN_BITS-1:0]                    select_bin,
  input  logic [SLOT_BITS-1:0]                   select_head,
  input  logic [5:0]                             select_inorder_count,
  input  logic [BIN_LATE_MAX-1:0]                select_late_mask,
  input  logic [BIN_LATE_MAX-1:0][SLOT_BITS-1:0] select_late_slot,
  input  logic [TILE_COORD_BITS-1:0]             select_tile_x,
  input  logic [TILE_COORD_BITS-1:0]             select_tile_y,

  output logic [SLOT_BITS-1:0]                   next_read_slot,
  input  logic [SLOT_BITS-1:0]                   next_read_data,

  input  logic                                   bank_write,
  output logic                                   read_enable,
  output logic [SLOT_BITS-1:0]                   read_slot,
  input  logic [3:0][3:0]                        bank_coverage,
  input  logic [1:0][33:0]                       desc_word,

  input  record_t                                bypass_record,
  output logic                                   bypass_consumed,

  output logic                                   slot_release_valid,
  output logic [SLOT_BITS-1:0]                   slot_release,

  output logic                                   done_valid,
  output logic                                   done_partial,
  output logic [BIN_BITS-1:0]                    done_bin,
  output logic                                   done_cut,
  output logic [SLOT_BITS-1:0]                   done_head,
  output logic [5:0]                             done_inorder_count,
  output logic [BIN_LATE_MAX-1:0]                done_late_mask,

  output logic [3:0]                             quad_request,
  output logic [3:0]                             quad_urgent,
  output quad_t [3:0]                            quad,
  input  logic [3:0]                             quad_grant
);

  localparam logic [1:0] JOB_PARTIAL = 2'd1;
  localparam logic [1:0] JOB_BYPASS  = 2'd2;

  localparam logic [1:0] KIND_LATE   = 2'd0;
  localparam logic [1:0] KIND_LIST   = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;
  localparam logic [1:0] KIND_BYPASS = 2'd3;

  localparam int COUNT_BITS = $clog2(FIFO_DEPTH) + 1;

  typedef struct packed {
    logic [1:0]                 kind;
    logic [SLOT_BITS-1:0]       slot;
    logic [1:0]                 late_index;
    logic                       partial;
    logic                       bin_job;
    logic [BIN_BITS-1:0]        bin;
    logic [5:0]                 list_total;
    logic [TILE_COORD_BITS-1:0] tile_x;
    logic [TILE_COORD_BITS-1:0] tile_y;
  } request_t;

  typedef struct packed {
    logic [ID_BITS-1:0]   prim_id;
    logic [ATTR_BITS-1:0] attr_handle;
    logic [DRAW_BITS-1:0] draw_state;
    logic [1:0]           stamp;
    logic [3:0][3:0]      coverage;
  } fragment_t;

  // ==========================================================================
  // Reader
  // ==========================================================================
  logic                                   read_active;
  logic                                   read_bypass;
  logic                                   read_partial;
  logic                                   read_bypass_job;
  logic [BIN_BITS-1:0]                    read_bin;
  logic [TILE_COORD_BITS-1:0]             read_tile_x;
  logic [TILE_COORD_BITS-1:0]             read_tile_y;
  logic [BIN_LATE_MAX-1:0]                late_left;
  logic [BIN_LATE_MAX-1:0][SLOT_BITS-1:0] late_slot;
  logic [SLOT_BITS-1:0]                   list_slot;
  logic [5:0]                             list_left;
  logic [5:0]                             list_total;
  logic                                   abort;

  logic [COUNT_BITS-1:0] record_count;
  logic                  stage1_valid;
  logic                  stage2_valid;
  logic                  can_issue;
  logic                  issue_valid;
  request_t              issue;
  logic                  issue_end;
  logic [1:0]            late_first;

  assign select_bin     = job_bin;
  assign next_read_slot = list_slot;

  always_comb begin
    late_first = '0;
    for (int k = BIN_LATE_MAX - 1; k >= 0; k--) begin
      if (late_left[k]) begin
        late_first = 2'(k);
      end
    end
  end

  // Issue only with room for every request in flight, because the bank
  // pipeline cannot stall
  assign can_issue = (record_count + COUNT_BITS'(stage1_valid) + COUNT_BITS'(stage2_valid))
                   < COUNT_BITS'(FIFO_DEPTH);

  always_comb begin
    issue_valid        = 1'b0;
    issue_end          = 1'b0;
    read_enable        = 1'b0;
    issue.kind         = KIND_END;
    issue.slot         = list_slot;
    issue.late_index   = late_first;
    issue.partial      = read_partial;
    issue.bin_job      = ~read_bypass_job;
    issue.bin          = read_bin;
    issue.list_total   = list_total;
    issue.tile_x       = read_tile_x;
    issue.tile_y       = read_tile_y;
    if (read_active && can_issue) begin
      if (read_bypass) begin
        issue_valid = 1'b1;
        issue.kind  = KIND_BYPASS;
      end else if (late_left != '0) begin
        issue_valid = ~bank_write;
        read_enable = ~bank_write;
        issue.kind  = KIND_LATE;
        issue.slot  = late_slot[late_first];
      end else if (list_left != '0) begin
        issue_valid = ~bank_write;
        read_enable = ~bank_write;
        issue.kind  = KIND_LIST;
      end else begin
        issue_valid = 1'b1;
        issue_end   = 1'b1;
      end
    end
  end

  assign read_slot = issue.slot;
  assign job_pop   = job_valid & (~read_active | issue_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_bypass <= 1'b0;
      late_left   <= '0;
      list_left   <= '0;
    end else if (job_pop) begin
      read_active     <= 1'b1;
      read_bypass     <= job_type == JOB_BYPASS;
      read_bypass_job <= job_type == JOB_BYPASS;
      read_partial    <= job_type == JOB_PARTIAL;
      read_bin        <= job_bin;
      read_tile_x     <= job_type == JOB_BYPASS ? bypass_record.tile_x : select_tile_x;
      read_tile_y     <= job_type == JOB_BYPASS ? bypass_record.tile_y : select_tile_y;
      late_left       <= job_type == JOB_BYPASS ? '0 : select_late_mask;
      late_slot       <= select_late_slot;
      list_slot       <= select_head;
      list_left       <= job_type == JOB_BYPASS ? '0 : select_inorder_count;
      list_total      <= job_type == JOB_BYPASS ? '0 : select_inorder_count;
    end else begin
      if (issue_end) begin
        read_active <= 1'b0;
      end
      if (issue_valid && issue.kind == KIND_BYPASS) begin
        read_bypass <= 1'b0;
      end
      if (issue_valid && issue.kind == KIND_LATE) begin
        late_left[late_first] <= 1'b0;
      end
      if (abort && read_partial) begin
        list_left <= '0;
      end else if (issue_valid && issue.kind == KIND_LIST) begin
        list_left <= list_left - 6'd1;
        list_slot <= next_read_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank read pipeline
  // --------------------------------------------------------------------------
  request_t stage1;
  request_t stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
    end
    if (issue_valid) begin
      stage1 <= issue;
    end
    if (stage1_valid) begin
      stage2 <= stage1;
    end
  end

  fragment_t          stage2_fragment;
  logic [33:0]        stage2_desc;
  logic [ID_BITS-1:0] cut_id;
  logic               stage2_before_cut;

  // The bypass record holds the cut id for as long as a partial job runs
  assign cut_id            = bypass_record.prim_id;
  assign stage2_before_cut = id_older(stage2_fragment.prim_id, cut_id);

  always_comb begin
    stage2_desc = desc_word[stage2.slot[SLOT_BITS-1]];
    if (stage2.kind == KIND_BYPASS) begin
      stage2_fragment.prim_id     = bypass_record.prim_id;
      stage2_fragment.attr_handle = bypass_record.attr_handle;
      stage2_fragment.draw_state  = bypass_record.draw_state;
      stage2_fragment.stamp       = {bypass_record.stamp_y, bypass_record.stamp_x};
      for (int lane = 0; lane < 4; lane++) begin
        stage2_fragment.coverage[lane] = quad_coverage(bypass_record.coverage, lane);
      end
    end else begin
      stage2_fragment.prim_id     = stage2_desc[15:0];
      stage2_fragment.attr_handle = stage2_desc[23:16];
      stage2_fragment.draw_state  = stage2_desc[31:24];
      stage2_fragment.stamp       = stage2_desc[33:32];
      stage2_fragment.coverage    = bank_coverage;
    end
  end

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------
  request_t  [FIFO_DEPTH-1:0]        queue_request;
  fragment_t [FIFO_DEPTH-1:0]        queue_fragment;
  logic      [FIFO_DEPTH-1:0]        queue_before_cut;
  logic [$clog2(FIFO_DEPTH)-1:0]     queue_write_pointer;
  logic [$clog2(FIFO_DEPTH)-1:0]     queue_read_pointer;
  logic                              queue_pop;
  request_t                          head;
  fragment_t                         head_fragment;
  logic                              head_before_cut;
  logic                              head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      record_count        <= '0;
    end else begin
      if (stage2_valid) begin
        queue_write_pointer <= queue_write_pointer + ($clog2(FIFO_DEPTH))'(1);
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + ($clog2(FIFO_DEPTH))'(1);
      end
      record_count <= record_count + COUNT_BITS'(stage2_valid) - COUNT_BITS'(queue_pop);
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_queue
    logic      entry_clk;
    request_t  request_q;
    fragment_t fragment_q;
    logic      before_cut_q;

    spc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((stage2_valid & (queue_write_pointer == ($clog2(FIFO_DEPTH))'(entry))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request_q    <= stage2;
      fragment_q   <= stage2_fragment;
      before_cut_q <= stage2_before_cut;
    end

    assign queue_request[entry]    = request_q;
    assign queue_fragment[entry]   = fragment_q;
    assign queue_before_cut[entry] = before_cut_q;
  end

  assign head_valid    = record_count != '0;
  assign head          = queue_request[queue_read_pointer];
  assign head_fragment = queue_fragment[queue_read_pointer];
  assign head_before_cut = queue_before_cut[queue_read_pointer];

  // ==========================================================================
  // Merge of the in-order list and the late records
  // ==========================================================================
  logic [BIN_LATE_MAX-1:0]                  late_valid;
  logic [BIN_LATE_MAX-1:0]                  late_eligible;
  fragment_t [BIN_LATE_MAX-1:0]             late_fragment;
  logic [BIN_LATE_MAX-1:0][SLOT_BITS-1:0]   late_buffer_slot;
  logic [BIN_LATE_MAX-1:0][BIN_LATE_MAX-1:0] late_pair;
  logic                                     cut_reached;
  logic [SLOT_BITS-1:0]                     cut_head;
  logic [5:0]                               list_emitted;

  // --------------------------------------------------------------------------
  // Late order
  // --------------------------------------------------------------------------
  // One bit per pair (i < j): late record i is sent before late record j.
  logic [BIN_LATE_MAX-1:0][BIN_LATE_MAX-1:0] late_before;
  logic [BIN_LATE_MAX-1:0]                   late_min;
  logic [BIN_LATE_MAX-1:0]                   late_older_head;
  logic [BIN_LATE_MAX-1:0]                   new_older;
  logic [1:0]                                late_min_index;

  always_comb begin
    for (int i = 0; i < BIN_LATE_MAX; i++) begin
      for (int j = 0; j < BIN_LATE_MAX; j++) begin
        if (i == j) begin
          late_before[i][j] = 1'b1;
        end else if (i < j) begin
          late_before[i][j] = late_pair[i][j];
        end else begin
          late_before[i][j] = ~late_pair[j][i];
        end
      end
    end
    for (int k = 0; k < BIN_LATE_MAX; k++) begin
      late_min[k]        = late_eligible[k] & ~(|(late_eligible & ~late_before[k]));
      late_older_head[k] = id_older(late_fragment[k].prim_id, head_fragment.prim_id);
      new_older[k]       = id_older(head_fragment.prim_id, late_fragment[k].prim_id);
    end
    late_min_index = '0;
    for (int k = 0; k < BIN_LATE_MAX; k++) begin
      if (late_min[k]) begin
        late_min_index = late_min_index | 2'(k);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merge decision
  // --------------------------------------------------------------------------
  logic      lane_valid;
  logic      lane_accept;
  logic      out_ready;
  logic      emit_valid;
  logic      emit_flush;
  fragment_t emit_fragment;
  logic      emit_late;
  logic      emit_head;
  logic      load_late;
  logic      reach_cut;
  logic      finish;

  assign out_ready = ~lane_valid | lane_accept;

  always_comb begin
    load_late       = 1'b0;
    emit_late       = 1'b0;
    emit_head       = 1'b0;
    emit_flush      = 1'b0;
    reach_cut       = 1'b0;
    finish          = 1'b0;
    queue_pop       = 1'b0;
    bypass_consumed = 1'b0;
    if (head_valid) begin
      case (head.kind)
        KIND_LATE: begin
          load_late = 1'b1;
          queue_pop = 1'b1;
        end
        KIND_LIST: begin
          if (cut_reached) begin
            queue_pop = 1'b1;
          end else if (|(late_min & late_older_head)) begin
            emit_late = out_ready;
          end else if (head.partial && !head_before_cut) begin
            reach_cut = 1'b1;
            queue_pop = 1'b1;
          end else begin
            emit_head = out_ready;
            queue_pop = out_ready;
          end
        end
        KIND_END: begin
          if (|late_eligible) begin
            emit_late = out_ready;
          end else begin
            emit_flush = out_ready;
            finish     = out_ready;
            queue_pop  = out_ready;
          end
        end
        default: begin
          emit_head       = out_ready;
          queue_pop       = out_ready;
          bypass_consumed = out_ready;
        end
      endcase
    end
    emit_valid    = emit_late | emit_head | emit_flush;
    emit_fragment = emit_late ? late_fragment[late_min_index] : head_fragment;
  end

  // --------------------------------------------------------------------------
  // Merge state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid    <= '0;
      late_eligible <= '0;
      cut_reached   <= 1'b0;
      list_emitted  <= '0;
    end else begin
      if (load_late) begin
        late_valid[head.late_index]    <= 1'b1;
        late_eligible[head.late_index] <= ~head.partial | head_before_cut;
      end
      if (emit_late) begin
        late_valid[late_min_index]    <= 1'b0;
        late_eligible[late_min_index] <= 1'b0;
      end
      if (emit_head && head.kind == KIND_LIST) begin
        list_emitted <= list_emitted + 6'd1;
      end
      if (reach_cut) begin
        cut_reached <= 1'b1;
      end
      if (finish) begin
        late_valid   <= '0;
        late_eligible <= '0;
        cut_reached  <= 1'b0;
        list_emitted <= '0;
      end
    end
    if (reach_cut) begin
      cut_head <= head.slot;
    end
  end

  // Late record storage and order, written once per late record
  always_ff @(posedge clk) begin
    for (int k = 0; k < BIN_LATE_MAX; k++) begin
      if (load_late && head.late_index == 2'(k)) begin
        late_fragment[k]    <= head_fragment;
        late_buffer_slot[k] <= head.slot;
      end
    end
    for (int i = 0; i < BIN_LATE_MAX; i++) begin
      for (int j = i + 1; j < BIN_LATE_MAX; j++) begin
        if (load_late && head.late_index == 2'(i)) begin
          late_pair[i][j] <= new_older[j];
        end else if (load_late && head.late_index == 2'(j)) begin
          late_pair[i][j] <= ~new_older[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot release, job completion and read abort
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release_valid <= 1'b0;
      done_valid         <= 1'b0;
      abort              <= 1'b0;
    end else begin
      slot_release_valid <= emit_late | (emit_head & (head.kind == KIND_LIST));
      done_valid         <= finish & head.bin_job;
      abort              <= reach_cut;
    end
    slot_release       <= emit_late ? late_buffer_slot[late_min_index] : head.slot;
    if (finish) begin
      done_partial       <= head.partial;
      done_bin           <= head.bin;
      done_cut           <= cut_reached;
      done_head          <= cut_head;
      done_inorder_count <= head.list_total - list_emitted;
      done_late_mask     <= late_valid;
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
      lane_tile_x   <= head.tile_x;
      lane_tile_y   <= head.tile_y;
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

// ============================================================================
// spc_top.sv : Sevan-SPC small-primitive coalescer top
// ============================================================================

module spc_top
  import spc_pkg::*;
(
  input  logic                       clk,
  input  logic                       ring_clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,

  input  logic                       ge0_valid,
  input  logic [RECORD_BITS-1:0]     ge0_record,
  output logic                       ge0_credit,
  input  logic                       ge1_valid,
  input  logic [RECORD_BITS-1:0]     ge1_record,
  output logic                       ge1_credit,
  input  logic                       ge2_valid,
  input  logic [RECORD_BITS-1:0]     ge2_record,
  output logic                       ge2_credit,
  input  logic                       ge3_valid,
  input  logic [RECORD_BITS-1:0]     ge3_record,
  output logic                       ge3_credit,

  output logic                       qd0_valid,
  output logic [QUAD_BITS-1:0]       qd0_quad,
  input  logic                       qd0_ready,
  output logic                       qd1_valid,
  output logic [QUAD_BITS-1:0]       qd1_quad,
  input  logic                       qd1_ready,
  output logic                       qd2_valid,
  output logic [QUAD_BITS-1:0]       qd2_quad,
  input  logic                       qd2_ready,
  output logic                       qd3_valid,
  output logic [QUAD_BITS-1:0]       qd3_quad,
  input  logic                       qd3_ready,

  input  logic                       ring_in_valid,
  input  logic [FLIT_BITS-1:0]       ring_in_flit,
  output logic                       ring_out_valid,
  output logic [FLIT_BITS-1:0]       ring_out_flit,

  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int DEPTH      = ENGINE_FIFO_DEPTH;
  localparam int RING_CHAIN = SLICE_SCAN_CHAINS - 1;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_reset_n;
  logic ring_reset_n;

  spc_reset_pipe u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .rst_n       (core_reset_n)
  );

  spc_reset_pipe u_ring_reset (
    .clk         (ring_clk),
    .reset_pin_n (ring_rst_n),
    .rst_n       (ring_reset_n)
  );

  // ==========================================================================
  // Port bundles
  // ==========================================================================
  logic [NUM_ENGINES-1:0]                   ge_valid;
  logic [NUM_ENGINES-1:0][RECORD_BITS-1:0]  ge_record;
  logic [NUM_ENGINES-1:0]                   ge_credit;
  logic [NUM_QUAD_PORTS-1:0]                qd_valid;
  logic [NUM_QUAD_PORTS-1:0][QUAD_BITS-1:0] qd_quad;
  logic [NUM_QUAD_PORTS-1:0]                qd_ready;

  assign ge_valid   = {ge3_valid, ge2_valid, ge1_valid, ge0_valid};
  assign ge_record  = {ge3_record, ge2_record, ge1_record, ge0_record};
  assign ge0_credit = ge_credit[0];
  assign ge1_credit = ge_credit[1];
  assign ge2_credit = ge_credit[2];
  assign ge3_credit = ge_credit[3];

  assign qd0_valid = qd_valid[0];
  assign qd1_valid = qd_valid[1];
  assign qd2_valid = qd_valid[2];
  assign qd3_valid = qd_valid[3];
  assign qd0_quad  = qd_quad[0];
  assign qd1_quad  = qd_quad[1];
  assign qd2_quad  = qd_quad[2];
  assign qd3_quad  = qd_quad[3];
  assign qd_ready  = {qd3_ready, qd2_ready, qd1_ready, qd0_ready};

  // ==========================================================================
  // Register ring node and static configuration
  // ==========================================================================
  localparam int TOP_CFG_BITS = 4;

  logic                    node_out_valid;
  flit_t                   node_out_flit;
  logic [TOP_CFG_BITS-1:0] config_core;
  logic                    config_loaded;
  logic                    config_update;
  logic [2:0][31:0]        status_core;

  spc_ring_node #(
    .CFG_BITS     (TOP_CFG_BITS),
    .CFG_RESET    ({1'b0, BATCH_LOG2_RESET}),
    .STATUS_WORDS (3)
  ) u_ring_node (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (node_out_valid),
    .ring_out_flit  (node_out_flit),
    .config_core    (config_core),
    .config_loaded  (config_loaded),
    .config_update  (config_update),
    .status_core    (status_core)
  );

  // Batch size and tile hash are taken from the first load after a core reset
  // only. The links open a cycle later, once the tracker has started from the
  // new batch size.
  logic               config_taken;
  logic               link_open;
  logic [2:0]         batch_log2;
  logic [ID_BITS-1:0] batch_mask;
  logic [ID_BITS-1:0] batch_round;
  logic               hash_select;

  assign batch_log2 = (config_core[2:0] > 3'd4) ? 3'd4 : config_core[2:0];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      config_taken <= 1'b0;
      link_open    <= 1'b0;
      batch_mask   <= (ID_BITS'(1) << BATCH_LOG2_RESET) - ID_BITS'(1);
      batch_round  <= ID_BITS'(4) << BATCH_LOG2_RESET;
      hash_select  <= 1'b0;
    end else begin
      config_taken <= config_loaded;
      link_open    <= config_taken;
      if (config_update && !config_taken) begin
        batch_mask  <= (ID_BITS'(1) << batch_log2) - ID_BITS'(1);
        batch_round <= ID_BITS'(4) << batch_log2;
        hash_select <= config_core[3];
      end
    end
  end

  // ==========================================================================
  // Geometry link inputs
  // ==========================================================================
  logic [ID_BITS-1:0] watermark;

  logic    [NUM_ENGINES-1:0][DEPTH-1:0]                entry_occupied;
  logic    [NUM_ENGINES-1:0][DEPTH-1:0]                entry_ready;
  logic    [NUM_ENGINES-1:0][DEPTH-1:0]                entry_empty;
  logic    [NUM_ENGINES-1:0][DEPTH-1:0]                entry_in_window;
  logic    [NUM_ENGINES-1:0][DEPTH-1:0]                entry_is_watermark;
  logic    [NUM_ENGINES-1:0][DEPTH-1:0][NUM_SLICES-1:0] entry_slice;
  logic    [NUM_ENGINES-1:0][DEPTH-1:0][ID_BITS-1:0]   entry_id;
  logic    [NUM_ENGINES-1:0][DEPTH-1:0][DEPTH-1:0]     entry_older;
  logic    [NUM_ENGINES-1:0]                           write_valid;
  logic    [NUM_ENGINES-1:0][DEPTH-1:0]                write_entry;
  logic    [NUM_ENGINES-1:0][ID_BITS-1:0]              write_id;
  logic    [NUM_ENGINES-1:0]                           write_last;
  logic    [NUM_ENGINES-1:0][DEPTH-1:0]                grant;
  record_t [NUM_ENGINES-1:0]                           issue_record;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_ge
    spc_ge_input u_ge_input (
      .clk                (clk),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .link_open          (link_open),
      .hash_select        (hash_select),
      .watermark          (watermark),
      .ge_valid           (ge_valid[engine]),
      .ge_record          (ge_record[engine][REC_USED_BITS-1:0]),
      .ge_credit          (ge_credit[engine]),
      .entry_occupied     (entry_occupied[engine]),
      .entry_ready        (entry_ready[engine]),
      .entry_empty        (entry_empty[engine]),
      .entry_in_window    (entry_in_window[engine]),
      .entry_is_watermark (entry_is_watermark[engine]),
      .entry_slice        (entry_slice[engine]),
      .entry_id           (entry_id[engine]),
      .entry_older        (entry_older[engine]),
      .write_valid        (write_valid[engine]),
      .write_entry        (write_entry[engine]),
      .write_id           (write_id[engine]),
      .write_last         (write_last[engine]),
      .grant              (grant[engine]),
      .issue_record       (issue_record[engine])
    );
  end

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  logic [NUM_SLICES-1:0]                       slice_rec_credit;
  logic [NUM_SLICES-1:0]                       slice_rec_credit_reserved;
  logic [NUM_ENGINES-1:0][TAGS_PER_ENGINE-1:0] tag_busy;
  logic [NUM_ENGINES-1:0]                      issue_valid;
  logic [NUM_ENGINES-1:0]                      issue_empty;
  logic [NUM_ENGINES-1:0][NUM_SLICES-1:0]      issue_slice;
  logic [NUM_ENGINES-1:0]                      issue_reserved;
  logic [NUM_ENGINES-1:0][TAG_BITS-1:0]        issue_tag;
  logic [NUM_ENGINES-1:0]                      issue_record_valid;
  logic [NUM_ENGINES-1:0][ID_BITS-1:0]         issue_id;
  logic                                        window_hold;
  logic [2:0]                                  records_granted;

  spc_dispatch u_dispatch (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .entry_ready           (entry_ready),
    .entry_empty           (entry_empty),
    .entry_in_window       (entry_in_window),
    .entry_is_watermark    (entry_is_watermark),
    .entry_slice           (entry_slice),
    .entry_id              (entry_id),
    .entry_older           (entry_older),
    .write_entry           (write_entry),
    .write_id              (write_id),
    .slice_credit          (slice_rec_credit),
    .slice_credit_reserved (slice_rec_credit_reserved),
    .tag_busy              (tag_busy),
    .grant                 (grant),
    .issue_valid           (issue_valid),
    .issue_empty           (issue_empty),
    .issue_slice           (issue_slice),
    .issue_reserved        (issue_reserved),
    .issue_tag             (issue_tag),
    .window_hold           (window_hold),
    .records_granted       (records_granted)
  );

  assign issue_record_valid = issue_valid & ~issue_empty;

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      issue_id[engine] = issue_record[engine].prim_id;
    end
  end

  // ==========================================================================
  // Sequence tracker
  // ==========================================================================
  logic [NUM_SLICES-1:0]               slice_accept_valid;
  logic [NUM_SLICES-1:0][1:0]          slice_accept_engine;
  logic [NUM_SLICES-1:0][TAG_BITS-1:0] slice_accept_tag;

  spc_seq_tracker u_seq_tracker (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .link_open      (link_open),
    .batch_mask     (batch_mask),
    .batch_round    (batch_round),
    .entry_occupied (entry_occupied),
    .entry_id       (entry_id),
    .write_valid    (write_valid),
    .write_id       (write_id),
    .write_last     (write_last),
    .issue_valid    (issue_record_valid),
    .issue_tag      (issue_tag),
    .issue_id       (issue_id),
    .accept_valid   (slice_accept_valid),
    .accept_engine  (slice_accept_engine),
    .accept_tag     (slice_accept_tag),
    .tag_busy       (tag_busy),
    .watermark      (watermark)
  );

  // ==========================================================================
  // Spine crossbar
  // ==========================================================================
  logic [NUM_SLICES-1:0]                  slice_rec_valid;
  logic [NUM_SLICES-1:0][RECORD_BITS-1:0] slice_rec_record;
  logic [NUM_SLICES-1:0][1:0]             slice_rec_engine;
  logic [NUM_SLICES-1:0][TAG_BITS-1:0]    slice_rec_tag;
  logic [NUM_SLICES-1:0]                  slice_rec_reserved;

  spc_in_xbar u_in_xbar (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .issue_valid    (issue_record_valid),
    .issue_slice    (issue_slice),
    .issue_tag      (issue_tag),
    .issue_reserved (issue_reserved),
    .issue_record   (issue_record),
    .rec_valid      (slice_rec_valid),
    .rec_record     (slice_rec_record),
    .rec_engine     (slice_rec_engine),
    .rec_tag        (slice_rec_tag),
    .rec_reserved   (slice_rec_reserved)
  );

  // ==========================================================================
  // Status counters
  // ==========================================================================
  logic [31:0] window_holds;
  logic [31:0] records;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      window_holds <= '0;
      records      <= '0;
    end else begin
      if (window_hold && (window_holds != '1)) begin
        window_holds <= window_holds + 32'd1;
      end
      records <= records + 32'(records_granted);
    end
  end

  assign status_core[TOP_REG_WINDOW_HOLDS-1] = window_holds;
  assign status_core[TOP_REG_WATERMARK-1]    = {{(32 - ID_BITS){1'b0}}, watermark};
  assign status_core[TOP_REG_RECORDS-1]      = records;

  // ==========================================================================
  // Slices
  // ==========================================================================
  logic [NUM_SLICES-1:0]                         slice_quad_valid;
  logic [NUM_SLICES-1:0][QUAD_BITS-1:0]          slice_quad_data;
  logic [NUM_SLICES-1:0]                         slice_quad_credit;
  logic [NUM_SLICES:0]                           chain_valid;
  flit_t [NUM_SLICES:0]                          chain_flit;
  logic [NUM_SLICES-1:0][SLICE_SCAN_CHAINS-1:0]  slice_scan_in;
  logic [NUM_SLICES-1:0][SLICE_SCAN_CHAINS-1:0]  slice_scan_out;

  assign chain_valid[0] = node_out_valid;
  assign chain_flit[0]  = node_out_flit;

  // Core chains go straight to the top ports. The ring chain runs through the
  // slices in ring order.
  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int chain = 0; chain < SLICE_CORE_CHAINS; chain++) begin
        slice_scan_in[slice][chain] = scan_in[SLICE_CORE_CHAINS * slice + chain];
      end
      if (slice == 0) begin
        slice_scan_in[slice][RING_CHAIN] = scan_in[TOP_SCAN_CHAINS-1];
      end else begin
        slice_scan_in[slice][RING_CHAIN] = slice_scan_out[slice-1][RING_CHAIN];
      end
    end
  end

  always_comb begin
    scan_out = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int chain = 0; chain < SLICE_CORE_CHAINS; chain++) begin
        scan_out[SLICE_CORE_CHAINS * slice + chain] = slice_scan_out[slice][chain];
      end
    end
    scan_out[TOP_SCAN_CHAINS-1] = slice_scan_out[NUM_SLICES-1][RING_CHAIN];
  end

  spc_slice u_slice0 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (core_reset_n),
    .ring_rst_n          (ring_reset_n),
    .rec_valid           (slice_rec_valid[0]),
    .rec_record          (slice_rec_record[0]),
    .rec_engine          (slice_rec_engine[0]),
    .rec_tag             (slice_rec_tag[0]),
    .rec_reserved        (slice_rec_reserved[0]),
    .rec_credit          (slice_rec_credit[0]),
    .rec_credit_reserved (slice_rec_credit_reserved[0]),
    .seq_watermark       (watermark),
    .seq_accept_valid    (slice_accept_valid[0]),
    .seq_accept_engine   (slice_accept_engine[0]),
    .seq_accept_tag      (slice_accept_tag[0]),
    .quad_valid          (slice_quad_valid[0]),
    .quad_data           (slice_quad_data[0]),
    .quad_credit         (slice_quad_credit[0]),
    .ring_in_valid       (chain_valid[0]),
    .ring_in_flit        (chain_flit[0]),
    .ring_out_valid      (chain_valid[1]),
    .ring_out_flit       (chain_flit[1]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[0]),
    .scan_out            (slice_scan_out[0])
  );

  spc_slice u_slice1 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (core_reset_n),
    .ring_rst_n          (ring_reset_n),
    .rec_valid           (slice_rec_valid[1]),
    .rec_record          (slice_rec_record[1]),
    .rec_engine          (slice_rec_engine[1]),
    .rec_tag             (slice_rec_tag[1]),
    .rec_reserved        (slice_rec_reserved[1]),
    .rec_credit          (slice_rec_credit[1]),
    .rec_credit_reserved (slice_rec_credit_reserved[1]),
    .seq_watermark       (watermark),
    .seq_accept_valid    (slice_accept_valid[1]),
    .seq_accept_engine   (slice_accept_engine[1]),
    .seq_accept_tag      (slice_accept_tag[1]),
    .quad_valid          (slice_quad_valid[1]),
    .quad_data           (slice_quad_data[1]),
    .quad_credit         (slice_quad_credit[1]),
    .ring_in_valid       (chain_valid[1]),
    .ring_in_flit        (chain_flit[1]),
    .ring_out_valid      (chain_valid[2]),
    .ring_out_flit       (chain_flit[2]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[1]),
    .scan_out            (slice_scan_out[1])
  );

  spc_slice u_slice2 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (core_reset_n),
    .ring_rst_n          (ring_reset_n),
    .rec_valid           (slice_rec_valid[2]),
    .rec_record          (slice_rec_record[2]),
    .rec_engine          (slice_rec_engine[2]),
    .rec_tag             (slice_rec_tag[2]),
    .rec_reserved        (slice_rec_reserved[2]),
    .rec_credit          (slice_rec_credit[2]),
    .rec_credit_reserved (slice_rec_credit_reserved[2]),
    .seq_watermark       (watermark),
    .seq_accept_valid    (slice_accept_valid[2]),
    .seq_accept_engine   (slice_accept_engine[2]),
    .seq_accept_tag      (slice_accept_tag[2]),
    .quad_valid          (slice_quad_valid[2]),
    .quad_data           (slice_quad_data[2]),
    .quad_credit         (slice_quad_credit[2]),
    .ring_in_valid       (chain_valid[2]),
    .ring_in_flit        (chain_flit[2]),
    .ring_out_valid      (chain_valid[3]),
    .ring_out_flit       (chain_flit[3]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[2]),
    .scan_out            (slice_scan_out[2])
  );

  spc_slice u_slice3 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (core_reset_n),
    .ring_rst_n          (ring_reset_n),
    .rec_valid           (slice_rec_valid[3]),
    .rec_record          (slice_rec_record[3]),
    .rec_engine          (slice_rec_engine[3]),
    .rec_tag             (slice_rec_tag[3]),
    .rec_reserved        (slice_rec_reserved[3]),
    .rec_credit          (slice_rec_credit[3]),
    .rec_credit_reserved (slice_rec_credit_reserved[3]),
    .seq_watermark       (watermark),
    .seq_accept_valid    (slice_accept_valid[3]),
    .seq_accept_engine   (slice_accept_engine[3]),
    .seq_accept_tag      (slice_accept_tag[3]),
    .quad_valid          (slice_quad_valid[3]),
    .quad_data           (slice_quad_data[3]),
    .quad_credit         (slice_quad_credit[3]),
    .ring_in_valid       (chain_valid[3]),
    .ring_in_flit        (chain_flit[3]),
    .ring_out_valid      (chain_valid[4]),
    .ring_out_flit       (chain_flit[4]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[3]),
    .scan_out            (slice_scan_out[3])
  );

  spc_slice u_slice4 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (core_reset_n),
    .ring_rst_n          (ring_reset_n),
    .rec_valid           (slice_rec_valid[4]),
    .rec_record          (slice_rec_record[4]),
    .rec_engine          (slice_rec_engine[4]),
    .rec_tag             (slice_rec_tag[4]),
    .rec_reserved        (slice_rec_reserved[4]),
    .rec_credit          (slice_rec_credit[4]),
    .rec_credit_reserved (slice_rec_credit_reserved[4]),
    .seq_watermark       (watermark),
    .seq_accept_valid    (slice_accept_valid[4]),
    .seq_accept_engine   (slice_accept_engine[4]),
    .seq_accept_tag      (slice_accept_tag[4]),
    .quad_valid          (slice_quad_valid[4]),
    .quad_data           (slice_quad_data[4]),
    .quad_credit         (slice_quad_credit[4]),
    .ring_in_valid       (chain_valid[4]),
    .ring_in_flit        (chain_flit[4]),
    .ring_out_valid      (chain_valid[5]),
    .ring_out_flit       (chain_flit[5]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[4]),
    .scan_out            (slice_scan_out[4])
  );

  spc_slice u_slice5 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (core_reset_n),
    .ring_rst_n          (ring_reset_n),
    .rec_valid           (slice_rec_valid[5]),
    .rec_record          (slice_rec_record[5]),
    .rec_engine          (slice_rec_engine[5]),
    .rec_tag             (slice_rec_tag[5]),
    .rec_reserved        (slice_rec_reserved[5]),
    .rec_credit          (slice_rec_credit[5]),
    .rec_credit_reserved (slice_rec_credit_reserved[5]),
    .seq_watermark       (watermark),
    .seq_accept_valid    (slice_accept_valid[5]),
    .seq_accept_engine   (slice_accept_engine[5]),
    .seq_accept_tag      (slice_accept_tag[5]),
    .quad_valid          (slice_quad_valid[5]),
    .quad_data           (slice_quad_data[5]),
    .quad_credit         (slice_quad_credit[5]),
    .ring_in_valid       (chain_valid[5]),
    .ring_in_flit        (chain_flit[5]),
    .ring_out_valid      (chain_valid[6]),
    .ring_out_flit       (chain_flit[6]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[5]),
    .scan_out            (slice_scan_out[5])
  );

  spc_slice u_slice6 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (core_reset_n),
    .ring_rst_n          (ring_reset_n),
    .rec_valid           (slice_rec_valid[6]),
    .rec_record          (slice_rec_record[6]),
    .rec_engine          (slice_rec_engine[6]),
    .rec_tag             (slice_rec_tag[6]),
    .rec_reserved        (slice_rec_reserved[6]),
    .rec_credit          (slice_rec_credit[6]),
    .rec_credit_reserved (slice_rec_credit_reserved[6]),
    .seq_watermark       (watermark),
    .seq_accept_valid    (slice_accept_valid[6]),
    .seq_accept_engine   (slice_accept_engine[6]),
    .seq_accept_tag      (slice_accept_tag[6]),
    .quad_valid          (slice_quad_valid[6]),
    .quad_data           (slice_quad_data[6]),
    .quad_credit         (slice_quad_credit[6]),
    .ring_in_valid       (chain_valid[6]),
    .ring_in_flit        (chain_flit[6]),
    .ring_out_valid      (chain_valid[7]),
    .ring_out_flit       (chain_flit[7]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[6]),
    .scan_out            (slice_scan_out[6])
  );

  spc_slice u_slice7 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (core_reset_n),
    .ring_rst_n          (ring_reset_n),
    .rec_valid           (slice_rec_valid[7]),
    .rec_record          (slice_rec_record[7]),
    .rec_engine          (slice_rec_engine[7]),
    .rec_tag             (slice_rec_tag[7]),
    .rec_reserved        (slice_rec_reserved[7]),
    .rec_credit          (slice_rec_credit[7]),
    .rec_credit_reserved (slice_rec_credit_reserved[7]),
    .seq_watermark       (watermark),
    .seq_accept_valid    (slice_accept_valid[7]),
    .seq_accept_engine   (slice_accept_engine[7]),
    .seq_accept_tag      (slice_accept_tag[7]),
    .quad_valid          (slice_quad_valid[7]),
    .quad_data           (slice_quad_data[7]),
    .quad_credit         (slice_quad_credit[7]),
    .ring_in_valid       (chain_valid[7]),
    .ring_in_flit        (chain_flit[7]),
    .ring_out_valid      (chain_valid[8]),
    .ring_out_flit       (chain_flit[8]),
    .scan_en             (scan_en),
    .scan_in             (slice_scan_in[7]),
    .scan_out            (slice_scan_out[7])
  );

  assign ring_out_valid = chain_valid[NUM_SLICES];
  assign ring_out_flit  = chain_flit[NUM_SLICES];

  // ==========================================================================
  // Output merge, slices k and k + 4 onto quad port k
  // ==========================================================================
  for (genvar port = 0; port < NUM_QUAD_PORTS; port++) begin : g_merge
    spc_out_merge u_out_merge (
      .clk         (clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .link_valid  ({slice_quad_valid[port + NUM_QUAD_PORTS], slice_quad_valid[port]}),
      .link_quad   ({slice_quad_data[port + NUM_QUAD_PORTS], slice_quad_data[port]}),
      .link_credit ({slice_quad_credit[port + NUM_QUAD_PORTS], slice_quad_credit[port]}),
      .qd_valid    (qd_valid[port]),
      .qd_quad     (qd_quad[port]),
      .qd_ready    (qd_ready[port])
    );
  end

endmodule

// ============================================================================
// spc_slice.sv : Sevan-SPC bin slice
// ============================================================================

module spc_slice
  import spc_pkg::*;
#(
  parameter int BINS = BINS_PER_SLICE
) (
  input  logic                         clk,
  input  logic                         ring_clk,
  input  logic                         rst_n,
  input  logic                         ring_rst_n,

  input  logic                         rec_valid,
  input  logic [RECORD_BITS-1:0]       rec_record,
  input  logic [1:0]                   rec_engine,
  input  logic [TAG_BITS-1:0]          rec_tag,
  input  logic                         rec_reserved,
  output logic                         rec_credit,
  output logic                         rec_credit_reserved,

  input  logic [ID_BITS-1:0]           seq_watermark,
  output logic                         seq_accept_valid,
  output logic [1:0]                   seq_accept_engine,
  output logic [TAG_BITS-1:0]          seq_accept_tag,

  output logic                         quad_valid,
  output logic [QUAD_BITS-1:0]         quad_data,
  input  logic                         quad_credit,

  input  logic                         ring_in_valid,
  input  logic [FLIT_BITS-1:0]         ring_in_flit,
  output logic                         ring_out_valid,
  output logic [FLIT_BITS-1:0]         ring_out_flit,

  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int BIN_BITS   = $clog2(BINS);
  localparam int ENTRY_BITS = $clog2(INPUT_ENTRIES + 1);

  // Chains are stitched in the layout. Until then scan_in has no load.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Watermark and release setting
  // --------------------------------------------------------------------------
  logic [ID_BITS-1:0] watermark;
  logic [4:0]         config_core;
  logic               config_update;
  logic [4:0]         release_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watermark    <= '0;
      release_idle <= RELEASE_IDLE_RESET;
    end else begin
      watermark <= seq_watermark;
      if (config_update) begin
        release_idle <= config_core;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slice input
  // --------------------------------------------------------------------------
  logic                  wake;
  logic                  pick_valid;
  logic [ENTRY_BITS-1:0] pick_entry;
  record_t               pick_record;
  logic [1:0]            pick_engine;
  logic [TAG_BITS-1:0]   pick_tag;
  logic                  pick_counted;
  logic                  fail_valid;
  logic [ENTRY_BITS-1:0] fail_entry;
  logic                  count_valid;
  logic                  free_valid;
  logic [ENTRY_BITS-1:0] free_entry;

  spc_slice_input u_slice_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .rec_valid           (rec_valid),
    .rec_record          (rec_record[REC_USED_BITS-1:0]),
    .rec_engine          (rec_engine),
    .rec_tag             (rec_tag),
    .rec_reserved        (rec_reserved),
    .rec_credit          (rec_credit),
    .rec_credit_reserved (rec_credit_reserved),
    .watermark           (watermark),
    .wake                (wake),
    .pick_valid          (pick_valid),
    .pick_entry          (pick_entry),
    .pick_record         (pick_record),
    .pick_engine         (pick_engine),
    .pick_tag            (pick_tag),
    .pick_counted        (pick_counted),
    .fail_valid          (fail_valid),
    .fail_entry          (fail_entry),
    .count_valid         (count_valid),
    .count_entry         (fail_entry),
    .free_valid          (free_valid),
    .free_entry          (free_entry)
  );

  // --------------------------------------------------------------------------
  // Tile match
  // --------------------------------------------------------------------------
  logic                                 tm_valid;
  logic [BINS-1:0]                      tm_match;
  logic [BINS-1:0]                      bin_open;
  logic [BINS-1:0]                      bin_held;
  logic [BINS-1:0]                      bin_full;
  logic [BINS-1:0]                      pick_effect;
  logic [BINS-1:0][TILE_COORD_BITS-1:0] bin_tile_x;
  logic [BINS-1:0][TILE_COORD_BITS-1:0] bin_tile_y;
  logic [BINS-1:0][ID_BITS-1:0]         bin_youngest;
  logic [BINS-1:0][NUM_ENGINES-1:0]     bin_list_valid;
  logic [BINS-1:0][NUM_ENGINES-1:0][SLOT_BITS-1:0] bin_tail;
  logic                                 bin_candidate_valid;
  logic [BINS-1:0]                      bin_candidate;
  logic                                 slot_candidate_valid;
  logic [SLOT_BITS-1:0]                 slot_candidate;

  logic                  commit_valid;
  logic                  commit_alloc;
  logic                  commit_youngest;
  logic [1:0]            commit_engine;
  logic                  commit_link;
  logic [BINS-1:0]       commit_bin;
  logic [SLOT_BITS-1:0]  commit_slot;
  logic [SLOT_BITS-1:0]  commit_prev_slot;
  record_t               commit_record;
  logic                  hold_valid;
  logic [BINS-1:0]       hold_bin;
  logic                  accept_valid;
  logic [ENTRY_BITS-1:0] accept_entry;
  logic [1:0]            accept_engine;
  logic [TAG_BITS-1:0]   accept_tag;
  logic                  overflow_event;
  logic                  bypass_event;
  logic                  bypass_partial_request;
  logic                  bypass_request;
  logic [BIN_BITS-1:0]   bypass_bin;
  record_t               bypass_record;
  logic                  bypass_partial_pushed;
  logic                  bypass_pushed;
  logic                  bypass_consumed;

  spc_tile_match #(
    .BINS (BINS)
  ) u_tile_match (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .pick_valid             (pick_valid),
    .pick_entry             (pick_entry),
    .pick_record            (pick_record),
    .pick_engine            (pick_engine),
    .pick_tag               (pick_tag),
    .pick_counted           (pick_counted),
    .watermark              (watermark),
    .bin_open               (bin_open),
    .bin_held               (bin_held),
    .bin_full               (bin_full),
    .pick_effect            (pick_effect),
    .bin_tile_x             (bin_tile_x),
    .bin_tile_y             (bin_tile_y),
    .bin_youngest           (bin_youngest),
    .bin_list_valid         (bin_list_valid),
    .bin_tail               (bin_tail),
    .bin_candidate_valid    (bin_candidate_valid),
    .bin_candidate          (bin_candidate),
    .slot_candidate_valid   (slot_candidate_valid),
    .slot_candidate         (slot_candidate),
    .tm_valid               (tm_valid),
    .tm_match               (tm_match),
    .commit_valid           (commit_valid),
    .commit_alloc           (commit_alloc),
    .commit_youngest        (commit_youngest),
    .commit_engine          (commit_engine),
    .commit_link            (commit_link),
    .commit_bin             (commit_bin),
    .commit_slot            (commit_slot),
    .commit_prev_slot       (commit_prev_slot),
    .commit_record          (commit_record),
    .hold_valid             (hold_valid),
    .hold_bin               (hold_bin),
    .accept_valid           (accept_valid),
    .accept_entry           (accept_entry),
    .accept_engine          (accept_engine),
    .accept_tag             (accept_tag),
    .fail_valid             (fail_valid),
    .fail_entry             (fail_entry),
    .count_valid            (count_valid),
    .overflow_event         (overflow_event),
    .bypass_event           (bypass_event),
    .bypass_partial_request (bypass_partial_request),
    .bypass_request         (bypass_request),
    .bypass_bin             (bypass_bin),
    .bypass_record          (bypass_record),
    .bypass_partial_pushed  (bypass_partial_pushed),
    .bypass_pushed          (bypass_pushed),
    .bypass_consumed        (bypass_consumed)
  );

  // --------------------------------------------------------------------------
  // Bin write
  // --------------------------------------------------------------------------
  logic                  slots_low;
  logic [BINS-1:0]       bw_bin;
  logic                  bank_write;
  logic [SLOT_BITS-1:0]  bank_address;
  logic [3:0][63:0]      bank_write_data;
  logic [1:0]            desc_write;
  logic [63:0]           desc_write_data;
  logic [SLOT_BITS-1:0]  next_read_slot;
  logic [SLOT_BITS-1:0]  next_read_data;
  logic                  slot_release_valid;
  logic [SLOT_BITS-1:0]  slot_release;

  spc_bin_writer #(
    .BINS (BINS)
  ) u_bin_writer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .tm_valid             (tm_valid),
    .commit_valid         (commit_valid),
    .commit_link          (commit_link),
    .commit_bin           (commit_bin),
    .commit_slot          (commit_slot),
    .commit_prev_slot     (commit_prev_slot),
    .commit_id            (commit_record.prim_id),
    .commit_attr          (commit_record.attr_handle),
    .commit_draw          (commit_record.draw_state),
    .commit_stamp         ({commit_record.stamp_y, commit_record.stamp_x}),
    .commit_coverage      (commit_record.coverage),
    .accept_valid         (accept_valid),
    .accept_entry         (accept_entry),
    .accept_engine        (accept_engine),
    .accept_tag           (accept_tag),
    .slot_release_valid   (slot_release_valid),
    .slot_release         (slot_release),
    .slot_candidate_valid (slot_candidate_valid),
    .slot_candidate       (slot_candidate),
    .slots_low            (slots_low),
    .bw_bin               (bw_bin),
    .bank_write           (bank_write),
    .bank_address         (bank_address),
    .bank_write_data      (bank_write_data),
    .desc_write           (desc_write),
    .desc_write_data      (desc_write_data),
    .next_read_slot       (next_read_slot),
    .next_read_data       (next_read_data),
    .free_valid           (free_valid),
    .free_entry           (free_entry),
    .seq_accept_valid     (seq_accept_valid),
    .seq_accept_engine    (seq_accept_engine),
    .seq_accept_tag       (seq_accept_tag)
  );

  // --------------------------------------------------------------------------
  // Bin table
  // --------------------------------------------------------------------------
  logic                                  job_valid;
  logic [1:0]                            job_type;
  logic [BIN_BITS-1:0]                   job_bin;
  logic                                  job_pop;
  logic [BIN_BITS-1:0]                   select_bin;
  logic [NUM_ENGINES-1:0]                select_list_valid;
  logic [NUM_ENGINES-1:0][SLOT_BITS-1:0] select_head;
  logic [NUM_ENGINES-1:0][SLOT_BITS-1:0] select_tail;
  logic [5:0]                            select_count;
  logic [TILE_COORD_BITS-1:0]            select_tile_x;
  logic [TILE_COORD_BITS-1:0]            select_tile_y;
  logic                                  done_valid;
  logic                                  done_partial;
  logic [BIN_BITS-1:0]                   done_bin;
  logic [NUM_ENGINES-1:0]                done_list_valid;
  logic [NUM_ENGINES-1:0][SLOT_BITS-1:0] done_head;
  logic [5:0]                            done_count;
  logic                                  bin_event;

  spc_bin_table #(
    .BINS (BINS)
  ) u_bin_table (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .watermark              (watermark),
    .release_idle           (release_idle),
    .slots_low              (slots_low),
    .tm_valid               (tm_valid),
    .tm_match               (tm_match),
    .bw_bin                 (bw_bin),
    .commit_valid           (commit_valid),
    .commit_alloc           (commit_alloc),
    .commit_youngest        (commit_youngest),
    .commit_engine          (commit_engine),
    .commit_bin             (commit_bin),
    .commit_slot            (commit_slot),
    .commit_id              (commit_record.prim_id),
    .commit_tile_x          (commit_record.tile_x),
    .commit_tile_y          (commit_record.tile_y),
    .hold_valid             (hold_valid),
    .hold_bin               (hold_bin),
    .bin_open               (bin_open),
    .bin_held               (bin_held),
    .bin_full               (bin_full),
    .pick_effect            (pick_effect),
    .bin_tile_x             (bin_tile_x),
    .bin_tile_y             (bin_tile_y),
    .bin_youngest           (bin_youngest),
    .bin_list_valid         (bin_list_valid),
    .bin_tail               (bin_tail),
    .bin_candidate_valid    (bin_candidate_valid),
    .bin_candidate          (bin_candidate),
    .bypass_partial_request (bypass_partial_request),
    .bypass_request         (bypass_request),
    .bypass_bin             (bypass_bin),
    .bypass_partial_pushed  (bypass_partial_pushed),
    .bypass_pushed          (bypass_pushed),
    .job_valid              (job_valid),
    .job_type               (job_type),
    .job_bin                (job_bin),
    .job_pop                (job_pop),
    .select_bin             (select_bin),
    .select_list_valid      (select_list_valid),
    .select_head            (select_head),
    .select_tail            (select_tail),
    .select_count           (select_count),
    .select_tile_x          (select_tile_x),
    .select_tile_y          (select_tile_y),
    .done_valid             (done_valid),
    .done_partial           (done_partial),
    .done_bin               (done_bin),
    .done_list_valid        (done_list_valid),
    .done_head              (done_head),
    .done_count             (done_count),
    .bin_event              (bin_event)
  );

  // --------------------------------------------------------------------------
  // Wake of waiting records
  // --------------------------------------------------------------------------
  // A freed slot or bin reaches the tile match through the candidate
  // registers one cycle later, and the wake is delayed to match. A candidate
  // that reappears after a skipped cycle also wakes the waiting records.
  logic wake_first;
  logic wake_second;
  logic slot_candidate_seen;
  logic bin_candidate_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_first          <= 1'b0;
      wake_second         <= 1'b0;
      slot_candidate_seen <= 1'b0;
      bin_candidate_seen  <= 1'b0;
    end else begin
      wake_first          <= slot_release_valid | bin_event;
      wake_second         <= wake_first;
      slot_candidate_seen <= slot_candidate_valid;
      bin_candidate_seen  <= bin_candidate_valid;
    end
  end

  assign wake = wake_second
              | (slot_candidate_valid & ~slot_candidate_seen)
              | (bin_candidate_valid & ~bin_candidate_seen);

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic                 read_enable;
  logic [SLOT_BITS-1:0] read_slot;
  logic [3:0][63:0]     bank_read_data;
  logic [1:0][63:0]     desc_read_data;
  logic [3:0][3:0]      bank_coverage;
  logic [1:0][33:0]     desc_word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_bin_bank
    spc_bin_bank u_bin_bank (
      .clk          (clk),
      .read_enable  (read_enable),
      .write_enable (bank_write),
      .address      (bank_write ? bank_address : read_slot),
      .write_data   (bank_write_data[lane]),
      .read_data    (bank_read_data[lane])
    );

    assign bank_coverage[lane] = bank_read_data[lane][3:0];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_desc_bank
    spc_desc_bank u_desc_bank (
      .clk          (clk),
      .read_enable  (read_enable & (read_slot[SLOT_BITS-1] == 1'(bank))),
      .write_enable (desc_write[bank]),
      .address      (bank_write ? bank_address[SLOT_BITS-2:0] : read_slot[SLOT_BITS-2:0]),
      .write_data   (desc_write_data),
      .read_data    (desc_read_data[bank])
    );

    assign desc_word[bank] = desc_read_data[bank][33:0];
  end

  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------
  logic [3:0]        lane_request;
  logic [3:0]        lane_urgent;
  quad_t [3:0]       lane_quad;
  logic [3:0]        lane_grant;

  spc_packer u_packer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .job_valid            (job_valid),
    .job_type             (job_type),
    .job_bin              (job_bin),
    .job_pop              (job_pop),
    .select_bin           (select_bin),
    .select_list_valid    (select_list_valid),
    .select_head          (select_head),
    .select_tail          (select_tail),
    .select_count         (select_count),
    .select_tile_x        (select_tile_x),
    .select_tile_y        (select_tile_y),
    .next_read_slot       (next_read_slot),
    .next_read_data       (next_read_data),
    .bank_write           (bank_write),
    .read_enable          (read_enable),
    .read_slot            (read_slot),
    .bank_coverage        (bank_coverage),
    .desc_word            (desc_word),
    .bypass_record        (bypass_record),
    .bypass_consumed      (bypass_consumed),
    .slot_release_valid   (slot_release_valid),
    .slot_release         (slot_release),
    .done_valid           (done_valid),
    .done_partial         (done_partial),
    .done_bin             (done_bin),
    .done_list_valid      (done_list_valid),
    .done_head            (done_head),
    .done_count           (done_count),
    .quad_request         (lane_request),
    .quad_urgent          (lane_urgent),
    .quad                 (lane_quad),
    .quad_grant           (lane_grant)
  );

  // --------------------------------------------------------------------------
  // Quad link and status
  // --------------------------------------------------------------------------
  logic [2:0][31:0] status;

  spc_quad_out u_quad_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_request   (lane_request),
    .lane_urgent    (lane_urgent),
    .lane_quad      (lane_quad),
    .lane_grant     (lane_grant),
    .quad_valid     (quad_valid),
    .quad_data      (quad_data),
    .quad_credit    (quad_credit),
    .overflow_event (overflow_event),
    .bypass_event   (bypass_event),
    .status         (status)
  );

  // --------------------------------------------------------------------------
  // Register ring node
  // --------------------------------------------------------------------------
  spc_ring_node #(
    .CFG_BITS     (5),
    .CFG_RESET    (RELEASE_IDLE_RESET),
    .STATUS_WORDS (3)
  ) u_ring_node (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit),
    .config_core    (config_core),
    .config_loaded  (),
    .config_update  (config_update),
    .status_core    (status)
  );

endmodule

// ============================================================================
// spc_ring_node.sv : register ring node with configuration crossing
// ============================================================================

module spc_ring_node
  import spc_pkg::*;
#(
  parameter int                  CFG_BITS     = 4,
  parameter logic [CFG_BITS-1:0] CFG_RESET    = '0,
  parameter int                  STATUS_WORDS = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,

  input  logic                          ring_in_valid,
  input  flit_t                         ring_in_flit,
  output logic                          ring_out_valid,
  output flit_t                         ring_out_flit,

  output logic [CFG_BITS-1:0]           config_core,
  output logic                          config_loaded,
  output logic                          config_update,
  input  logic [STATUS_WORDS-1:0][31:0] status_core
);

  // --------------------------------------------------------------------------
  // Ring domain state
  // --------------------------------------------------------------------------
  logic [CFG_BITS-1:0]           cfg;
  logic [CFG_BITS-1:0]           cfg_held;
  logic                          dirty;
  logic                          load_ack;
  logic                          snap_req;
  logic [STATUS_WORDS-1:0][31:0] status_ring;

  // --------------------------------------------------------------------------
  // Core domain state
  // --------------------------------------------------------------------------
  logic                          load_req;
  logic                          load_pending;
  logic                          snap_ack;
  logic [STATUS_WORDS-1:0][31:0] status_held;

  // --------------------------------------------------------------------------
  // Crossing control bits
  // --------------------------------------------------------------------------
  logic load_req_ring;
  logic snap_ack_ring;
  logic dirty_core;
  logic load_ack_core;
  logic snap_req_core;

  spc_sync u_sync_load_req (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (load_req),
    .q     (load_req_ring)
  );

  spc_sync u_sync_snap_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_ring)
  );

  spc_sync u_sync_dirty (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dirty),
    .q     (dirty_core)
  );

  // Starts as set, so that after a core reset the core waits for the
  // acknowledge of an earlier load to drop before it requests a new one.
  spc_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_load_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (load_ack),
    .q     (load_ack_core)
  );

  spc_sync u_sync_snap_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req),
    .q     (snap_req_core)
  );

  // --------------------------------------------------------------------------
  // Flit service
  // --------------------------------------------------------------------------
  logic        serve;
  logic        config_write;
  logic [31:0] read_data;
  flit_t       flit_next;

  assign serve        = ring_in_valid && !ring_in_flit.response && (ring_in_flit.hop == 4'd0);
  assign config_write = serve && ring_in_flit.write && (ring_in_flit.address == 4'(0));

  always_comb begin
    read_data = '0;
    if (ring_in_flit.address == 4'(0)) begin
      read_data[CFG_BITS-1:0] = cfg;
    end
    for (int word = 0; word < STATUS_WORDS; word++) begin
      if (ring_in_flit.address == 4'(word + 1)) begin
        read_data = status_ring[word];
      end
    end
  end

  always_comb begin
    flit_next = ring_in_flit;
    if (!ring_in_flit.response) begin
      if (ring_in_flit.hop == 4'd0) begin
        flit_next.response = 1'b1;
        if (!ring_in_flit.write) begin
          flit_next.data = read_data;
        end
      end else begin
        flit_next.hop = ring_in_flit.hop - 4'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
    ring_out_flit <= flit_next;
  end

  // --------------------------------------------------------------------------
  // Configuration registers and load handshake, ring side
  // --------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cfg      <= CFG_RESET;
      cfg_held <= CFG_RESET;
      dirty    <= 1'b1;
      load_ack <= 1'b0;
    end else begin
      if (config_write) begin
        cfg <= ring_in_flit.data[CFG_BITS-1:0];
      end

      // A write in the capture cycle keeps dirty set, so another load follows
      if (load_req_ring && !load_ack) begin
        cfg_held <= cfg;
        load_ack <= 1'b1;
        dirty    <= config_write;
      end else begin
        if (config_write) begin
          dirty <= 1'b1;
        end
        if (!load_req_ring) begin
          load_ack <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration load, core side
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_req      <= 1'b0;
      load_pending  <= 1'b1;
      config_core   <= CFG_RESET;
      config_loaded <= 1'b0;
      config_update <= 1'b0;
    end else begin
      config_update <= 1'b0;
      if (load_req && load_ack_core) begin
        config_core   <= cfg_held;
        config_loaded <= 1'b1;
        config_update <= 1'b1;
        load_req      <= 1'b0;
      end else if (!load_req && !load_ack_core && (dirty_core || load_pending)) begin
        load_req     <= 1'b1;
        load_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot handshake
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_ack    <= 1'b0;
      status_held <= '0;
    end else if (snap_req_core && !snap_ack) begin
      snap_ack    <= 1'b1;
      status_held <= status_core;
    end else if (!snap_req_core) begin
      snap_ack <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snap_req <= 1'b0;
    end else if (!snap_req && !snap_ack_ring) begin
      snap_req <= 1'b1;
    end else if (snap_req && snap_ack_ring) begin
      snap_req <= 1'b0;
    end
  end

  // The held snapshot is copied during ring reset as well, so a read in the
  // first cycle after that reset returns the core counters and not zero. The
  // core changes status_held only on a request, and none is raised while the
  // ring is in reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || (snap_req && snap_ack_ring)) begin
      status_ring <= status_held;
    end
  end

endmodule

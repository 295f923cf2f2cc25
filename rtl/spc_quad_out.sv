// ============================================================================
// spc_quad_out.sv : Quad link to the top and slice counters
// ============================================================================

module spc_quad_out
  import spc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        lane_request,
  input  logic [3:0]        lane_urgent,
  input  quad_t [3:0]       lane_quad,
  output logic [3:0]        lane_grant,

  output logic              quad_valid,
  output logic [QUAD_BITS-1:0] quad_data,
  input  logic              quad_credit,

  input  logic              overflow_event,
  input  logic              bypass_event,
  output logic [2:0][31:0]  status
);

  localparam int CREDIT_BITS = $clog2(QUAD_CREDITS) + 1;

  // --------------------------------------------------------------------------
  // Lane arbitration
  // --------------------------------------------------------------------------
  logic [CREDIT_BITS-1:0] credits;
  logic [1:0]             turn;
  logic                   send;
  logic [1:0]             send_lane;

  // A lane whose record waits on a closed quad goes ahead of the drains
  always_comb begin
    logic       found;
    logic [3:0] eligible;
    found     = 1'b0;
    send_lane = turn;
    eligible  = (|lane_urgent) ? lane_urgent : lane_request;
    for (int i = 0; i < 4; i++) begin
      if (eligible[2'(turn + 2'(i))] && !found) begin
        send_lane = 2'(turn + 2'(i));
        found     = 1'b1;
      end
    end
    send       = found & (credits != '0);
    lane_grant = send ? (4'b0001 << send_lane) : 4'b0000;
  end

  // --------------------------------------------------------------------------
  // Link register and credits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      credits    <= CREDIT_BITS'(QUAD_CREDITS);
      turn       <= '0;
    end else begin
      quad_valid <= send;
      credits    <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(quad_credit);
      if (send) begin
        turn <= send_lane + 2'd1;
      end
    end
  end

  logic data_clk;

  spc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    quad_data <= lane_quad[send_lane];
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [31:0] overflow_count;
  logic [31:0] bypass_count;
  logic [31:0] quad_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count <= '0;
      bypass_count   <= '0;
      quad_count     <= '0;
    end else begin
      overflow_count <= overflow_count + 32'(overflow_event);
      bypass_count   <= bypass_count + 32'(bypass_event);
      quad_count     <= quad_count + 32'(quad_valid);
    end
  end

  assign status[SLICE_REG_OVERFLOW - 1] = overflow_count;
  assign status[SLICE_REG_BYPASS - 1]   = bypass_count;
  assign status[SLICE_REG_QUADS - 1]    = quad_count;

endmodule

// ============================================================================
// spc_pack_lane.sv : Open quads of one packer lane
// ============================================================================

module spc_pack_lane
  import spc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       in_valid,
  input  logic                       in_flush,
  input  logic                       in_commit,
  input  logic [3:0]                 in_coverage,
  input  logic [1:0]                 in_stamp,
  input  logic [ID_BITS-1:0]         in_prim_id,
  input  logic [ATTR_BITS-1:0]       in_attr,
  input  logic [DRAW_BITS-1:0]       in_draw,
  input  logic [TILE_COORD_BITS-1:0] in_tile_x,
  input  logic [TILE_COORD_BITS-1:0] in_tile_y,
  output logic                       in_ready,

  output logic                       out_request,
  output logic                       out_urgent,
  output quad_t                      out_quad,
  input  logic                       out_grant
);

  // --------------------------------------------------------------------------
  // Open quad per stamp position
  // --------------------------------------------------------------------------
  // A flush marks the open quads of the finished bin as closing and keeps
  // their tile. They drain to the link while the next bin is packed, and a
  // new fragment for a closing position waits until that quad is granted.
  logic [3:0]                 open_valid;
  logic [3:0]                 closing;
  logic [3:0][3:0]            open_coverage;
  logic [3:0][DRAW_BITS-1:0]  open_draw;
  quad_pixel_t [3:0][3:0]     open_pixel;
  logic [TILE_COORD_BITS-1:0] closing_tile_x;
  logic [TILE_COORD_BITS-1:0] closing_tile_y;

  logic       record_valid;
  logic       conflict;
  logic       sent;
  logic       emit_record;
  logic       drain;
  logic       record_write;
  logic       flush_commit;
  logic [3:0] drain_select;
  logic [1:0] drain_position;
  logic [1:0] out_position;

  assign record_valid = in_valid & ~in_flush & (in_coverage != 4'd0);
  assign conflict     = open_valid[in_stamp]
                      & (closing[in_stamp]
                         | ((open_coverage[in_stamp] & in_coverage) != 4'd0)
                         | (open_draw[in_stamp] != in_draw));
  assign emit_record  = record_valid & conflict & ~sent;
  assign drain        = |closing;
  assign out_request  = emit_record | drain;
  assign out_urgent   = emit_record;
  assign flush_commit = in_commit & in_flush;

  always_comb begin
    logic found;
    found          = 1'b0;
    drain_select   = '0;
    drain_position = '0;
    for (int s = 0; s < 4; s++) begin
      if (closing[s] && !found) begin
        drain_select[s] = 1'b1;
        drain_position  = 2'(s);
        found           = 1'b1;
      end
    end
  end

  // The waiting record goes first, so the pipeline moves again
  assign out_position = emit_record ? in_stamp : drain_position;

  always_comb begin
    record_write = record_valid & ((emit_record & out_grant) | (in_commit & ~conflict & ~sent));
    if (in_flush) begin
      in_ready = ~drain;
    end else begin
      in_ready = sent | ~conflict | (in_coverage == 4'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Position state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= '0;
      closing    <= '0;
      sent       <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (record_write && in_stamp == 2'(s)) begin
          open_valid[s] <= 1'b1;
          closing[s]    <= 1'b0;
        end else if (out_grant && !emit_record && drain_select[s]) begin
          open_valid[s] <= 1'b0;
          closing[s]    <= 1'b0;
        end else if (flush_commit) begin
          closing[s] <= open_valid[s];
        end
      end
      if (in_commit) begin
        sent <= 1'b0;
      end else if (emit_record && out_grant) begin
        sent <= 1'b1;
      end
    end
  end

  logic tile_clk;

  spc_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (flush_commit | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    closing_tile_x <= in_tile_x;
    closing_tile_y <= in_tile_y;
  end

  for (genvar s = 0; s < 4; s++) begin : g_position
    logic                 gated_clk;
    logic [3:0]           coverage_q;
    logic [DRAW_BITS-1:0] draw_q;
    quad_pixel_t [3:0]    pixel_q;

    spc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((record_write & (in_stamp == 2'(s))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      draw_q <= in_draw;
      if (conflict || !open_valid[s]) begin
        coverage_q <= in_coverage;
      end else begin
        coverage_q <= coverage_q | in_coverage;
      end
    end

    // Pixel fields load only when covered. Uncovered ones are zeroed when
    // the quad word is built.
    for (genvar p = 0; p < 4; p++) begin : g_pixel
      logic        pixel_clk;
      quad_pixel_t field_q;

      spc_clock_gate u_pixel_gate (
        .clk         (clk),
        .enable      ((record_write & (in_stamp == 2'(s)) & in_coverage[p]) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
      );

      always_ff @(posedge pixel_clk) begin
        field_q <= '{attr_handle: in_attr, prim_id: in_prim_id};
      end

      assign pixel_q[p] = field_q;
    end

    assign open_coverage[s] = coverage_q;
    assign open_draw[s]     = draw_q;
    assign open_pixel[s]    = pixel_q;
  end

  // --------------------------------------------------------------------------
  // Quad word
  // --------------------------------------------------------------------------
  always_comb begin
    out_quad          = '0;
    out_quad.coverage = open_coverage[out_position];
    out_quad.quad_x   = {out_position[0], 1'(LANE & 1)};
    out_quad.quad_y   = {out_position[1], 1'(LANE >> 1)};
    out_quad.tile_x   = closing[out_position] ? closing_tile_x : in_tile_x;
    out_quad.tile_y   = closing[out_position] ? closing_tile_y : in_tile_y;
    for (int p = 0; p < 4; p++) begin
      if (open_coverage[out_position][p]) begin
        out_quad.pixel[p] = open_pixel[out_position][p];
      end
    end
  end

endmodule

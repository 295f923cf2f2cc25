// ============================================================================
// spc_coarse_mode.sv : Coarse-pixel reduction and mode wait of the packer
// ============================================================================

module spc_coarse_mode
  import spc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            job_coarse,
  input  logic [3:0][3:0] in_coverage,
  input  logic            load,
  input  logic            load_fragment,
  output logic [3:0][3:0] out_coverage,
  output logic            mode_wait,

  input  logic            lane_valid,
  input  logic [3:0]      lane_draining,
  output logic            lane_coarse
);

  // Mode of the quads that the lanes hold, from the last fragment
  logic quads_coarse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_coarse  <= 1'b0;
      quads_coarse <= 1'b0;
    end else if (load) begin
      lane_coarse <= job_coarse;
      if (load_fragment) begin
        quads_coarse <= job_coarse;
      end
    end
  end

  // A fragment of the other mode waits until no lane holds a quad, because a
  // coarse quad spans the pixels of all four lanes. Flushes of empty jobs
  // between them leave the held mode as it is.
  assign mode_wait = (job_coarse != quads_coarse) & (lane_valid | (|lane_draining));

  // Coarse pixel l of a stamp is the OR of lane l, and lane 0 takes the stamp
  always_comb begin
    out_coverage = in_coverage;
    if (job_coarse) begin
      out_coverage = '0;
      for (int lane = 0; lane < 4; lane++) begin
        out_coverage[0][lane] = |in_coverage[lane];
      end
    end
  end

endmodule

// ============================================================================
// spc_sync.sv : two-flop synchronizer
// ============================================================================

module spc_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1_reg;
  logic stage2_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_reg <= RESET_VALUE;
      stage2_reg <= RESET_VALUE;
    end else begin
      stage1_reg <= d;
      stage2_reg <= stage1_reg;
    end
  end

  assign q = stage2_reg;

endmodule

// ============================================================================
// spc_reset_pipe.sv : reset synchronizer and equal-latency pipeline
// ============================================================================

module spc_reset_pipe #(
  parameter int STAGES = spc_pkg::RESET_PIPE_STAGES
) (
  input  logic clk,
  input  logic reset_pin_n,
  output logic rst_n
);

  logic synchronized_n;
  logic [STAGES-1:0] pipe_q;

  // The synchronizer has no reset of its own, so its power-up value settles
  // only while the pin is held low.
  spc_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reset_pin_n),
    .q     (synchronized_n)
  );

  always_ff @(posedge clk) begin
    pipe_q[0] <= synchronized_n;
    for (int stage = 1; stage < STAGES; stage++) begin
      pipe_q[stage] <= pipe_q[stage-1];
    end
  end

  assign rst_n = pipe_q[STAGES-1];

endmodule

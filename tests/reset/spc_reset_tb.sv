// ============================================================================
// spc_reset_tb.sv : netlist outputs known after reset from all-X
// ============================================================================

`timescale 1ns/10ps

module spc_reset_tb;

  localparam realtime CORE_PERIOD  = 1.0;
  localparam realtime RING_PERIOD  = 4.0;
  localparam int      RESET_CYCLES = 16;
  localparam int      RUN_CYCLES   = 16;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
`ifdef RESET_TOP
  localparam int CORE_OUTPUTS = 8;

  wire [3:0] ge_credit;
  wire [3:0] qd_valid;
  wire       ring_out_valid;

  spc_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ge0_valid      (1'b0),
    .ge1_valid      (1'b0),
    .ge2_valid      (1'b0),
    .ge3_valid      (1'b0),
    .ge0_record     (128'd0),
    .ge1_record     (128'd0),
    .ge2_record     (128'd0),
    .ge3_record     (128'd0),
    .ge0_credit     (ge_credit[0]),
    .ge1_credit     (ge_credit[1]),
    .ge2_credit     (ge_credit[2]),
    .ge3_credit     (ge_credit[3]),
    .qd0_valid      (qd_valid[0]),
    .qd1_valid      (qd_valid[1]),
    .qd2_valid      (qd_valid[2]),
    .qd3_valid      (qd_valid[3]),
    .qd0_ready      (1'b1),
    .qd1_ready      (1'b1),
    .qd2_ready      (1'b1),
    .qd3_ready      (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_flit   (42'd0),
    .qd0_quad       (),
    .qd1_quad       (),
    .qd2_quad       (),
    .qd3_quad       (),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (),
    .scan_en        (1'b0),
    .scan_in        (57'd0),
    .scan_out       ()
  );

  wire [CORE_OUTPUTS-1:0] core_outputs = {qd_valid, ge_credit};

  function automatic string core_output_name(int index);
    return index < 4 ? $sformatf("ge%0d_credit", index) : $sformatf("qd%0d_valid", index - 4);
  endfunction
`else
  localparam int CORE_OUTPUTS = 4;

  wire rec_credit;
  wire rec_credit_reserved;
  wire seq_accept_valid;
  wire quad_valid;
  wire ring_out_valid;

  spc_slice dut (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .rec_valid           (1'b0),
    .rec_record          (128'd0),
    .rec_engine          (2'd0),
    .rec_tag             (5'd0),
    .rec_reserved        (1'b0),
    .rec_credit          (rec_credit),
    .rec_credit_reserved (rec_credit_reserved),
    .seq_watermark       (16'd0),
    .seq_accept_valid    (seq_accept_valid),
    .seq_accept_engine   (),
    .seq_accept_tag      (),
    .quad_valid          (quad_valid),
    .quad_data           (),
    .quad_credit         (1'b0),
    .ring_in_valid       (1'b0),
    .ring_in_flit        (42'd0),
    .ring_out_valid      (ring_out_valid),
    .ring_out_flit       (),
    .scan_en             (1'b0),
    .scan_in             (7'd0),
    .scan_out            ()
  );

  wire [CORE_OUTPUTS-1:0] core_outputs = {quad_valid, seq_accept_valid, rec_credit_reserved, rec_credit};

  function automatic string core_output_name(int index);
    case (index)
      0:       return "rec_credit";
      1:       return "rec_credit_reserved";
      2:       return "seq_accept_valid";
      default: return "quad_valid";
    endcase
  endfunction
`endif

  // --------------------------------------------------------------------------
  // Reset sequence and checks
  // --------------------------------------------------------------------------
  int core_unknown [CORE_OUTPUTS];
  int ring_unknown;
  int core_samples;
  int ring_samples;
  bit checking;

  // Every flop starts unknown. Both resets are held for RESET_CYCLES of the
  // ring clock, which covers the synchronizer and reset pipeline of the top.
  // The checks are switched on a rising core edge, which no sampling edge
  // shares.
  initial begin
    int failed;

    $timeformat(-9, 1, " ns", 0);
    rst_n        = 1'b0;
    ring_rst_n   = 1'b0;
    checking     = 1'b0;
    core_samples = 0;
    ring_samples = 0;
    ring_unknown = 0;
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      core_unknown[index] = 0;
    end

    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset: released at %0t after %0d ring cycles", $time, RESET_CYCLES);
    @(posedge clk);
    checking = 1'b1;

    repeat (RUN_CYCLES) @(posedge ring_clk);
    @(posedge clk);
    checking = 1'b0;

    // Results
    failed = 0;
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (core_unknown[index] != 0) begin
        $error("reset: %s unknown in %0d cycles", core_output_name(index), core_unknown[index]);
        failed++;
      end
    end
    if (ring_unknown != 0) begin
      $error("reset: ring_out_valid unknown in %0d cycles", ring_unknown);
      failed++;
    end
    if (core_samples == 0 || ring_samples == 0) begin
      $error("reset: no outputs sampled");
      failed++;
    end
    if (failed != 0) begin
      $fatal(1, "RESET FAIL %0d outputs unknown after reset", failed);
    end
    $display("RESET PASS %0d core outputs over %0d cycles, ring_out_valid over %0d cycles",
             CORE_OUTPUTS, core_samples, ring_samples);
    $finish;
  end

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if ($isunknown(core_outputs[index])) begin
          if (core_unknown[index] == 0) begin
            $display("reset: %s is %b at %0t", core_output_name(index), core_outputs[index], $time);
          end
          core_unknown[index]++;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        if (ring_unknown == 0) begin
          $display("reset: ring_out_valid is %b at %0t", ring_out_valid, $time);
        end
        ring_unknown++;
      end
    end
  end

endmodule

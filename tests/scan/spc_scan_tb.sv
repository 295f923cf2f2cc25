// ============================================================================
// spc_scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/10ps

module spc_scan_tb;

  // Chain lengths and polarity, written per netlist by scan_chains.py
  `include "scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int      WALK_START   = 32;
  localparam int      WALK_SPAN    = 64;
  localparam int      TAIL_CYCLES  = 16;
  localparam int      REPORT_LIMIT = 4;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + WALK_START + WALK_SPAN + TAIL_CYCLES;

  // 0011 repeated, phase set by the chain, and one walking one per chain at
  // its own position, so that a chain of the wrong length or two crossed
  // chains are told apart.
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle >= WALK_START && cycle < WALK_START + WALK_SPAN) begin
      return (cycle - WALK_START) == (chain % WALK_SPAN);
    end
    return ((cycle + chain) >> 1) & 1;
  endfunction

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                   shift_clock = 1'b0;
  logic                   scan_en;
  logic [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

`ifdef SCAN_TOP
  spc_top dut (
    .clk            (shift_clock),
    .ring_clk       (shift_clock),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .ge0_valid      (1'b0),
    .ge1_valid      (1'b0),
    .ge2_valid      (1'b0),
    .ge3_valid      (1'b0),
    .ge0_record     (128'd0),
    .ge1_record     (128'd0),
    .ge2_record     (128'd0),
    .ge3_record     (128'd0),
    .qd0_ready      (1'b1),
    .qd1_ready      (1'b1),
    .qd2_ready      (1'b1),
    .qd3_ready      (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_flit   (42'd0),
    .ge0_credit     (),
    .ge1_credit     (),
    .ge2_credit     (),
    .ge3_credit     (),
    .qd0_valid      (),
    .qd1_valid      (),
    .qd2_valid      (),
    .qd3_valid      (),
    .qd0_quad       (),
    .qd1_quad       (),
    .qd2_quad       (),
    .qd3_quad       (),
    .ring_out_valid (),
    .ring_out_flit  (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  spc_slice dut (
    .clk                 (shift_clock),
    .ring_clk            (shift_clock),
    .rst_n               (1'b1),
    .ring_rst_n          (1'b1),
    .rec_valid           (1'b0),
    .rec_record          (128'd0),
    .rec_engine          (2'd0),
    .rec_tag             (5'd0),
    .rec_reserved        (1'b0),
    .seq_watermark       (16'd0),
    .quad_credit         (1'b0),
    .ring_in_valid       (1'b0),
    .ring_in_flit        (42'd0),
    .rec_credit          (),
    .rec_credit_reserved (),
    .seq_accept_valid    (),
    .seq_accept_engine   (),
    .seq_accept_tag      (),
    .quad_valid          (),
    .quad_data           (),
    .ring_out_valid      (),
    .ring_out_flit       (),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  int checked    [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  // Inputs change and outputs are sampled on the falling edge, half a period
  // away from the capturing edge.
  initial begin
    int   failed;
    logic expected;

    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      checked[chain]    = 0;
      mismatches[chain] = 0;
      scan_in[chain]    = pattern_bit(chain, 0);
    end
    $display("scan: %0d chains, %0d shift cycles of %0.1f ns", CHAIN_COUNT, SHIFT_CYCLES, SHIFT_PERIOD);

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle + 1 >= CHAIN_LENGTH[chain]) begin
          expected = pattern_bit(chain, cycle + 1 - CHAIN_LENGTH[chain]) ^ CHAIN_INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("scan: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle + 1);
      end
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d  length %5d  inverting %0d  bits checked %5d  mismatches %5d",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERT[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < WALK_START + WALK_SPAN) begin
        $error("scan: chain %0d failed", chain);
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "SCAN FAIL %0d of %0d chains", failed, CHAIN_COUNT);
    end
    $display("SCAN PASS %0d chains, longest %0d flops", CHAIN_COUNT, longest_chain());
    $finish;
  end

endmodule

// ============================================================================
// spc_out_merge.sv : two slice quad links onto one quad port
// ============================================================================

module spc_out_merge
  import spc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [1:0]                            link_valid,
  input  logic [1:0][QUAD_BITS-1:0]             link_quad,
  output logic [1:0]                            link_credit,

  output logic                                  qd_valid,
  output logic [QUAD_BITS-1:0]                  qd_quad,
  input  logic                                  qd_ready
);

  // Bits [127:124] of a quad are zero and are not stored
  localparam int STORED_BITS = QUAD_BITS - 4;
  localparam int DEPTH       = QUAD_CREDITS;
  localparam int LEVEL_BITS  = 4;

  // --------------------------------------------------------------------------
  // Link buffers, one entry per quad credit
  // --------------------------------------------------------------------------
  logic [1:0][DEPTH-1:0]                  write_slot;
  logic [1:0][DEPTH-1:0]                  read_slot;
  logic [1:0][LEVEL_BITS-1:0]             level;
  logic [1:0][DEPTH-1:0][STORED_BITS-1:0] buffer;
  logic [1:0][STORED_BITS-1:0]            head;
  logic [1:0]                             pop;

  for (genvar link = 0; link < 2; link++) begin : g_link
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic                   slot_clk;
      logic [STORED_BITS-1:0] quad;

      spc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((link_valid[link] && write_slot[link][slot]) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        quad <= link_quad[link][STORED_BITS-1:0];
      end

      assign buffer[link][slot] = quad;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot[link] <= DEPTH'(1);
        read_slot[link]  <= DEPTH'(1);
        level[link]      <= '0;
      end else begin
        if (link_valid[link]) begin
          write_slot[link] <= {write_slot[link][DEPTH-2:0], write_slot[link][DEPTH-1]};
        end
        if (pop[link]) begin
          read_slot[link] <= {read_slot[link][DEPTH-2:0], read_slot[link][DEPTH-1]};
        end
        level[link] <= level[link] + LEVEL_BITS'(link_valid[link]) - LEVEL_BITS'(pop[link]);
      end
    end

    always_comb begin
      head[link] = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (read_slot[link][slot]) begin
          head[link] = head[link] | buffer[link][slot];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin pop into the skid stage
  // --------------------------------------------------------------------------
  logic [1:0]             waiting;
  logic                   prefer_second;
  logic                   skid_valid;
  logic                   take;
  logic [STORED_BITS-1:0] take_quad;

  assign waiting   = {level[1] != '0, level[0] != '0};
  assign pop[0]    = !skid_valid && waiting[0] && (!waiting[1] || !prefer_second);
  assign pop[1]    = !skid_valid && waiting[1] && (!waiting[0] || prefer_second);
  assign take      = |pop;
  assign take_quad = pop[1] ? head[1] : head[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_second <= 1'b0;
      link_credit   <= '0;
    end else begin
      if (take) begin
        prefer_second <= pop[0];
      end
      link_credit <= pop;
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer and port register
  // --------------------------------------------------------------------------
  // The pop does not depend on qd_ready, so the port input reaches only the
  // enables of these two registers.
  logic                   out_valid;
  logic [STORED_BITS-1:0] out_quad;
  logic [STORED_BITS-1:0] skid_quad;
  logic                   out_open;
  logic                   out_load;
  logic                   skid_load;
  logic                   out_clk;
  logic                   skid_clk;

  assign out_open  = !out_valid || qd_ready;
  assign out_load  = out_open && (skid_valid || take);
  assign skid_load = take && !out_open;

  spc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  spc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_quad <= skid_valid ? skid_quad : take_quad;
  end

  always_ff @(posedge skid_clk) begin
    skid_quad <= take_quad;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_open) begin
        out_valid <= skid_valid || take;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (out_open) begin
        skid_valid <= 1'b0;
      end
    end
  end

  assign qd_valid = out_valid;
  assign qd_quad  = {4'b0, out_quad};

endmodule

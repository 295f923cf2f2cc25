// ============================================================================
// spc_ring_agent.sv : register ring driver and response checker
// ============================================================================

module spc_ring_agent (
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [41:0] ring_in_flit,
  input  logic        ring_out_valid,
  input  logic [41:0] ring_out_flit
);

  localparam int RING_LATENCY = 10;

  longint       cycle         = 0;
  longint       fall_cycle    = 0;
  longint       rise_cycle    = -1;
  longint       hold_until    = 0;
  bit           pin_low       = 1'b1;
  int           next_ticket   = 0;

  // --------------------------------------------------------------------------
  // Shadow of the configuration registers in the ring domain
  // --------------------------------------------------------------------------
  logic [3:0]   top_config    = 4'b0100;
  logic [5:0]   slice_config[8];

  // --------------------------------------------------------------------------
  // Flits to send and responses due
  // --------------------------------------------------------------------------
  logic [41:0]  send_flit[$];
  int           send_ticket[$];
  longint       due_cycle[$];
  logic [41:0]  due_flit[$];
  bit           due_data_known[$];
  int           due_ticket[$];
  logic [31:0]  result_data[int];
  int           probe_tickets[$];

  initial begin
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_flit  = '0;
    foreach (slice_config[s])
      slice_config[s] = 6'd8;
  end

  function automatic logic [41:0] make_flit(bit write, int hop, int address, logic [31:0] data);
    return {1'b0, write, 4'(hop), 4'(address), data};
  endfunction

  // Response expected from the ring, and the shadow updated as the node will
  function automatic logic [41:0] expected_response(logic [41:0] flit, output bit data_known);
    logic [41:0] response;
    int          hop;
    int          address;
    response   = flit;
    hop        = flit[39:36];
    address    = flit[35:32];
    data_known = 1'b1;
    if (flit[41])
      return response;
    if (hop > 8) begin
      response[39:36] = 4'(hop - 9);
      return response;
    end
    response[39:36] = 4'd0;
    response[41]    = 1'b1;
    if (flit[40]) begin
      if (address == 0 && hop == 0)
        top_config = flit[3:0];
      else if (address == 0)
        slice_config[hop - 1] = flit[5:0];
    end else if (address == 0) begin
      response[31:0] = (hop == 0) ? 32'(top_config) : 32'(slice_config[hop - 1]);
    end else if (address <= 3) begin
      data_known = 1'b0;
    end else begin
      response[31:0] = '0;
    end
    return response;
  endfunction

  // --------------------------------------------------------------------------
  // Ring clock edge
  // --------------------------------------------------------------------------
  always @(posedge ring_clk) begin
    logic [41:0] expected;
    bit          in_window;

    in_window = (cycle >= fall_cycle + 7) && (pin_low || cycle <= rise_cycle + 4);

    // output check
    if (in_window) begin
      if (ring_out_valid !== 1'b0)
        spc_tb_report::error("ring_out_valid asserted during ring reset");
    end else if (cycle >= 7) begin
      if ($isunknown(ring_out_valid)) begin
        spc_tb_report::error("ring_out_valid is unknown");
      end else if (due_cycle.size() > 0 && due_cycle[0] == cycle) begin
        expected = due_flit[0];
        if (ring_out_valid !== 1'b1) begin
          spc_tb_report::error($sformatf("ring: no response to flit %h", expected));
        end else if (ring_out_flit[41:32] !== expected[41:32] ||
                     (due_data_known[0] && ring_out_flit[31:0] !== expected[31:0]) ||
                     $isunknown(ring_out_flit)) begin
          spc_tb_report::error($sformatf("ring: response %h, expected %h%s", ring_out_flit, expected,
                                         due_data_known[0] ? "" : " (data not compared)"));
        end
        result_data[due_ticket[0]] = ring_out_flit[31:0];
        void'(due_cycle.pop_front());
        void'(due_flit.pop_front());
        void'(due_data_known.pop_front());
        void'(due_ticket.pop_front());
      end else if (ring_out_valid === 1'b1) begin
        spc_tb_report::error($sformatf("ring: unexpected flit %h", ring_out_flit));
      end
    end

    // input drive
    ring_in_valid <= 1'b0;
    ring_in_flit  <= '0;
    if (send_flit.size() > 0 && cycle >= hold_until) begin
      bit known;
      ring_in_valid <= 1'b1;
      ring_in_flit  <= send_flit[0];
      if (send_ticket[0] >= 0) begin
        expected = expected_response(send_flit[0], known);
        due_cycle.push_back(cycle + RING_LATENCY);
        due_flit.push_back(expected);
        due_data_known.push_back(known);
        due_ticket.push_back(send_ticket[0]);
      end
      void'(send_flit.pop_front());
      void'(send_ticket.pop_front());
    end

    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Accesses
  // --------------------------------------------------------------------------
  task automatic post(input logic [41:0] flit, input bit respond, output int ticket);
    ticket = respond ? next_ticket : -1;
    if (respond)
      next_ticket++;
    send_flit.push_back(flit);
    send_ticket.push_back(ticket);
  endtask

  task automatic collect(input int ticket, output logic [31:0] data);
    while (!result_data.exists(ticket))
      @(posedge ring_clk);
    data = result_data[ticket];
    result_data.delete(ticket);
  endtask

  task automatic write(input int hop, input int address, input logic [31:0] data);
    int          ticket;
    logic [31:0] ignored;
    post(make_flit(1'b1, hop, address, data), 1'b1, ticket);
    collect(ticket, ignored);
  endtask

  task automatic read(input int hop, input int address, output logic [31:0] data);
    int ticket;
    post(make_flit(1'b0, hop, address, 32'h0), 1'b1, ticket);
    collect(ticket, data);
  endtask

  task automatic settle();
    while (send_flit.size() > 0 || due_cycle.size() > 0)
      @(posedge ring_clk);
  endtask

  // --------------------------------------------------------------------------
  // Ring reset
  // --------------------------------------------------------------------------
  task automatic release_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    pin_low    = 1'b0;
    rise_cycle = cycle;
    hold_until = cycle + 3;
  endtask

  // Flits sent while the reset is asserted are dropped. The synchronized reset
  // ends 4 edges after the pin, so the access posted at rise+3 is the first
  // one a node can take. With probe_slices, reads of every slice's CONFIG
  // follow that access back to back, and their tickets go to probe_tickets.
  task automatic reset_ring(input int cycles, input bit probe, input bit probe_slices = 1'b0);
    int ticket;
    settle();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    pin_low    = 1'b1;
    fall_cycle = cycle;
    repeat (7)
      @(negedge ring_clk);
    top_config = 4'b0100;
    foreach (slice_config[s])
      slice_config[s] = 6'd8;
    if (probe) begin
      post(make_flit(1'b1, 0, 0, 32'h3), 1'b0, ticket);
      post(make_flit(1'b0, 4, 1, 32'h0), 1'b0, ticket);
    end
    repeat (cycles - 7)
      @(negedge ring_clk);
    while (send_flit.size() > 0)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    pin_low    = 1'b0;
    rise_cycle = cycle;
    hold_until = cycle + 3;
    if (probe)
      post(make_flit(1'b0, 0, 0, 32'h0), 1'b1, ticket);
    probe_tickets.delete();
    if (probe_slices)
      for (int hop = 1; hop <= 8; hop++) begin
        post(make_flit(1'b0, hop, 0, 32'h0), 1'b1, ticket);
        probe_tickets.push_back(ticket);
      end
    settle();
  endtask
endmodule

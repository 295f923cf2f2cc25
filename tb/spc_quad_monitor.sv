// ============================================================================
// spc_quad_monitor.sv : quad port monitor and ready driver
// ============================================================================

class spc_quad_monitor;
  int             port;
  spc_ref_model   model;
  spc_random      random;
  int             ready_percent;
  bit             ready;
  bit             held_valid;
  logic [127:0]   held_quad;
  longint         stall_cycles;

  function new(int port, spc_ref_model model, spc_random random);
    this.port     = port;
    this.model    = model;
    this.random   = random;
    ready_percent = 100;
    ready         = 1'b1;
    held_valid    = 1'b0;
    held_quad     = '0;
    stall_cycles  = 0;
  endfunction

  function void forget();
    held_valid = 1'b0;
  endfunction

  function void clock(logic valid, logic [127:0] quad);
    if ($isunknown(valid)) begin
      spc_tb_report::error($sformatf("qd%0d_valid is unknown", port));
    end else begin
      if (held_valid && (valid !== 1'b1 || quad !== held_quad))
        spc_tb_report::error($sformatf("qd%0d: quad changed or withdrawn before ready", port));
      if (valid) begin
        if (ready)
          model.check_quad(port, quad);
        else
          stall_cycles++;
        held_valid = !ready;
        held_quad  = quad;
      end else begin
        held_valid = 1'b0;
      end
    end
    ready = random.chance(ready_percent);
  endfunction
endclass

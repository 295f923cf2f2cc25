// ============================================================================
// spc_random.sv : seeded random source of the testbench
// ============================================================================

// The bench keeps its own generator so that a run repeats exactly for a given
// +seed, whatever seed the simulator gives $urandom.
class spc_random;
  bit [31:0] state;

  function new(int unsigned seed);
    state = seed ^ 32'h9E37_79B9;
    if (state == 32'h0)
      state = 32'h1;
  endfunction

  function bit [31:0] next();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function int range(int low, int high);
    bit [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(next() % span);
  endfunction

  function bit chance(int percent);
    return int'(next() % 32'd100) < percent;
  endfunction
endclass

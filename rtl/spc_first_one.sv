// ============================================================================
// spc_first_one.sv : Lowest set bit as an index, tree form
// ============================================================================

module spc_first_one #(
  parameter int WIDTH      = 256,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int LEAVES = 1 << INDEX_BITS;

  // Each level halves the node count, which keeps the depth at INDEX_BITS
  // mux steps for the 256-slot search.
  logic [INDEX_BITS:0][LEAVES-1:0]                 level_found;
  logic [INDEX_BITS:0][LEAVES-1:0][INDEX_BITS-1:0] level_index;

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      level_found[0][leaf] = (leaf < WIDTH) ? request[leaf] : 1'b0;
      level_index[0][leaf] = '0;
    end
    for (int l = 1; l <= INDEX_BITS; l++) begin
      for (int node = 0; node < LEAVES; node++) begin
        if (node >= (LEAVES >> l)) begin
          level_found[l][node] = 1'b0;
          level_index[l][node] = '0;
        end else if (level_found[l-1][2*node]) begin
          level_found[l][node] = 1'b1;
          level_index[l][node] = level_index[l-1][2*node];
        end else begin
          level_found[l][node] = level_found[l-1][2*node+1];
          level_index[l][node] = level_index[l-1][2*node+1] | (INDEX_BITS'(1) << (l - 1));
        end
      end
    end
    found = level_found[INDEX_BITS][0];
    index = level_index[INDEX_BITS][0];
  end

endmodule

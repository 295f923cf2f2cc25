// ============================================================================
// spc_in_xbar.sv : spine crossbar from engines to slices
// ============================================================================

module spc_in_xbar
  import spc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [NUM_ENGINES-1:0]                  issue_valid,
  input  logic [NUM_ENGINES-1:0][NUM_SLICES-1:0]  issue_slice,
  input  logic [NUM_ENGINES-1:0][TAG_BITS-1:0]    issue_tag,
  input  logic [NUM_ENGINES-1:0]                  issue_reserved,
  input  record_t [NUM_ENGINES-1:0]               issue_record,

  output logic [NUM_SLICES-1:0]                   rec_valid,
  output logic [NUM_SLICES-1:0][RECORD_BITS-1:0]  rec_record,
  output logic [NUM_SLICES-1:0][1:0]              rec_engine,
  output logic [NUM_SLICES-1:0][TAG_BITS-1:0]     rec_tag,
  output logic [NUM_SLICES-1:0]                   rec_reserved
);

  // --------------------------------------------------------------------------
  // Engine side register
  // --------------------------------------------------------------------------
  logic    [NUM_ENGINES-1:0]                 engine_valid;
  logic    [NUM_ENGINES-1:0][NUM_SLICES-1:0] engine_slice;
  logic    [NUM_ENGINES-1:0][TAG_BITS-1:0]   engine_tag;
  logic    [NUM_ENGINES-1:0]                 engine_reserved;
  record_t [NUM_ENGINES-1:0]                 engine_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= '0;
    end else begin
      engine_valid <= issue_valid;
    end
    engine_slice    <= issue_slice;
    engine_tag      <= issue_tag;
    engine_reserved <= issue_reserved;
    engine_record   <= issue_record;
  end

  // --------------------------------------------------------------------------
  // Slice side register
  // --------------------------------------------------------------------------
  logic    [NUM_SLICES-1:0]                slice_valid;
  logic    [NUM_SLICES-1:0][1:0]           slice_engine;
  logic    [NUM_SLICES-1:0][TAG_BITS-1:0]  slice_tag;
  logic    [NUM_SLICES-1:0]                slice_reserved;
  record_t [NUM_SLICES-1:0]                slice_record;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      logic                valid;
      logic [1:0]          engine_index;
      logic [TAG_BITS-1:0] tag;
      logic                reserved;
      record_t             record;
      valid        = 1'b0;
      engine_index = '0;
      tag          = '0;
      reserved     = 1'b0;
      record       = '0;
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (engine_valid[engine] && engine_slice[engine][slice]) begin
          valid        = 1'b1;
          engine_index = engine_index | 2'(engine);
          tag          = tag | engine_tag[engine];
          reserved     = reserved | engine_reserved[engine];
          record       = record | engine_record[engine];
        end
      end
      if (!rst_n) begin
        slice_valid[slice] <= 1'b0;
      end else begin
        slice_valid[slice] <= valid;
      end
      slice_engine[slice]   <= engine_index;
      slice_tag[slice]      <= tag;
      slice_reserved[slice] <= reserved;
      slice_record[slice]   <= record;
    end
  end

  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      rec_record[slice] = {{(RECORD_BITS - REC_USED_BITS){1'b0}}, slice_record[slice]};
    end
  end

  // The register clears only at the end of the first reset cycle, so the
  // valids are gated with the reset to keep records from a slice in reset.
  assign rec_valid    = slice_valid & {NUM_SLICES{rst_n}};
  assign rec_engine   = slice_engine;
  assign rec_tag      = slice_tag;
  assign rec_reserved = slice_reserved;

endmodule

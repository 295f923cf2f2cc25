// ============================================================================
// spc_ge_input.sv : geometry link input register and engine buffer
// ============================================================================

module spc_ge_input
  import spc_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                scan_en,
  input  logic                                                link_open,
  input  logic                                                hash_select,
  input  logic [ID_BITS-1:0]                                  watermark,

  input  logic                                                ge_valid,
  input  record_t                                             ge_record,
  output logic                                                ge_credit,

  output logic [ENGINE_FIFO_DEPTH-1:0]                        entry_occupied,
  output logic [ENGINE_FIFO_DEPTH-1:0]                        entry_ready,
  output logic [ENGINE_FIFO_DEPTH-1:0]                        entry_empty,
  output logic [ENGINE_FIFO_DEPTH-1:0]                        entry_in_window,
  output logic [ENGINE_FIFO_DEPTH-1:0]                        entry_is_watermark,
  output logic [ENGINE_FIFO_DEPTH-1:0][NUM_SLICES-1:0]        entry_slice,
  output logic [ENGINE_FIFO_DEPTH-1:0][ID_BITS-1:0]           entry_id,
  output logic [ENGINE_FIFO_DEPTH-1:0][ENGINE_FIFO_DEPTH-1:0] entry_older,

  output logic                                                write_valid,
  output logic [ENGINE_FIFO_DEPTH-1:0]                        write_entry,
  output logic [ID_BITS-1:0]                                  write_id,
  output logic                                                write_last,

  input  logic [ENGINE_FIFO_DEPTH-1:0]                        grant,
  output record_t                                             issue_record
);

  localparam int DEPTH = ENGINE_FIFO_DEPTH;

  // --------------------------------------------------------------------------
  // Link input register
  // --------------------------------------------------------------------------
  logic    input_valid;
  record_t input_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ge_valid;
    end
    input_record <= ge_record;
  end

  // --------------------------------------------------------------------------
  // Tile hash and window flags of the incoming record
  // --------------------------------------------------------------------------
  // A local copy of the watermark serves the window compares in the north
  // strip. One more cycle of age is safe, since a stale watermark is older.
  logic [ID_BITS-1:0] watermark_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watermark_copy <= '0;
    end else begin
      watermark_copy <= watermark;
    end
  end

  logic [2:0]            input_slice;
  logic                  input_empty;
  logic [NUM_SLICES-1:0] input_slice_onehot;
  logic [ID_BITS-1:0]    input_distance;
  logic                  input_in_window;
  logic                  input_is_watermark;

  assign input_slice        = tile_slice(input_record.tile_x, input_record.tile_y, hash_select);
  assign input_empty        = (input_record.coverage == '0);
  assign input_slice_onehot = input_empty ? '0 : (NUM_SLICES'(1) << input_slice);
  assign input_distance     = input_record.prim_id - watermark_copy;
  assign input_in_window    = (input_distance < ID_BITS'(WINDOW));
  assign input_is_watermark = (input_distance == '0);

  // --------------------------------------------------------------------------
  // Entry allocation
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] dispatched;
  logic [DEPTH-1:0] issued;
  logic [DEPTH-1:0] free_entry;

  always_comb begin
    free_entry = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!occupied[entry]) begin
        free_entry = DEPTH'(1) << entry;
      end
    end
  end

  assign write_valid = input_valid && link_open;
  assign write_entry = write_valid ? free_entry : '0;
  assign write_id    = input_record.prim_id;
  assign write_last  = input_record.last;

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------
  record_t [DEPTH-1:0]                 stored_record;
  logic    [DEPTH-1:0][NUM_SLICES-1:0] stored_slice;
  logic    [DEPTH-1:0]                 stored_empty;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    record_t               record;
    logic [NUM_SLICES-1:0] slice;
    logic                  empty;

    spc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[entry] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= input_record;
      slice  <= input_slice_onehot;
      empty  <= input_empty;
    end

    assign stored_record[entry] = record;
    assign stored_slice[entry]  = slice;
    assign stored_empty[entry]  = empty;
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  // An entry stays occupied for one cycle after its grant, while the issue
  // stage reads it and the tracker records its tag, so the record is always
  // visible to the watermark.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied   <= '0;
      dispatched <= '0;
      issued     <= '0;
    end else begin
      occupied   <= (occupied & ~issued) | write_entry;
      dispatched <= (dispatched | grant) & ~issued & ~write_entry;
      issued     <= grant;
    end
  end

  // Arrival order, row older than column
  logic [DEPTH-1:0][DEPTH-1:0] arrival_older;

  always_ff @(posedge clk) begin
    for (int row = 0; row < DEPTH; row++) begin
      for (int column = 0; column < DEPTH; column++) begin
        if (write_entry[row]) begin
          arrival_older[row][column] <= 1'b0;
        end else if (write_entry[column]) begin
          arrival_older[row][column] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window flags
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0] in_window;
  logic [DEPTH-1:0] is_watermark;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [ID_BITS-1:0] distance;
      distance = stored_record[entry].prim_id - watermark_copy;
      if (write_entry[entry]) begin
        in_window[entry]    <= input_in_window;
        is_watermark[entry] <= input_is_watermark;
      end else begin
        in_window[entry]    <= (distance < ID_BITS'(WINDOW));
        is_watermark[entry] <= (distance == '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer view for dispatch and tracker
  // --------------------------------------------------------------------------
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_id[entry] = stored_record[entry].prim_id;
    end
  end

  assign entry_occupied     = occupied;
  assign entry_ready        = occupied & ~dispatched;
  assign entry_empty        = stored_empty;
  assign entry_in_window    = in_window;
  assign entry_is_watermark = is_watermark;
  assign entry_slice        = stored_slice;
  assign entry_older        = arrival_older;

  // --------------------------------------------------------------------------
  // Issue read
  // --------------------------------------------------------------------------
  always_comb begin
    issue_record = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (issued[entry]) begin
        issue_record = issue_record | stored_record[entry];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  logic [2:0] initial_credits;
  logic       granted;

  assign granted = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= 3'(DEPTH);
      ge_credit       <= 1'b0;
    end else begin
      ge_credit <= granted || (link_open && (initial_credits != '0));
      if (link_open && !granted && (initial_credits != '0)) begin
        initial_credits <= initial_credits - 3'd1;
      end
    end
  end

endmodule

// ============================================================================
// spc_pkg.sv : Sevan-SPC formats and sizes
// ============================================================================

package spc_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int NUM_ENGINES       = 4;
  localparam int NUM_SLICES        = 8;
  localparam int NUM_QUAD_PORTS    = 4;
  localparam int BINS_PER_SLICE    = 24;
  localparam int RECORD_SLOTS      = 256;
  localparam int SLOT_BITS         = 8;
  localparam int ENGINE_FIFO_DEPTH = 6;
  localparam int TAGS_PER_ENGINE   = 32;
  localparam int TAG_BITS          = 5;
  localparam int INPUT_ENTRIES     = 12;
  localparam int QUAD_CREDITS      = 8;
  localparam int WINDOW            = 256;
  localparam int BIN_RECORDS_MAX   = 32;
  localparam int SLICE_CORE_CHAINS = 6;
  localparam int SLICE_SCAN_CHAINS = SLICE_CORE_CHAINS + 1;
  localparam int TOP_CORE_CHAINS   = 8;
  localparam int TOP_SCAN_CHAINS   = NUM_SLICES * SLICE_CORE_CHAINS + TOP_CORE_CHAINS + 1;
  localparam int RESET_PIPE_STAGES = 2;

  localparam int ID_BITS           = 16;
  localparam int RECORD_BITS       = 128;
  localparam int QUAD_BITS         = 128;
  localparam int FLIT_BITS         = 42;

  // --------------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------------
  localparam int REC_ID_LSB        = 0;
  localparam int REC_LAST          = 16;
  localparam int REC_TILE_X_LSB    = 17;
  localparam int REC_TILE_Y_LSB    = 27;
  localparam int REC_STAMP_X       = 37;
  localparam int REC_STAMP_Y       = 38;
  localparam int REC_COVERAGE_LSB  = 39;
  localparam int REC_DRAW_LSB      = 55;
  localparam int REC_ATTR_LSB      = 63;
  localparam int REC_USED_BITS     = 71;

  localparam int TILE_COORD_BITS   = 10;
  localparam int COVERAGE_BITS     = 16;
  localparam int DRAW_BITS         = 8;
  localparam int ATTR_BITS         = 8;

  typedef struct packed {
    logic [ATTR_BITS-1:0]       attr_handle;
    logic [DRAW_BITS-1:0]       draw_state;
    logic [COVERAGE_BITS-1:0]   coverage;
    logic                       stamp_y;
    logic                       stamp_x;
    logic [TILE_COORD_BITS-1:0] tile_y;
    logic [TILE_COORD_BITS-1:0] tile_x;
    logic                       last;
    logic [ID_BITS-1:0]         prim_id;
  } record_t;

  // --------------------------------------------------------------------------
  // Quad fields
  // --------------------------------------------------------------------------
  localparam int QUAD_COVERAGE_LSB = 0;
  localparam int QUAD_X_LSB        = 4;
  localparam int QUAD_Y_LSB        = 6;
  localparam int QUAD_TILE_X_LSB   = 8;
  localparam int QUAD_TILE_Y_LSB   = 18;
  localparam int QUAD_PIXEL_LSB    = 28;
  localparam int QUAD_PIXEL_BITS   = ID_BITS + ATTR_BITS;

  typedef struct packed {
    logic [ATTR_BITS-1:0] attr_handle;
    logic [ID_BITS-1:0]   prim_id;
  } quad_pixel_t;

  typedef struct packed {
    logic [3:0]                 reserved;
    quad_pixel_t [3:0]          pixel;
    logic [TILE_COORD_BITS-1:0] tile_y;
    logic [TILE_COORD_BITS-1:0] tile_x;
    logic [1:0]                 quad_y;
    logic [1:0]                 quad_x;
    logic [3:0]                 coverage;
  } quad_t;

  // --------------------------------------------------------------------------
  // Ring flit
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        response;
    logic        write;
    logic [3:0]  hop;
    logic [3:0]  address;
    logic [31:0] data;
  } flit_t;

  localparam int TOP_REG_CONFIG       = 0;
  localparam int TOP_REG_WINDOW_HOLDS = 1;
  localparam int TOP_REG_WATERMARK    = 2;
  localparam int TOP_REG_RECORDS      = 3;

  localparam int SLICE_REG_CONFIG     = 0;
  localparam int SLICE_REG_OVERFLOW   = 1;
  localparam int SLICE_REG_BYPASS     = 2;
  localparam int SLICE_REG_QUADS      = 3;

  localparam logic [2:0] BATCH_LOG2_RESET   = 3'd4;
  localparam logic [4:0] RELEASE_IDLE_RESET = 5'd8;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Window-relative age: true when a is older than b
  function automatic logic id_older(input logic [ID_BITS-1:0] a, input logic [ID_BITS-1:0] b);
    logic [ID_BITS-1:0] difference;
    difference = a - b;
    return difference[ID_BITS-1];
  endfunction

  // Quad parity l of a stamp covers these 4 pixels of the 16-bit stamp coverage
  function automatic logic [3:0] quad_coverage(input logic [COVERAGE_BITS-1:0] coverage, input int lane);
    logic [3:0] result;
    int px0;
    int py0;
    px0 = 2 * (lane & 1);
    py0 = 2 * (lane >> 1);
    result[0] = coverage[py0 * 4 + px0];
    result[1] = coverage[py0 * 4 + px0 + 1];
    result[2] = coverage[(py0 + 1) * 4 + px0];
    result[3] = coverage[(py0 + 1) * 4 + px0 + 1];
    return result;
  endfunction

  // Slice of a tile
  function automatic logic [2:0] tile_slice(input logic [TILE_COORD_BITS-1:0] tile_x,
                                            input logic [TILE_COORD_BITS-1:0] tile_y,
                                            input logic hash_select);
    logic upper_bit;
    upper_bit = hash_select ? (^{tile_x[TILE_COORD_BITS-1:2], tile_y}) : (tile_x[2] ^ tile_y[0]);
    return {upper_bit, tile_x[1:0]};
  endfunction

endpackage

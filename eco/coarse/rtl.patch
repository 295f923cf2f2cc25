--- a/rtl/spc_bin_table.sv
+++ b/rtl/spc_bin_table.sv
@@ -30,6 +30,9 @@
   input  logic [ID_BITS-1:0]                      commit_id,
   input  logic [TILE_COORD_BITS-1:0]              commit_tile_x,
   input  logic [TILE_COORD_BITS-1:0]              commit_tile_y,
+  input  logic                                    commit_coarse,
+  output logic [BINS-1:0]                         bin_coarse,
+  output logic                                    select_coarse,
   input  logic                                    hold_valid,
   input  logic [BINS-1:0]                         hold_bin,
 
@@ -131,11 +134,16 @@
       .gated_clk   (youngest_clk)
     );
 
+    logic coarse_q;
+
     always_ff @(posedge tile_clk) begin
       tile_x_q <= commit_tile_x;
       tile_y_q <= commit_tile_y;
+      coarse_q <= commit_coarse;
     end
 
+    assign bin_coarse[b] = coarse_q;
+
     always_ff @(posedge youngest_clk) begin
       youngest_q <= commit_id;
     end
@@ -486,6 +494,7 @@
     select_count      = '0;
     select_tile_x     = '0;
     select_tile_y     = '0;
+    select_coarse     = 1'b0;
     for (int b = 0; b < BINS; b++) begin
       view_select[b] = select_bin == BIN_BITS'(b);
       if (view_select[b]) begin
@@ -495,6 +504,7 @@
         select_count      = select_count | record_count[b];
         select_tile_x     = select_tile_x | bin_tile_x[b];
         select_tile_y     = select_tile_y | bin_tile_y[b];
+        select_coarse     = select_coarse | bin_coarse[b];
       end
     end
   end
--- a/rtl/spc_out_merge.sv
+++ b/rtl/spc_out_merge.sv
@@ -18,8 +18,8 @@
   input  logic                                  qd_ready
 );
 
-  // Bits [127:124] of a quad are zero and are not stored
-  localparam int STORED_BITS = QUAD_BITS - 4;
+  // Bits [127:125] of a quad are zero and are not stored
+  localparam int STORED_BITS = QUAD_BITS - 3;
   localparam int DEPTH       = QUAD_CREDITS;
   localparam int LEVEL_BITS  = 4;
 
@@ -162,6 +162,6 @@
   end
 
   assign qd_valid = out_valid;
-  assign qd_quad  = {4'b0, out_quad};
+  assign qd_quad  = {3'b0, out_quad};
 
 endmodule
--- a/rtl/spc_pack_lane.sv
+++ b/rtl/spc_pack_lane.sv
@@ -21,6 +21,8 @@
   input  logic [DRAW_BITS-1:0]       in_draw,
   input  logic [TILE_COORD_BITS-1:0] in_tile_x,
   input  logic [TILE_COORD_BITS-1:0] in_tile_y,
+  input  logic                       in_coarse,
+  output logic                       draining,
   output logic                       in_ready,
 
   output logic                       out_request,
@@ -42,6 +44,7 @@
   quad_pixel_t [3:0][3:0]     open_pixel;
   logic [TILE_COORD_BITS-1:0] closing_tile_x;
   logic [TILE_COORD_BITS-1:0] closing_tile_y;
+  logic                       closing_coarse;
 
   logic       record_valid;
   logic       conflict;
@@ -61,6 +64,7 @@
                          | (open_draw[in_stamp] != in_draw));
   assign emit_record  = record_valid & conflict & ~sent;
   assign drain        = |closing;
+  assign draining     = drain;
   assign out_request  = emit_record | drain;
   assign out_urgent   = emit_record;
   assign flush_commit = in_commit & in_flush;
@@ -131,6 +135,7 @@
   always_ff @(posedge tile_clk) begin
     closing_tile_x <= in_tile_x;
     closing_tile_y <= in_tile_y;
+    closing_coarse <= in_coarse;
   end
 
   for (genvar s = 0; s < 4; s++) begin : g_position
@@ -190,6 +195,7 @@
     out_quad.quad_y   = {out_position[1], 1'(LANE >> 1)};
     out_quad.tile_x   = closing[out_position] ? closing_tile_x : in_tile_x;
     out_quad.tile_y   = closing[out_position] ? closing_tile_y : in_tile_y;
+    out_quad.coarse   = closing[out_position] ? closing_coarse : in_coarse;
     for (int p = 0; p < 4; p++) begin
       if (open_coverage[out_position][p]) begin
         out_quad.pixel[p] = open_pixel[out_position][p];
--- a/rtl/spc_packer.sv
+++ b/rtl/spc_packer.sv
@@ -24,6 +24,7 @@
   input  logic [5:0]                            select_count,
   input  logic [TILE_COORD_BITS-1:0]            select_tile_x,
   input  logic [TILE_COORD_BITS-1:0]            select_tile_y,
+  input  logic                                  select_coarse,
 
   output logic [SLOT_BITS-1:0]                  next_read_slot,
   input  logic [SLOT_BITS-1:0]                  next_read_data,
@@ -35,6 +36,7 @@
   input  logic [1:0][33:0]                      desc_word,
 
   input  record_t                               bypass_record,
+  input  logic                                  bypass_coarse,
   output logic                                  bypass_consumed,
 
   output logic                                  slot_release_valid,
@@ -77,6 +79,7 @@
   logic [BIN_BITS-1:0]                 context_bin[2];
   logic [TILE_COORD_BITS-1:0]          context_tile_x[2];
   logic [TILE_COORD_BITS-1:0]          context_tile_y[2];
+  logic                                context_coarse[2];
   logic [1:0]                          context_count;
   logic                                context_write;
   logic                                read_tag;
@@ -119,6 +122,7 @@
       context_bin[context_write]    <= job_bin;
       context_tile_x[context_write] <= job_type == JOB_BYPASS ? bypass_record.tile_x : select_tile_x;
       context_tile_y[context_write] <= job_type == JOB_BYPASS ? bypass_record.tile_y : select_tile_y;
+      context_coarse[context_write] <= job_type == JOB_BYPASS ? bypass_coarse : select_coarse;
       read_tag                      <= context_write;
     end
     if (job_pop && job_type == JOB_PARTIAL) begin
@@ -505,6 +509,10 @@
   // --------------------------------------------------------------------------
   logic      lane_valid;
   logic      lane_accept;
+  logic      lane_coarse;
+  logic [3:0] lane_draining;
+  logic      mode_wait;
+  logic [3:0][3:0] reduced_coverage;
   logic      out_ready;
   logic      emit_valid;
   logic      emit_record;
@@ -523,7 +531,7 @@
     cut_detect  = 1'b0;
     if (merge_valid) begin
       if (merge_type == JOB_BYPASS) begin
-        emit_bypass = out_ready & ~bypass_sent;
+        emit_bypass = out_ready & ~bypass_sent & ~mode_wait;
         emit_flush  = out_ready & bypass_sent;
       end else if (cut_reached) begin
         emit_flush = out_ready & ~stage1_valid & ~stage2_valid;
@@ -533,7 +541,7 @@
         end else if (merge_partial && !winner_before_cut) begin
           cut_detect = 1'b1;
         end else begin
-          emit_record = out_ready;
+          emit_record = out_ready & ~mode_wait;
         end
       end
     end
@@ -629,6 +637,20 @@
   logic [TILE_COORD_BITS-1:0] lane_tile_y;
   logic [3:0]                 lane_ready;
 
+  spc_coarse_mode u_coarse_mode (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .job_coarse    (context_coarse[merge_tag]),
+    .in_coverage   (emit_fragment.coverage),
+    .load          (out_ready & emit_valid),
+    .load_fragment (emit_record | emit_bypass),
+    .out_coverage  (reduced_coverage),
+    .mode_wait     (mode_wait),
+    .lane_valid    (lane_valid),
+    .lane_draining (lane_draining),
+    .lane_coarse   (lane_coarse)
+  );
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lane_valid <= 1'b0;
@@ -638,6 +660,7 @@
     if (out_ready && emit_valid) begin
       lane_flush    <= emit_flush;
       lane_fragment <= emit_fragment;
+      lane_fragment.coverage <= reduced_coverage;
       lane_tile_x   <= context_tile_x[merge_tag];
       lane_tile_y   <= context_tile_y[merge_tag];
     end
@@ -662,6 +685,8 @@
       .in_draw     (lane_fragment.draw_state),
       .in_tile_x   (lane_tile_x),
       .in_tile_y   (lane_tile_y),
+      .in_coarse   (lane_coarse),
+      .draining    (lane_draining[lane]),
       .in_ready    (lane_ready[lane]),
       .out_request (quad_request[lane]),
       .out_urgent  (quad_urgent[lane]),
--- a/rtl/spc_pkg.sv
+++ b/rtl/spc_pkg.sv
@@ -79,7 +79,8 @@
   } quad_pixel_t;
 
   typedef struct packed {
-    logic [3:0]                 reserved;
+    logic [2:0]                 reserved;
+    logic                       coarse;
     quad_pixel_t [3:0]          pixel;
     logic [TILE_COORD_BITS-1:0] tile_y;
     logic [TILE_COORD_BITS-1:0] tile_x;
@@ -111,6 +112,7 @@
 
   localparam logic [2:0] BATCH_LOG2_RESET   = 3'd4;
   localparam logic [4:0] RELEASE_IDLE_RESET = 5'd8;
+  localparam logic [5:0] SLICE_CONFIG_RESET = {1'b0, RELEASE_IDLE_RESET};
 
   // --------------------------------------------------------------------------
   // Helpers
--- a/rtl/spc_slice.sv
+++ b/rtl/spc_slice.sv
@@ -49,18 +49,22 @@
   // Watermark and release setting
   // --------------------------------------------------------------------------
   logic [ID_BITS-1:0] watermark;
-  logic [4:0]         config_core;
+  logic [5:0]         config_core;
   logic               config_update;
+  logic               config_loaded;
   logic [4:0]         release_idle;
+  logic               coarse_mode;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       watermark    <= '0;
       release_idle <= RELEASE_IDLE_RESET;
+      coarse_mode  <= 1'b0;
     end else begin
       watermark <= seq_watermark;
       if (config_update) begin
-        release_idle <= config_core;
+        release_idle <= config_core[4:0];
+        coarse_mode  <= config_core[5];
       end
     end
   end
@@ -94,6 +98,7 @@
     .rec_credit_reserved (rec_credit_reserved),
     .watermark           (watermark),
     .wake                (wake),
+    .pick_enable         (config_loaded),
     .pick_valid          (pick_valid),
     .pick_entry          (pick_entry),
     .pick_record         (pick_record),
@@ -148,6 +153,9 @@
   logic                  bypass_request;
   logic [BIN_BITS-1:0]   bypass_bin;
   record_t               bypass_record;
+  logic                  bypass_coarse;
+  logic [BINS-1:0]       bin_coarse;
+  logic                  select_coarse;
   logic                  bypass_partial_pushed;
   logic                  bypass_pushed;
   logic                  bypass_consumed;
@@ -203,6 +211,9 @@
     .bypass_request         (bypass_request),
     .bypass_bin             (bypass_bin),
     .bypass_record          (bypass_record),
+    .bypass_coarse          (bypass_coarse),
+    .bin_coarse             (bin_coarse),
+    .coarse_mode            (coarse_mode),
     .bypass_partial_pushed  (bypass_partial_pushed),
     .bypass_pushed          (bypass_pushed),
     .bypass_consumed        (bypass_consumed)
@@ -307,6 +318,9 @@
     .commit_id              (commit_record.prim_id),
     .commit_tile_x          (commit_record.tile_x),
     .commit_tile_y          (commit_record.tile_y),
+    .commit_coarse          (coarse_mode),
+    .bin_coarse             (bin_coarse),
+    .select_coarse          (select_coarse),
     .hold_valid             (hold_valid),
     .hold_bin               (hold_bin),
     .bin_open               (bin_open),
@@ -433,6 +447,7 @@
     .select_count         (select_count),
     .select_tile_x        (select_tile_x),
     .select_tile_y        (select_tile_y),
+    .select_coarse        (select_coarse),
     .next_read_slot       (next_read_slot),
     .next_read_data       (next_read_data),
     .bank_write           (bank_write),
@@ -441,6 +456,7 @@
     .bank_coverage        (bank_coverage),
     .desc_word            (desc_word),
     .bypass_record        (bypass_record),
+    .bypass_coarse        (bypass_coarse),
     .bypass_consumed      (bypass_consumed),
     .slot_release_valid   (slot_release_valid),
     .slot_release         (slot_release),
@@ -481,8 +497,8 @@
   // Register ring node
   // --------------------------------------------------------------------------
   spc_ring_node #(
-    .CFG_BITS     (5),
-    .CFG_RESET    (RELEASE_IDLE_RESET),
+    .CFG_BITS     (6),
+    .CFG_RESET    (SLICE_CONFIG_RESET),
     .STATUS_WORDS (3)
   ) u_ring_node (
     .clk            (clk),
@@ -494,7 +510,7 @@
     .ring_out_valid (ring_out_valid),
     .ring_out_flit  (ring_out_flit),
     .config_core    (config_core),
-    .config_loaded  (),
+    .config_loaded  (config_loaded),
     .config_update  (config_update),
     .status_core    (status)
   );
--- a/rtl/spc_slice_input.sv
+++ b/rtl/spc_slice_input.sv
@@ -22,6 +22,7 @@
 
   input  logic [ID_BITS-1:0]     watermark,
   input  logic                   wake,
+  input  logic                   pick_enable,
 
   output logic                   pick_valid,
   output logic [ENTRY_BITS-1:0]  pick_entry,
@@ -217,7 +218,7 @@
 
   always_comb begin
     for (int i = 0; i < ENTRIES; i++) begin
-      ready[i] = entry_valid[i] & ~entry_busy[i] & ~blocked[i]
+      ready[i] = pick_enable & entry_valid[i] & ~entry_busy[i] & ~blocked[i]
                & (~entry_waiting[i] | (entry_record[i].prim_id == watermark));
     end
     for (int i = 0; i < ENTRIES; i++) begin
--- a/rtl/spc_tile_match.sv
+++ b/rtl/spc_tile_match.sv
@@ -66,6 +66,9 @@
   output logic                                 bypass_request,
   output logic [BIN_BITS-1:0]                  bypass_bin,
   output record_t                              bypass_record,
+  output logic                                 bypass_coarse,
+  input  logic [BINS-1:0]                      bin_coarse,
+  input  logic                                 coarse_mode,
   input  logic                                 bypass_partial_pushed,
   input  logic                                 bypass_pushed,
   input  logic                                 bypass_consumed
@@ -253,6 +256,7 @@
     if (bypass_take) begin
       bypass_bin    <= hit_index;
       bypass_record <= tm_record;
+      bypass_coarse <= any_hit ? |(hit & bin_coarse) : coarse_mode;
     end
   end
 

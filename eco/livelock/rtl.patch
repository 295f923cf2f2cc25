--- a/rtl/spc_slice.sv
+++ b/rtl/spc_slice.sv
@@ -75,6 +75,8 @@
   logic [1:0]            pick_engine;
   logic [TAG_BITS-1:0]   pick_tag;
   logic                  pick_counted;
+  logic                  pick_behind;
+  logic                  pick_first_watermark;
   logic                  fail_valid;
   logic [ENTRY_BITS-1:0] fail_entry;
   logic                  count_valid;
@@ -100,6 +102,8 @@
     .pick_engine         (pick_engine),
     .pick_tag            (pick_tag),
     .pick_counted        (pick_counted),
+    .pick_behind          (pick_behind),
+    .pick_first_watermark (pick_first_watermark),
     .fail_valid          (fail_valid),
     .fail_entry          (fail_entry),
     .count_valid         (count_valid),
@@ -163,6 +167,8 @@
     .pick_engine            (pick_engine),
     .pick_tag               (pick_tag),
     .pick_counted           (pick_counted),
+    .pick_behind            (pick_behind),
+    .pick_first_watermark   (pick_first_watermark),
     .watermark              (watermark),
     .bin_open               (bin_open),
     .bin_held               (bin_held),
--- a/rtl/spc_slice_input.sv
+++ b/rtl/spc_slice_input.sv
@@ -29,6 +29,8 @@
   output logic [1:0]             pick_engine,
   output logic [TAG_BITS-1:0]    pick_tag,
   output logic                   pick_counted,
+  output logic                   pick_behind,
+  output logic                   pick_first_watermark,
 
   input  logic                   fail_valid,
   input  logic [ENTRY_BITS-1:0]  fail_entry,
@@ -244,6 +246,62 @@
   end
 
   // --------------------------------------------------------------------------
+  // Stream order against the record in the tile match
+  // --------------------------------------------------------------------------
+  // The entry picked in the previous cycle is the one in the tile match now.
+  // pick_behind is set when the record picked now entered after that record
+  // with the same engine and tile, which its blocking mask records. The tile
+  // match sends such a record back when the one ahead of it fails, and no
+  // other record: a record is never sent back for a failure of a record
+  // behind it in its stream (design review T13).
+  logic                  last_pick_valid;
+  logic [ENTRY_BITS-1:0] last_pick_entry;
+  logic [ENTRIES-1:0]    behind_last;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_pick_valid <= 1'b0;
+    end else begin
+      last_pick_valid <= pick_valid;
+    end
+    if (pick_valid) begin
+      last_pick_entry <= pick_entry;
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < ENTRIES; i++) begin
+      behind_last[i] = block_mask[i][last_pick_entry];
+    end
+    pick_behind = last_pick_valid & |(winner & behind_last);
+  end
+
+  // --------------------------------------------------------------------------
+  // First record of W
+  // --------------------------------------------------------------------------
+  // Only the record of W that entered first may take the bypass register.
+  // Later records of W that took it in the cycles between the first one's
+  // tries could otherwise hold it off for as long as they keep coming
+  // (design review V2).
+  logic [ENTRIES-1:0] watermark_entry;
+  logic [ENTRIES-1:0] first_watermark;
+
+  always_comb begin
+    for (int i = 0; i < ENTRIES; i++) begin
+      watermark_entry[i] = entry_valid[i] & (entry_record[i].prim_id == watermark);
+    end
+    for (int i = 0; i < ENTRIES; i++) begin
+      first_watermark[i] = watermark_entry[i];
+      for (int j = 0; j < ENTRIES; j++) begin
+        if (j != i && watermark_entry[j] && older[j][i]) begin
+          first_watermark[i] = 1'b0;
+        end
+      end
+    end
+    pick_first_watermark = |(winner & first_watermark);
+  end
+
+  // --------------------------------------------------------------------------
   // Entry state
   // --------------------------------------------------------------------------
   always_ff @(posedge clk) begin
--- a/rtl/spc_tile_match.sv
+++ b/rtl/spc_tile_match.sv
@@ -18,6 +18,8 @@
   input  logic [1:0]                           pick_engine,
   input  logic [TAG_BITS-1:0]                  pick_tag,
   input  logic                                 pick_counted,
+  input  logic                                 pick_behind,
+  input  logic                                 pick_first_watermark,
 
   input  logic [ID_BITS-1:0]                   watermark,
 
@@ -79,6 +81,8 @@
   logic [1:0]            tm_engine;
   logic [TAG_BITS-1:0]   tm_tag;
   logic                  tm_counted;
+  logic                  tm_behind;
+  logic                  tm_first_watermark;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -92,21 +96,23 @@
       tm_engine  <= pick_engine;
       tm_tag     <= pick_tag;
       tm_counted <= pick_counted;
+      tm_behind          <= pick_behind;
+      tm_first_watermark <= pick_first_watermark;
     end
   end
 
   // --------------------------------------------------------------------------
   // Send-back of the previous record
   // --------------------------------------------------------------------------
-  // A record that follows a sent-back record of its own engine and tile in
-  // the next cycle is sent back too. It was picked before the first one
-  // started to wait, and writing it could put it ahead of the first one in
-  // its engine list.
-  logic                       previous_failed;
-  logic [1:0]                 previous_engine;
-  logic [TILE_COORD_BITS-1:0] previous_tile_x;
-  logic [TILE_COORD_BITS-1:0] previous_tile_y;
-  logic                       follows_failed;
+  // A record that entered the slice input behind the record that failed here
+  // in the previous cycle, with the same engine and tile, is sent back too.
+  // It was picked before the first one started to wait, and writing it could
+  // put it ahead of the first one in its engine list. A record ahead of the
+  // failed one in its stream is not sent back, so the oldest record of a
+  // stream fails only for its own bin, slot or bypass, and two records of W
+  // cannot send each other back (design review T13).
+  logic previous_failed;
+  logic follows_failed;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -114,15 +120,9 @@
     end else begin
       previous_failed <= fail_valid;
     end
-    previous_engine <= tm_engine;
-    previous_tile_x <= tm_record.tile_x;
-    previous_tile_y <= tm_record.tile_y;
   end
 
-  assign follows_failed = previous_failed
-                        & (previous_engine == tm_engine)
-                        & (previous_tile_x == tm_record.tile_x)
-                        & (previous_tile_y == tm_record.tile_y);
+  assign follows_failed = previous_failed & tm_behind;
 
   // --------------------------------------------------------------------------
   // Per-bin compare
@@ -188,7 +188,8 @@
     can_merge    = any_hit & ~hit_full & slot_candidate_valid;
     can_alloc    = ~any_hit & ~any_blocked & bin_candidate_valid & slot_candidate_valid;
     write        = tm_valid & ~follows_failed & (can_merge | can_alloc);
-    bypass_take  = tm_valid & ~follows_failed & is_watermark & ~write & ~any_blocked & ~bypass_valid;
+    bypass_take  = tm_valid & ~follows_failed & is_watermark & tm_first_watermark & ~write & ~any_blocked
+                 & ~bypass_valid;
   end
 
   assign commit_valid     = write;

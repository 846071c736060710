--- a/rtl/svr_clocks.sv
+++ b/rtl/svr_clocks.sv
@@ -22,6 +22,9 @@
 );
 
   logic       reset_released;
+  logic       reset_released_previous;
+  logic [10:0] reset_extension;
+  logic       reset_held;
   logic [7:0] reset_history;
   logic       divider_reset_request;
   logic [2:0] release_count;
@@ -69,16 +72,35 @@
     .rst_sync_n(reset_released)
   );
 
+  // reset extension
+  // Every assertion of the synchronized reset is held for at least 12 cycles, so a short pulse still
+  // runs the whole entry and release sequence. A shift register rather than a counter, so that an
+  // unknown power-up state shifts out during the first reset.
+  always_ff @(posedge sample_clock) begin
+    reset_released_previous <= reset_released;
+  end
+
+  always_ff @(posedge sample_clock) begin
+    if (!reset_released && reset_released_previous) begin
+      reset_extension <= '1;
+    end else begin
+      reset_extension <= {reset_extension[9:0], 1'b0};
+    end
+  end
+
+  assign reset_held = !reset_released || reset_extension[10];
+
   // reset sequencer
   // The datapath reset asserts at once and the dividers stop nine cycles later, so that every divided
   // domain takes its reset on a running clock. Stopping both together left a valid beat on blk_data
-  // through the whole reset.
+  // through the whole reset. The history clears whenever the held reset falls, so a new assertion in
+  // the release sequence waits the full nine cycles again.
   always_ff @(posedge sample_clock) begin
-    reset_history <= {reset_history[6:0], !reset_released};
+    reset_history <= {reset_history[6:0] & {7{reset_held}}, reset_held};
   end
 
   always_ff @(posedge sample_clock) begin
-    divider_reset_request <= !reset_released && reset_history[7];
+    divider_reset_request <= reset_held && reset_history[7];
   end
 
   always_ff @(posedge sample_clock) begin
@@ -90,7 +112,7 @@
   end
 
   always_ff @(posedge sample_clock) begin
-    datapath_reset_request <= !reset_released || divider_reset_request || (release_count != 3'd7);
+    datapath_reset_request <= reset_held || divider_reset_request || (release_count != 3'd7);
   end
 
   // phase_align to the lanes and the top dividers

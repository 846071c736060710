--- a/tb/svr_top_tb.sv
+++ b/tb/svr_top_tb.sv
@@ -911,6 +911,12 @@ module svr_top_tb;
 
   task automatic receive_beat(int edge_index, logic valid, logic start, logic [1023:0] data);
     if (!output_judging) begin
+      // Before the judging of the first release starts, the rises from a+9 of the power-up reset take
+      // blk_valid = blk_start = 0 as at every later reset, whatever state the registers powered up in.
+      if (edge_index >= output_quiet_from && edge_index <= output_quiet_to && (valid || start)) begin
+        fail($sformatf("blk_valid %b, blk_start %b taken at edge %0d in the power-up reset or its release",
+                       valid, start, edge_index));
+      end
       return;
     end
     if (edge_index >= 0 && edge_index < MAX_CYCLES) begin

--- a/tests/fourstate/svr_fourstate_reset_tb.sv
+++ b/tests/fourstate/svr_fourstate_reset_tb.sv
@@ -97,6 +97,35 @@ module svr_fourstate_reset_tb;
     end
   end
 
+  // block outputs after the power-up reset: blk_clk is unknown until the dividers are forced, so the first
+  // sample cycle in which it is known is its stop, low. From then, blk_valid and blk_start are 0 until the
+  // first block after the release.
+  bit  stop_seen = 1'b0;
+  bit  first_block_seen = 1'b0;
+  int  stop_checked_edges = 0;
+
+  always @(negedge u_harness.clk_sample) begin
+    if (!stop_seen && u_harness.entry_number >= 0 && !$isunknown(u_harness.blk_clk)) begin
+      stop_seen = 1'b1;
+      $display("%t: blk_clk first known, %b, at edge %0d of the power-up reset's release", $realtime,
+               u_harness.blk_clk, u_harness.edge_number);
+      if (u_harness.blk_clk !== 1'b0) begin
+        fail("blk_clk first known high, not stopped low");
+      end
+    end
+    if (stop_seen && !first_block_seen) begin
+      if (u_harness.blk_start === 1'b1 && u_harness.blk_valid === 1'b1 && u_harness.edge_number >= 0) begin
+        first_block_seen = 1'b1;
+      end else begin
+        stop_checked_edges++;
+        if (u_harness.blk_valid !== 1'b0 || u_harness.blk_start !== 1'b0) begin
+          fail($sformatf("blk_valid %b, blk_start %b after blk_clk stopped low in the power-up reset",
+                         u_harness.blk_valid, u_harness.blk_start));
+        end
+      end
+    end
+  end
+
   always @(negedge u_harness.clk_fabric) begin
     if (fabric_checking) begin
       expect_known("ahb_hrdata", $isunknown(u_harness.ahb_hrdata));
@@ -163,6 +192,10 @@ module svr_fourstate_reset_tb;
     if (!data_checking) begin
       fail("no block was read, so the read path was never checked");
     end
+    if (!stop_seen || !first_block_seen) begin
+      fail("blk_clk never stopped low in the power-up reset, or no block followed its release");
+    end
+    $display("%t: %0d sample edges from the power-up stop to the first block checked", $realtime, stop_checked_edges);
     $display("%t: %0d sample edges checked, %0d failures", $realtime, checked_edges, failures);
     $display("fourstate %s", failures == 0 ? "PASS" : "FAIL");
     $finish;

--- a/rtl/svr_clocks.sv
+++ b/rtl/svr_clocks.sv
@@ -18,6 +18,7 @@ module svr_clocks (
   output logic       sample_rst_n,
   output logic       half_rst_n,
   output logic       quarter_rst_n,
+  output logic       block_output_enable,
   output logic       phase_mismatch
 );
 
@@ -92,9 +93,12 @@ module svr_clocks (
 
   // reset sequencer
   // The datapath reset asserts at once and the dividers stop nine cycles later, so that every divided
-  // domain takes its reset on a running clock. Stopping both together left a valid beat on blk_data
-  // through the whole reset. The history clears whenever the held reset falls, so a new assertion in
-  // the release sequence waits the full nine cycles again.
+  // domain takes its reset on a running clock and no valid beat stays on blk_data through the reset.
+  // The history clears whenever the held reset falls, so a new assertion in the release sequence waits
+  // the full nine cycles again. The history has no reset, and at power-up it can hold ones that raise
+  // the divider request in the first cycles, before a divided domain has had an edge in reset. Those
+  // domains then take their reset in the release, and the block output enable below holds blk_valid
+  // and blk_start at 0 until they have.
   always_ff @(posedge sample_clock) begin
     reset_history <= {reset_history[6:0] & {7{reset_held}}, reset_held};
   end
@@ -132,6 +136,13 @@ module svr_clocks (
   assign divider_force = align_stage2 && align_previous;
   assign divider_align = align_stage2 && !align_previous;
 
+  // block output enable: low from the first sample edge at which the dividers are forced to the first
+  // at which they run again, which is a rise of blk_clk, so the receiver takes 0 on blk_valid and
+  // blk_start at that rise, and the half-rate registers take their reset value at it
+  always_ff @(posedge sample_clock) begin
+    block_output_enable <= !divider_force;
+  end
+
   // datapath reset to the lanes and to the top
   always_ff @(posedge sample_clock) begin
     lane_rst_n <= {4{!datapath_reset_request}};

--- a/rtl/svr_top.sv
+++ b/rtl/svr_top.sv
@@ -43,6 +43,9 @@ module svr_top #(
   logic                    half_rst_n;
   logic                    quarter_rst_n;
   logic                    phase_mismatch;
+  logic                    block_output_enable;
+  logic                    framer_valid;
+  logic                    framer_start;
   logic                    realign_pulse;
   logic                    track_enable;
   logic [2:0]              step;
@@ -78,6 +81,7 @@ module svr_top #(
     .sample_rst_n(sample_rst_n),
     .half_rst_n(half_rst_n),
     .quarter_rst_n(quarter_rst_n),
+    .block_output_enable(block_output_enable),
     .phase_mismatch(phase_mismatch)
   );
 
@@ -133,10 +137,15 @@ module svr_top #(
     .field_data(field_data),
     .field_valid(field_valid),
     .blk_data(blk_data),
-    .blk_valid(blk_valid),
-    .blk_start(blk_start)
+    .blk_valid(framer_valid),
+    .blk_start(framer_start)
   );
 
+  // the framer's output registers, held at 0 while the dividers are stopped and at the first rise of
+  // blk_clk after they run again
+  assign blk_valid = framer_valid && block_output_enable;
+  assign blk_start = framer_start && block_output_enable;
+
   // lanes
   svr_lane u_lane0 (
     .clk_sample(sample_clock),

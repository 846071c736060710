--- a/rtl/svr_regbank.sv
+++ b/rtl/svr_regbank.sv
@@ -50,6 +50,7 @@
   logic        busy;
   logic        refused;
   logic        set_refused;
+  logic        reset_seen;
   logic        handshake_idle;
   logic        load;
   logic        hold_realign;
@@ -197,8 +198,21 @@
     end
   end
 
+  // datapath reset record
+  always_ff @(posedge fabric_clock) begin
+    if (!ahb_hresetn) begin
+      reset_seen <= 1'b0;
+    end else if (datapath_reset) begin
+      reset_seen <= 1'b1;
+    end else if (write_status && ahb_hwdata[4]) begin
+      reset_seen <= 1'b0;
+    end
+  end
+
   // metal revision
-  svr_revision u_revision (
+  svr_revision #(
+    .VALUE(8'h02)
+  ) u_revision (
     .revision(revision)
   );
 
@@ -210,7 +224,7 @@
       ADDRESS_CONTROL: read_value = {25'd0, fabric_step, 3'd0, fabric_track_enable};
       ADDRESS_GAIN: read_value = {24'd0, fabric_gain};
       ADDRESS_FLOOR: read_value = {17'd0, fabric_floor};
-      ADDRESS_STATUS: read_value = {28'd0, datapath_reset, mismatch_seen, refused, busy};
+      ADDRESS_STATUS: read_value = {27'd0, reset_seen, datapath_reset, mismatch_seen, refused, busy};
       default: read_value = 32'd0;
     endcase
   end

--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -40,7 +40,9 @@
   localparam logic [7:0] ADDR_TBL_HI = 8'h08;
   localparam logic [7:0] ADDR_SCRATCH = 8'h09;
 
-  localparam logic [31:0] ID_VALUE = 32'h1DF7_0100;
+  localparam logic [31:0] ID_VALUE = 32'h1DF7_0102;
+  localparam int CLEAR_REFUSED_BIT = 8;
+  localparam int CLEAR_ERRORS_BIT = 16;
 
   typedef enum logic [2:0] {
     RING_IDLE,
@@ -296,8 +298,11 @@
   logic        table_allowed;
   logic        perform;
 
+  logic        errors_clear;
+
   assign table_allowed = !enable && idle_q;
   assign perform = act && !ring_rst_core;
+  assign errors_clear = perform && act_write && (act_addr == ADDR_STATUS_CLEAR) && act_wdata[CLEAR_ERRORS_BIT];
 
   // access decode
   logic [1:0]  status_next;
@@ -365,7 +370,7 @@
             enable <= act_wdata[0];
           end
           ADDR_STATUS_CLEAR: begin
-            if (act_wdata[8]) begin
+            if (act_wdata[CLEAR_REFUSED_BIT]) begin
               refused <= 1'b0;
             end
           end
@@ -409,7 +414,11 @@
       done_count <= 16'd0;
     end
     else begin
-      if (err_q && (errors != 16'hFFFF)) begin
+      // a clear restarts the count, and an error of the same cycle counts after it
+      if (errors_clear) begin
+        errors <= {15'd0, err_q};
+      end
+      else if (err_q && (errors != 16'hFFFF)) begin
         errors <= errors + 16'd1;
       end
       if (done_q) begin

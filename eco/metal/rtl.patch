--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -40,7 +40,7 @@
   localparam logic [7:0] ADDR_TBL_HI = 8'h08;
   localparam logic [7:0] ADDR_SCRATCH = 8'h09;
 
-  localparam logic [31:0] ID_VALUE = 32'h1DF7_0102;
+  localparam logic [31:0] ID_VALUE = 32'h1DF7_0103;
   localparam int CLEAR_REFUSED_BIT = 8;
   localparam int CLEAR_ERRORS_BIT = 16;
 
@@ -289,6 +289,7 @@
 
   // registers
   logic        enable;
+  logic        halt;
   logic        refused;
   logic [15:0] errors;
   logic [15:0] done_count;
@@ -299,10 +300,12 @@
   logic        perform;
 
   logic        errors_clear;
+  logic        halt_stop;
 
   assign table_allowed = !enable && idle_q;
   assign perform = act && !ring_rst_core;
   assign errors_clear = perform && act_write && (act_addr == ADDR_STATUS_CLEAR) && act_wdata[CLEAR_ERRORS_BIT];
+  assign halt_stop = halt && err_q;
 
   // access decode
   logic [1:0]  status_next;
@@ -325,7 +328,7 @@
     else begin
       case (act_addr)
         ADDR_ID: data_next = ID_VALUE;
-        ADDR_CTRL: data_next = {31'd0, enable};
+        ADDR_CTRL: data_next = {30'd0, halt, enable};
         ADDR_STATUS: data_next = {23'd0, refused, 4'd0, draining_q, computing_q, loading_q, idle_q};
         ADDR_STATUS_CLEAR: data_next = 32'd0;
         ADDR_ERRORS: data_next = {16'd0, errors};
@@ -356,6 +359,7 @@
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       enable <= 1'b0;
+      halt <= 1'b0;
       refused <= 1'b0;
       table_addr <= 8'd0;
       table_low <= 32'd0;
@@ -368,6 +372,7 @@
         case (act_addr)
           ADDR_CTRL: begin
             enable <= act_wdata[0];
+            halt <= act_wdata[1];
           end
           ADDR_STATUS_CLEAR: begin
             if (act_wdata[CLEAR_REFUSED_BIT]) begin
@@ -396,6 +401,11 @@
           end
         endcase
       end
+
+      // an illegal descriptor under halt clears enable on its count edge, over a CTRL write of that edge
+      if (halt_stop) begin
+        enable <= 1'b0;
+      end
     end
   end
 

--- a/rtl/position_calc.sv
+++ b/rtl/position_calc.sv
@@ -207,6 +207,7 @@
   logic signed [21:0] b_minus_a;
   logic signed [21:0] limit;
   logic [31:0]        saturated;
+  logic               clamped;       // merged value outside 0 to 2^32 - 1
   logic               merge_valid_q;
   logic [31:0]        merged_q;
   logic               consistent_q;
@@ -217,6 +218,8 @@
   assign b_minus_a = value_q[21:0] - value_a_q[21:0];
   assign limit = $signed({6'd0, cons_limit});
 
+  assign clamped = merged[35] || (merged[34:32] != '0);
+
   always_comb begin
     if (merged[35]) begin
       saturated = 32'd0;
@@ -235,7 +238,7 @@
     end else begin
       merge_valid_q <= offset_valid_q && offset_reader_q;
       merged_q <= saturated;
-      consistent_q <= (a_minus_b <= limit) && (b_minus_a <= limit);
+      consistent_q <= !clamped && (a_minus_b <= limit) && (b_minus_a <= limit);
     end
   end
 
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -40,7 +40,7 @@
   input  logic [31:0] tab_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4352_4B01;
+  localparam logic [31:0] ID_VALUE = 32'h4352_4B02;
 
   // SCLK TO RCLK SYNCHRONIZERS
   // Acknowledges come out of reset as 1, so no request is raised before the

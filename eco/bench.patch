--- a/tb/creek_tb_pkg.sv
+++ b/tb/creek_tb_pkg.sv
@@ -14,7 +14,7 @@
   localparam logic [15:0] ADDR_TABLE              = 16'h1000;
   localparam logic [15:0] ADDR_CAPTURE            = 16'h2000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4352_4B01;
+  localparam logic [31:0] ID_VALUE = 32'h4352_4B02;  // low byte is the design revision
 
   // CONTROL BITS
   localparam int SERVO_EN     = 0;
@@ -89,6 +89,7 @@
   localparam int FLAG_POSITION   = 0;
   localparam int FLAG_CONSISTENT = 1;
   localparam int FLAG_CAPTURE    = 2;
+  localparam int FLAG_CLAMPED    = 5;
 
   typedef struct {
     logic [7:0]  flags;
--- a/tb/wedge_driver.sv
+++ b/tb/wedge_driver.sv
@@ -110,6 +110,16 @@
     return words[tables_at + k][31:0];
   endfunction
 
+  function automatic int expected_inconsistent();
+    int count = 0;
+    for (int w = 0; w < n_wedges; w++) begin
+      if (wedges[w].flags[FLAG_POSITION] && !wedges[w].flags[FLAG_CONSISTENT]) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
   function automatic logic [31:0] config_of(logic [15:0] address);
     for (int k = 0; k < n_config; k++) begin
       if (config_address(k) == address) begin
--- a/tb/creek_tests.svh
+++ b/tb/creek_tests.svh
@@ -17,13 +17,33 @@
 
   begin_section("basic_track_ends");
   disable_servo();
-  configure("ends");
+  configure("ends_r2");
   clear_counters(1'b0);
   enable_servo();
   send_set();
   drain();
-  check_counters("ends");
+  check_counters("ends_r2");
+  check_file_inconsistent("ends_r2");
   expect_status(32'h0000_0004, 32'h0000_3F0E, "STATUS after the wedges");
+
+  // Merged values on both ends of the word and just beyond, then each wedge at its own limit
+  begin_section("basic_clamp_edges");
+  disable_servo();
+  configure("edges_r2");
+  clear_counters(1'b0);
+  enable_servo();
+  send_set();
+  drain();
+  check_counters("edges_r2");
+  check_file_inconsistent("edges_r2");
+  sweep_cons_limit();
+  check_counters("limit sweep, edges_r2");
+endtask
+
+// The count of a set sent whole after a clear, against the flags that its case file expects
+task automatic check_file_inconsistent(string label);
+  u_ring.read_expect(ADDR_COUNT_INCONSISTENT, 32'(u_wedges.expected_inconsistent()), 32'h0000_FFFF,
+                     {label, " COUNT_INCONSISTENT against the case file"});
 endtask
 
 // WORKLOAD
@@ -1070,6 +1090,7 @@
 // CONSISTENCY LIMIT
 // Every completed wedge of the loaded set is sent again with CONS_LIMIT at its own
 // |V_A - V_B| and at one below, which puts both comparisons of the merge on their edge.
+// A clamped wedge stays inconsistent at both limits.
 task automatic sweep_cons_limit();
   logic [31:0] field_config;
   logic [15:0] limit;
@@ -1091,7 +1112,7 @@
       u_ring.write(ADDR_FIELD_CONFIG, {limit, field_config[15:0]}, 1'b0, $sformatf("CONS_LIMIT %0d", limit));
       enable_servo();
       send_wedge(number, -1, -1, $sformatf("%s wedge %0d at CONS_LIMIT %0d", u_wedges.set_name, number, limit),
-                 (below == 0) ? 1 : 0);
+                 (below == 0 && !wedge.flags[FLAG_CLAMPED]) ? 1 : 0);
       sent++;
     end
   end

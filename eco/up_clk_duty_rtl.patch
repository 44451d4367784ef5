--- a/rtl/clk_duty_restore.sv
+++ b/rtl/clk_duty_restore.sv
@@ -0,0 +1,30 @@
+// Clock duty-cycle restore
+
+module clk_duty_restore (
+  input  logic clk,
+  output logic clk_out
+);
+
+  logic delay_mid;
+  logic clk_delayed;
+
+  // delay a copy of the clock
+  sg13g2_dlygate4sd3_1 u_delay_first (
+    .A (clk),
+    .X (delay_mid)
+  );
+
+  sg13g2_dlygate4sd2_1 u_delay_second (
+    .A (delay_mid),
+    .X (clk_delayed)
+  );
+
+  // Rise with the delayed copy and fall with the clock itself. This gives back the low phase that
+  // the input pad takes, and a high runt shorter than the delay never reaches the output.
+  sg13g2_and2_1 u_and (
+    .A (clk),
+    .B (clk_delayed),
+    .X (clk_out)
+  );
+
+endmodule
--- a/rtl/vbi_clkrst.sv
+++ b/rtl/vbi_clkrst.sv
@@ -31,6 +31,7 @@
   logic clk_selected;
   logic up_request_n;
   logic up_reset_in_n;
+  logic up_clk_restored;
 
   // pass spi_clk to the roots in test mode
   clk_mux u_clka_tmux (
@@ -47,8 +48,14 @@
     .clk_out (clk_b_root)
   );
 
+  // restore up_clk's duty cycle after its pad
+  clk_duty_restore u_upclk_restore (
+    .clk     (up_clk),
+    .clk_out (up_clk_restored)
+  );
+
   clk_mux u_upclk_tmux (
-    .clk0    (up_clk),
+    .clk0    (up_clk_restored),
     .clk1    (spi_clk),
     .sel     (test_mode),
     .clk_out (up_clk_root)

--- a/tests/netlist/rate_switch_tb.sv
+++ b/tests/netlist/rate_switch_tb.sv
@@ -73,6 +73,8 @@
   localparam real CLK_B_NS = 8.333;
   localparam real SHORTEST_PULSE_NS = CLK_A_NS / 2.0;
   localparam longint SHORTEST_PULSE_PS = longint'(SHORTEST_PULSE_NS * 1000.0);
+  localparam real UP_TX_PHASE_NS = 4.5;
+  localparam longint UP_TX_PHASE_PS = longint'(UP_TX_PHASE_NS * 1000.0);
   localparam int  CYCLES_PER_RATE = 2;
   localparam int  SHOWN_PULSES = 5;
   localparam real WATCHDOG_US = 1500.0;
@@ -177,6 +179,7 @@
   longint shortest_low_ps;
   int     pulses;
   int     short_pulses;
+  int     core_misses;
 
   // Measure every high and low phase at the root once reset has ended
   always @(core_clk) begin
@@ -233,6 +236,10 @@
 `endif
   phase_meter #(.NAME("up_clk pad output (u_pad_up_clk/p2c)"), .LIMIT_PS(0)) u_meter_pad_up (
     .clk(pad_up_clk), .armed(pulses_armed), .window(window));
+`ifdef RATE_UP_RESTORE
+  phase_meter #(.NAME("up_clk restore output (u_upclk_restore.u_and/X)"), .LIMIT_PS(0)) u_meter_up_restored (
+    .clk(`RATE_UP_RESTORE), .armed(pulses_armed), .window(window));
+`endif
   phase_meter #(.NAME("up_clk root (u_upclk_tmux/X)"), .LIMIT_PS(0)) u_meter_up_root (
     .clk(up_root), .armed(pulses_armed), .window(window));
 `ifdef RATE_UP_SINK_NEAR
@@ -243,7 +250,7 @@
 `endif
   phase_meter #(.NAME("up_tx_clk pad input (u_pad_up_tx_clk/c2p)"), .LIMIT_PS(0)) u_meter_up_tx_pad (
     .clk(up_tx_clk_pad), .armed(pulses_armed), .window(window));
-  phase_meter #(.NAME("up_tx_clk pin"), .LIMIT_PS(0)) u_meter_up_tx_pin (
+  phase_meter #(.NAME("up_tx_clk pin"), .LIMIT_PS(UP_TX_PHASE_PS)) u_meter_up_tx_pin (
     .clk(up_tx_clk), .armed(pulses_armed), .window(window));
 
   task automatic report_phases();
@@ -259,6 +266,9 @@
     note("phases measured at no core_clk sink, since no layout names them");
 `endif
     u_meter_pad_up.report();
+`ifdef RATE_UP_RESTORE
+    u_meter_up_restored.report();
+`endif
     u_meter_up_root.report();
 `ifdef RATE_UP_SINK_NEAR
     u_meter_up_near.report();
@@ -575,7 +585,9 @@
     note($sformatf("%0d core_clk phases measured, shortest high %0.3f ns, shortest low %0.3f ns", pulses,
                    shortest_high_ps / 1000.0, shortest_low_ps / 1000.0));
     report_phases();
+    core_misses = short_pulses;
     if (short_sink_phases() != 0) begin
+      core_misses++;
       short_pulses += short_sink_phases();
       fail($sformatf("%0d phases shorter than %0.3f ns at the core_clk sinks", short_sink_phases(), SHORTEST_PULSE_NS));
     end
@@ -585,6 +597,19 @@
       fail("core_clk never toggled");
     if (u_arm.rec_unknown != 0)
       fail($sformatf("%0d unknown nibbles on the upstream transmit pins", u_arm.rec_unknown));
+
+    // Judge the upstream side apart: every record back and both up_tx_clk phases at the pin
+    // at least UP_TX_PHASE_NS, whatever core_clk's phases were
+    if (u_meter_up_tx_pin.short_phases != 0)
+      fail($sformatf("%0d up_tx_clk phases shorter than %0.3f ns at the pin", u_meter_up_tx_pin.short_phases,
+                     UP_TX_PHASE_NS));
+    if (u_meter_up_tx_pin.total_phases() == 0)
+      fail("up_tx_clk never toggled at the pin");
+    if (errors - core_misses == 0)
+      $display("RATE UPSTREAM PASS: %0d cycles, every status record right, no up_tx_clk phase under %0.3f ns at the pin",
+               cycles_checked, UP_TX_PHASE_NS);
+    else
+      $display("RATE UPSTREAM FAIL: %0d misses besides core_clk phases", errors - core_misses);
     if (errors == 0) begin
       $display("RATE SWITCH PASS: %0d cycles over A, B and A, %0d frames checked, no core_clk phase under %0.3f ns",
                cycles_checked, frames_checked, SHORTEST_PULSE_NS);
@@ -672,6 +697,14 @@
                      longest_ps[w] / 1000.0, longest_at_ps[w] / 1e6);
   endfunction
 
+  function automatic int total_phases();
+    int count;
+    count = 0;
+    for (int w = 0; w < WINDOWS; w++)
+      count += phases[w];
+    return count;
+  endfunction
+
   // Print the shortest phases: one line a net, the form that the checks' logs are searched for
   function automatic void report();
     $display("%0.3f us: rate: phases at %s: steady A %s, switch %s, steady B %s, %0d unknown", $realtime / 1000.0,
--- a/scripts/clock_phase.tcl
+++ b/scripts/clock_phase.tcl
@@ -53,10 +53,13 @@
 puts "$tag parasitics from $spef_file"
 read_spef $spef_file
 
-# Arrival of the late rising and falling transition at a pin, in ns
+# Arrival of the late rising and the falling transition at a pin, in ns. The falling edge is the
+# late one, or the early one where fall_arrival is min.
+set fall_arrival max
 proc arrivals {pin} {
+  global fall_arrival
   set rise [get_property $pin arrival_max_rise]
-  set fall [get_property $pin arrival_max_fall]
+  set fall [get_property $pin arrival_${fall_arrival}_fall]
   if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
     fail "no clock arrival at [get_full_name $pin]"
   }
@@ -173,10 +176,12 @@
   gate $clkrst.u_gate_$core_side/GCLK \
   select $clkrst.u_clk_or/X \
   root $clkrst.u_core_tmux.u_mux/X]
-set up_fixed [list \
-  port up_clk \
-  pad u_pad_up_clk/p2c \
-  root $clkrst.u_upclk_tmux.u_mux/X]
+set up_restore $clkrst.u_upclk_restore.u_and/X
+set up_fixed [list port up_clk pad u_pad_up_clk/p2c]
+if {[llength [get_pins -quiet $up_restore]] == 1} {
+  lappend up_fixed restore $up_restore
+}
+lappend up_fixed root $clkrst.u_upclk_tmux.u_mux/X
 
 # Sinks of each tree, by the arrival of the rising edge
 proc sinks_of {clock_name} {
@@ -255,6 +260,10 @@
 
 set core_sinks [sinks_of core_clk]
 set core_picked [report_chain core_clk $core_fixed $core_period $core_sinks]
+# Take up_clk's falling edge on its early path. The restore's AND falls with its direct input and
+# rises with its delayed one, so the late falling edge through the delay chain never reaches the
+# tree. Every other stage of up_clk has one path, where both arrivals are equal without derates.
+set fall_arrival min
 set up_sinks [sinks_of up_clk]
 set up_picked [report_chain up_clk $up_fixed $up_period $up_sinks]
 
@@ -346,6 +355,9 @@
       puts $channel "`define ${macro}_NAME \"[get_full_name $pin]\""
     }
   }
+  if {[llength [get_pins -quiet $up_restore]] == 1} {
+    puts $channel "`define RATE_UP_RESTORE [verilog_name [get_pins $up_restore]]"
+  }
   close $channel
   puts "$tag probes written to $probe_file"
 }

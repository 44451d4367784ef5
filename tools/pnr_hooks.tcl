# Layout tool settings

# Keep the AND and OR gates in front of reset pins, so that the layout netlist still
# proves equal to the RTL register by register.
set_opt_config -keep_reset_gates 1

# After the clock tree, close every end that can still meet, not only the worst one
if {[info exists ::flow_stage] && $::flow_stage eq "cts"} {
  set_opt_config -close_reachable 1
}

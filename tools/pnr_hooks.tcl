# Layout tool settings

# Keep the AND and OR gates in front of reset pins, so that the layout netlist still
# proves equal to the RTL register by register.
set_opt_config -keep_reset_gates 1

# After the clock tree, close every end that can still meet, not only the worst one
if {[info exists ::flow_stage] && $::flow_stage eq "cts"} {
  set_opt_config -close_reachable 1
}

# Leave out the buffers that repair puts on nets which switching neighbours could disturb
# (resets, block inputs, wires over the macros). No limit asks for them. On this chip they
# strung the core reset's release to link group 2 through 29 buffers (R035), and on a large
# top they once took 17,000 buffers. The setting is kept in the database.
set_signoff_parts -noise_cures 0

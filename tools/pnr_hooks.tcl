# Layout tool settings

# Keep the AND and OR gates in front of reset pins, so that the layout netlist still
# proves equal to the RTL register by register.
set_opt_config -keep_reset_gates 1

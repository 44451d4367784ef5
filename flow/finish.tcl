# Finish

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# Load the routed design after its ECO and the clock balance
read_design_views
read_db $pnr_dir/4_skew.odb

# Fill the rows. Decap cells are left out, because they break the kit's rule M1.b.
filler_placement $filler_cells
check_placement
global_connect
report_utilization final

# Fill the metal layers to the density rules
density_fill -rules $platform/fill.json

# Save the final design
write_db $pnr_dir/5_final.odb
write_def $pnr_dir/5_final.def
write_verilog $pnr_dir/5_final.v
puts "finish: done"

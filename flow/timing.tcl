# Stage timing in one mode

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set stage $::env(TIMING_STAGE)
set mode $::env(SDC_MODE)

# Load the stage with the mode's constraints at the slow corner
read_design_views
read_db $pnr_dir/$stage.odb
read_constraints
set_corner_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement

# Report slack and the worst paths
set reports $pnr_dir/reports
file mkdir $reports
puts "timing: $stage $mode slow corner"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/${stage}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/${stage}_${mode}_hold.rpt
report_checks -path_delay max -group_path_count 40 -format end > $reports/${stage}_${mode}_ends.rpt

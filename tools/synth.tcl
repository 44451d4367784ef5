# Chip synthesis (gatesyn)

lassign $argv out_dir sdc links
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
file mkdir $out_dir

# Read the slow corner, macros' views last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology, so that wires are estimated from the layers, not a wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar pads, which would otherwise serve as buffers, and cells that the flow avoids
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}

# Keep every register of the text under its own name and polarity, so that the
# netlist pairs with the RTL register by register in the equivalence and crossing checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

# Keep the units apart, so that cells carry their unit in their names
set_keep_hierarchy {vbi_clkrst lnk_grp lnk_fe sched gather frec uplink spi_regs}

read_slang -top petrolina_vbi -G LINKS=$links {*}$sources
link_design petrolina_vbi

# Constrain, or clock the core alone until the constraints exist
if {$sdc ne "-"} {
  read_sdc $sdc

  # Leave the upstream transmit outputs to the layout. Their data passes the delay element
  # and a pad on purpose, and the forwarded clock's own pad delay, which makes up for it,
  # exists only with propagated clocks. Timed here, they read 3.5 ns late, and the whole
  # clock would be relaxed to suit them.
  set_false_path -to [get_ports {up_tx_d[*] up_tx_v}]
} else {
  create_clock -name core_clk -period 6.666 [get_pins -hierarchical *u_core_tmux*/X]
  create_clock -name up_clk -period 10.0 [get_pins -hierarchical *u_upclk_tmux*/X]
  create_clock -name spi_clk -period 40.0 [get_ports spi_clk]
}

# Build for speed. At the default goal the multiplier's and the offset's adders come out
# as ripple chains whose estimate the placed design then misses by up to 0.9 ns.
synthesize -goal speed -stages $out_dir/stages
write_netlist -flat -paths $out_dir/petrolina_vbi.v

# Report cells and area, in all and by unit
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt

set units {}
foreach cell [get_cells -hierarchical *] {
  set name [string map {/ .} [get_full_name $cell]]
  set master [get_property $cell ref_name]
  set library_cell [get_lib_cells -quiet */$master]
  if {[llength $library_cell] == 0} {
    continue
  }
  if {[regexp {^u_core\.g_grp\[(\d+)\]\.u_grp\.g_link\[\d+\]\.u_link\.} $name]} {
    set unit lnk_fe
  } elseif {[regexp {^u_core\.g_grp\[\d+\]\.u_grp\.} $name]} {
    set unit lnk_grp
  } elseif {[regexp {^u_core\.(u_[a-z0-9_]+)\.} $name -> inner]} {
    set unit $inner
  } elseif {[string match u_core.* $name]} {
    set unit vbi_core
  } else {
    set unit petrolina_vbi
  }
  set area [get_property $library_cell area]
  set flop [expr {[string match *df* $master] || [string match *sdf* $master] ? 1 : 0}]
  set macro [string match RM_* $master]
  set pad [string match sg13g2_IOPad* $master]
  foreach {key value} [list cells 1 area $area flops $flop macros $macro pads $pad] {
    dict set units $unit $key [expr {([dict exists $units $unit $key] ? [dict get $units $unit $key] : 0) + $value}]
  }
  if {!$macro && !$pad} {
    dict set units $unit logic_area [expr {([dict exists $units $unit logic_area] ? [dict get $units $unit logic_area] : 0) + $area}]
  }
}
set report [open $out_dir/area_by_unit.txt w]
puts $report [format "%-16s %8s %8s %12s %12s" unit cells flops logic_um2 total_um2]
set total_cells 0
set total_logic 0.0
dict for {unit figures} $units {
  set logic [expr {[dict exists $figures logic_area] ? [dict get $figures logic_area] : 0.0}]
  set cells [expr {[dict get $figures cells] - [dict get $figures macros] - [dict get $figures pads]}]
  puts $report [format "%-16s %8d %8d %12.0f %12.0f" $unit $cells [dict get $figures flops] $logic [dict get $figures area]]
  incr total_cells $cells
  set total_logic [expr {$total_logic + $logic}]
}
puts $report [format "%-16s %8d %8s %12.0f" total $total_cells - $total_logic]
puts $report "Cells and logic area leave out pads and macros. The lnk_fe row covers every link."
close $report
puts "synthesis: $total_cells cells, [format %.0f $total_logic] um2 of logic"

# Hand-off views

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout $::env(VIEWS_LAYOUT)
set out_dir $::env(VIEWS_DIR)
set view $::env(VIEWS_KIND)
file mkdir $out_dir

# Read the technology and cells that the layout was built with
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# Read one corner's timing
if {$view eq "timing"} {
    set corner $::env(VIEWS_CORNER)
    set pad_corner [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C
        fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
    set memory_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
        fast_1p32V_m40C fast_1p32V_m55C} $corner]
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
    foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$memory_corner.lib
    }
}

read_db $layout.odb

# Write the abstract and the pin order
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/petrolina_vbi.lef
    puts "views: $out_dir/petrolina_vbi.lef"

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set distances [dict create \
                north [expr {[$die yMax] / double($dbu) - $y}] south [expr {$y - [$die yMin] / double($dbu)}] \
                east [expr {[$die xMax] / double($dbu) - $x}] west [expr {$x - [$die xMin] / double($dbu)}]]
            set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
            set along [expr {$side in {north south} ? $x : $y}]
            lappend rows [list $side $along [$term getName] $x $y]
        }
    }
    set order [open $out_dir/pin_order.csv w]
    puts $order "side,position_um,port,x_um,y_um"
    foreach side {north east south west} {
        foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
            lassign $row side along name x y
            puts $order [format "%s,%.1f,%s,%.1f,%.1f" $side $along $name $x $y]
        }
    }
    close $order
    puts "views: $out_dir/pin_order.csv, [llength $rows] pins"
}

# Write one mode's constraints as the timer reads them, and its Liberty model at this corner
if {$view eq "timing"} {
    set mode $::env(VIEWS_MODE)
    set ::env(SDC_MODE) $mode
    read_spef $::env(VIEWS_SPEF)
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    if {$corner eq "typ_1p20V_25C"} {
        write_sdc -map_hpins $out_dir/petrolina_vbi_$mode.sdc
        puts "views: $out_dir/petrolina_vbi_$mode.sdc"
    }
    if {$mode ne "shift"} {
        write_timing_model -library_name petrolina_vbi_${mode}_$corner $out_dir/petrolina_vbi_${mode}_$corner.lib
        puts "views: $out_dir/petrolina_vbi_${mode}_$corner.lib"
    }
}

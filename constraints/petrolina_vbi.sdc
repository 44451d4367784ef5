# Petrolina-VBI timing constraints

# Pick the mode. func_a, func_b and shift are the sign-off modes. flow is the one the layout
# flow reads: it leaves test_mode and scan_en free, so that repair also sees the shift paths.
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode flow
}
if {$mode ni {func_a func_b shift flow}} {
    error "SDC_MODE is $mode, not one of func_a, func_b, shift or flow"
}
set functional [expr {$mode ne "shift"}]

# Release 1.3 is the 180 MHz grade of mode A (60 Mbaud links oversampled three times). Mode B,
# up_clk and spi_clk keep their periods. Release 1.2's commit builds the 150 MHz grade.
set clk_a_period 5.555
set clk_b_period 8.333
set up_period 10.0
set spi_period 40.0
set clkrst u_core.u_clkrst

# Find inner cells and pins by their flat names. Synthesis keeps the units as modules, and
# there a '/' follows each kept instance. Stop on a name that matches nothing.
proc inner {kind name} {
    set found [get_$kind -quiet $name]
    if {[llength $found] == 0} {
        regsub -all {\.(u_clkrst|u_uplink|u_spi|u_sched|u_gather|u_frec|u_grp|u_link)([./])} $name {.\1/} kept
        set found [get_$kind -quiet $kept]
    }
    if {[llength $found] == 0} {
        error "no $kind named $name"
    }
    return $found
}

# ---------------------------------------------------------------------------
# Clocks

# Create the pad clocks
create_clock -name spi_clk -period $spi_period [get_ports spi_clk]
if {$functional} {
    create_clock -name clk_a -period $clk_a_period [get_ports clk_a]
    create_clock -name clk_b -period $clk_b_period [get_ports clk_b]
    create_clock -name up_clk -period $up_period [get_ports up_clk]
}

# Pick the source of core_clk
if {$mode eq "func_b"} {
    set core_master clk_b
    set core_period $clk_b_period
} else {
    set core_master clk_a
    set core_period $clk_a_period
}

# Fix the clock select on one side. A constant on the select register would not pass its
# synchronizers in the timer, so the two gates' enables take the case analysis instead.
if {$mode eq "func_a"} {
    set_case_analysis 1 [inner pins $clkrst.u_gate_a/GATE]
    set_case_analysis 0 [inner pins $clkrst.u_gate_b/GATE]
} elseif {$mode eq "func_b"} {
    set_case_analysis 0 [inner pins $clkrst.u_gate_a/GATE]
    set_case_analysis 1 [inner pins $clkrst.u_gate_b/GATE]
}

# Create core_clk at the select output
if {$functional} {
    create_generated_clock -name core_clk -source [get_ports $core_master] -master_clock $core_master \
        -combinational [inner pins $clkrst.u_clk_or/X]
}

# Create the forwarded upstream clock. In shift the pin forwards spi_clk instead.
if {$functional} {
    create_generated_clock -name up_tx_clk -source [get_ports up_clk] -master_clock up_clk \
        -combinational [get_ports up_tx_clk]
} else {
    create_generated_clock -name up_tx_clk -source [get_ports spi_clk] -master_clock spi_clk \
        -combinational [get_ports up_tx_clk]
}

# Time up_clk through the duty-cycle restore's delay chain alone. Both inputs of its AND carry
# up_clk, and the output rises only when the delayed input B rises, so a rising edge through
# input A is false. With both arcs the timer would take the early edge through A and the late
# one through B, and charge every up_clk register pair with the chain delay as pessimism.
set_disable_timing -from A -to X [inner cells $clkrst.u_upclk_restore.u_and]

# In the flow, spi_clk also enters every root through the test muxes. Name that branch scan_clk,
# so that only the test muxes make it exclusive with the functional clocks, and the SPI slave's
# own spi_clk keeps its crossings with core_clk.
if {$mode eq "flow"} {
    set test_mux_inputs {}
    foreach root {clka clkb upclk core} {
        lappend test_mux_inputs {*}[inner pins $clkrst.u_${root}_tmux.u_mux/A1]
    }
    create_generated_clock -name scan_clk -source [get_ports spi_clk] -master_clock spi_clk \
        -combinational $test_mux_inputs

    # Separate scan_clk from the clocks that it meets behind the test muxes
    set_clock_groups -logically_exclusive -group [get_clocks scan_clk] \
        -group [get_clocks {clk_a clk_b core_clk up_clk up_tx_clk}]
}

# ---------------------------------------------------------------------------
# Test mode

# Hold the test pins in the functional modes
if {$mode in {func_a func_b}} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Select spi_clk at every root in shift. scan_en stays free, so shift and capture paths are both timed.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}

# test_mode is a strap, set before any clock runs and held through a test. Keep it out of timing
# in the flow, where it is left free.
if {$mode eq "flow"} {
    set_false_path -from [get_ports test_mode]
}

# In the flow the scan data pins also take the functional clocks. A chain hop is only ever shifted
# on spi_clk, so cut the hops that a functional clock launches or captures.
if {$mode eq "flow"} {
    set scan_data [get_pins -quiet */SCD]
    if {[llength $scan_data] > 0} {
        set_false_path -from [get_clocks {clk_a clk_b core_clk up_clk}] -to $scan_data
        set_false_path -from [get_clocks spi_clk] -through $scan_data -to [get_clocks {clk_a clk_b core_clk up_clk}]
    }
}

# The scan data pins are unused while scan_en is 0. Disable their checks in the functional
# modes, because a chain passing between clock trees would otherwise be timed as a crossing.
if {$mode in {func_a func_b}} {
    set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]
}

# ---------------------------------------------------------------------------
# Uncertainty and derates

# Set setup uncertainty to 3 % of the period, to the nearest 10 ps, and never below the 0.2 ns
# that the sign-off limits give clk_a and core_clk (3 % of 150 MHz; 3.6 % of the 180 MHz grade)
proc setup_uncertainty {period} {
    return [expr {max(0.2, round(3.0 * $period) / 100.0)}]
}

# Apply uncertainty
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$functional} {
    set_clock_uncertainty -setup [setup_uncertainty $clk_a_period] [get_clocks clk_a]
    set_clock_uncertainty -setup [setup_uncertainty $clk_b_period] [get_clocks clk_b]
    set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks core_clk]
    set_clock_uncertainty -setup [setup_uncertainty $up_period] [get_clocks {up_clk up_tx_clk}]
}
set_clock_uncertainty -setup [setup_uncertainty $spi_period] [get_clocks spi_clk]
if {$mode eq "shift"} {
    set_clock_uncertainty -setup [setup_uncertainty $spi_period] [get_clocks up_tx_clk]
}
if {$mode eq "flow"} {
    set_clock_uncertainty -setup [setup_uncertainty $spi_period] [get_clocks scan_clk]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ---------------------------------------------------------------------------
# Board

# Drive the pads and load every output with the board
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# ---------------------------------------------------------------------------
# Interfaces, functional modes

# Every pin is a pad, and each budget counts from its clock's edge at the pin.
set up_inputs [get_ports {up_rx_d[*] up_rx_v}]
set up_outputs [get_ports {up_tx_d[*] up_tx_v}]
set spi_inputs [get_ports {spi_cs_n spi_mosi}]

if {$functional} {
    # Time upstream receive against up_clk
    set_input_delay -clock up_clk -max 4.5 $up_inputs
    set_input_delay -clock up_clk -min 1.0 $up_inputs

    # Time upstream transmit against the forwarded clock
    set_output_delay -clock up_tx_clk -max 4.0 $up_outputs
    set_output_delay -clock up_tx_clk -min -1.0 $up_outputs

    # Count link transmit from the clock pad, so the select's own delay lies inside the budget:
    # 12 ns in mode B (8.333 - 12), and in mode A the sign-off limits' output delay of -5.334 ns,
    # which is 12 ns at 150 MHz and holds the 180 MHz grade to 5.555 + 5.334 = 10.889 ns.
    # The hold side sits 2 ns early, since sign-off restates it from core_clk's source, which lies
    # about 1.3 ns after the pad at the slow corner, and there it must not exceed 0.
    if {$mode eq "func_b"} {
        set lnk_tx_max [expr {$core_period - 12.0}]
    } else {
        set lnk_tx_max -5.334
    }
    set_output_delay -clock $core_master -max $lnk_tx_max [get_ports {lnk_tx[*]}]
    set_output_delay -clock $core_master -min -2.0 [get_ports {lnk_tx[*]}]
}

# Time SPI in every mode
set_input_delay -clock spi_clk -max [expr {0.4 * $spi_period}] $spi_inputs
set_input_delay -clock spi_clk -min 0.0 $spi_inputs
set_output_delay -clock spi_clk -max [expr {0.5 * $spi_period}] [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# ---------------------------------------------------------------------------
# Interfaces, test

# In shift every pin takes the SPI budgets against spi_clk. In the flow the same budgets go
# against scan_clk, which reaches the registers behind the test muxes. The functional modes
# time only the scan pins.
if {$mode eq "shift"} {
    set test_clock spi_clk
    set test_inputs [get_ports {rst_n lnk_rx[*] up_rx_d[*] up_rx_v scan_en scan_in[*]}]
    set test_outputs [get_ports {lnk_tx[*] up_tx_d[*] up_tx_v fault_n scan_out[*]}]
} elseif {$mode eq "flow"} {
    set test_clock scan_clk
    set test_inputs [get_ports {rst_n lnk_rx[*] up_rx_d[*] up_rx_v scan_en scan_in[*]}]
    set test_outputs [get_ports {lnk_tx[*] up_tx_d[*] up_tx_v fault_n scan_out[*]}]
} else {
    set test_clock spi_clk
    set test_inputs [get_ports {scan_in[*]}]
    set test_outputs [get_ports {scan_out[*]}]
}

# Time the test pins
set_input_delay -clock $test_clock -max [expr {0.4 * $spi_period}] -add_delay $test_inputs
set_input_delay -clock $test_clock -min 0.0 -add_delay $test_inputs
set_output_delay -clock $test_clock -max [expr {0.5 * $spi_period}] -add_delay $test_outputs
set_output_delay -clock $test_clock -min 0.0 -add_delay $test_outputs

# Count the receive and reset pins from the pin in the flow. The functional bounds below then read
# as in func_a, and they stand in for these pins' shift setup, which has over 20 ns in hand.
if {$mode eq "flow"} {
    set_input_delay -clock $test_clock -max 0.0 [get_ports {rst_n lnk_rx[*]}]
}

# ---------------------------------------------------------------------------
# Asynchronous pins, functional modes

# Hold every crossing to the shortest period on the chip, so that a Gray count stays Gray
# and a toggle or a held word settles within one cycle of its destination.
set crossing_bound $clk_a_period

# The flow takes the receive and reset bounds too, but keeps their hold checks. In shift these pins
# meet spi_clk at the registers about one tree's latency after the pin, and the hold repair must
# stop padding them where the functional bound begins.
if {$mode in {func_a func_b flow}} {
    # Bound the receive pins into their synchronizers, so the oversampler sees a pin within one core cycle
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {lnk_rx[*]}]

    # Bound the reset release into the reset synchronizers. Their registers are named by clock, since
    # rst_n also reaches the test bypass muxes, which the case analysis closes. In the flow they take
    # scan_clk as well, so they are named by cell there.
    if {$mode eq "flow"} {
        set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [inner cells $clkrst.u_rst_*.sync_q*]
    } else {
        set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks {clk_a clk_b core_clk up_clk}]
    }

    # Bound the reset release into the SPI slave, which takes it without a synchronizer, to the
    # 40 ns in which spi_clk stays stopped after rst_n rises
    set_max_delay $spi_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks spi_clk]
}

if {$mode in {func_a func_b}} {
    # Cut hold on the asynchronous pins
    set_false_path -hold -from [get_ports {lnk_rx[*]}]
    set_false_path -hold -from [get_ports rst_n]

    # fault_n is a level that the board reads asynchronously. Bound it to three clk_a periods from the trip register.
    set_max_delay [expr {3 * $clk_a_period}] -ignore_clock_latency -to [get_ports fault_n]
    set_false_path -hold -to [get_ports fault_n]
}

# ---------------------------------------------------------------------------
# Crossings, functional modes

# The flow keeps hold on the synchronizer inputs. In shift one clock drives both sides of each
# crossing through trees of different depth, so repair must see these hold paths; the sign-off
# modes cut them, because there the two sides are asynchronous.
set cut_crossing_hold [expr {$mode in {func_a func_b}}]

if {$functional} {
    # Gray-coded good-block count and bad-block toggle, up_clk into core_clk
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks up_clk] -to [inner cells u_core.u_uplink.u_copier.u_sync.*]
    if {$cut_crossing_hold} { set_false_path -hold -from [get_clocks up_clk] -to [inner cells u_core.u_uplink.u_copier.u_sync.*] }

    # Gray-coded sent-record count, up_clk into core_clk
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks up_clk] -to [inner cells u_core.u_uplink.u_record.u_sync.*]
    if {$cut_crossing_hold} { set_false_path -hold -from [get_clocks up_clk] -to [inner cells u_core.u_uplink.u_record.u_sync.*] }

    # Gray-coded record count, core_clk into up_clk
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [inner cells u_core.u_uplink.u_tx.u_sync.*]
    if {$cut_crossing_hold} { set_false_path -hold -from [get_clocks core_clk] -to [inner cells u_core.u_uplink.u_tx.u_sync.*] }

    # Upstream soft reset, core_clk into the up_clk reset synchronizer
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [inner cells $clkrst.u_rst_up.sync_q*]
    if {$cut_crossing_hold} { set_false_path -hold -from [get_clocks core_clk] -to [inner cells $clkrst.u_rst_up.sync_q*] }

    # SPI request toggle, spi_clk into core_clk
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_clk] -to [inner cells u_core.u_spi.u_regs.u_sync.*]
    if {$cut_crossing_hold} { set_false_path -hold -from [get_clocks spi_clk] -to [inner cells u_core.u_spi.u_regs.u_sync.*] }

    # SPI request word, held on spi_clk from its toggle until the next frame
    set spi_request {}
    foreach field {we addr wdata} {
        lappend spi_request {*}[inner cells u_core.u_spi.u_slave.req_${field}*]
    }
    set_max_delay $crossing_bound -ignore_clock_latency -from $spi_request -to [get_clocks core_clk]
    set_false_path -hold -from $spi_request -to [get_clocks core_clk]

    # SPI answer toggle, core_clk into spi_clk
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [inner cells u_core.u_spi.u_slave.u_sync.*]
    if {$cut_crossing_hold} { set_false_path -hold -from [get_clocks core_clk] -to [inner cells u_core.u_spi.u_slave.u_sync.*] }

    # SPI answer word, held on core_clk from its toggle until the next request
    set spi_answer [inner cells u_core.u_spi.u_regs.ack_rdata*]
    set_max_delay $crossing_bound -ignore_clock_latency -from $spi_answer -to [get_clocks spi_clk]
    set_false_path -hold -from $spi_answer -to [get_clocks spi_clk]

    # Select register and clk_b gate into the clk_a side of the select. The select can move in
    # either mode, so its synchronizers are crossings even where the timer relates their clocks.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {clk_b core_clk}] -to [inner cells $clkrst.u_sync_a.*]
    if {$cut_crossing_hold} { set_false_path -hold -from [get_clocks {clk_b core_clk}] -to [inner cells $clkrst.u_sync_a.*] }

    # Select register and clk_a gate into the clk_b side of the select
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {clk_a core_clk}] -to [inner cells $clkrst.u_sync_b.*]
    if {$cut_crossing_hold} { set_false_path -hold -from [get_clocks {clk_a core_clk}] -to [inner cells $clkrst.u_sync_b.*] }

    # clk_b gate into core_clk for the status register
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_b] -to [inner cells $clkrst.u_sync_status.*]
    if {$cut_crossing_hold} { set_false_path -hold -from [get_clocks clk_b] -to [inner cells $clkrst.u_sync_status.*] }
}

# ---------------------------------------------------------------------------
# Multicycle paths, functional modes

if {$functional} {
    # The recorder macros share one capture register, read two cycles after the macro's read edge.
    # Assertion read_holds in frec shows that no other read comes between, and select_holds that the
    # read select, loaded at the read edge, stands still until the capture. The word that the
    # register loads in between is never read.
    set recorder_macros [inner cells u_core.u_frec.g_rec*.u_ram.u_macro]
    set recorder_select [inner cells u_core.u_frec.read_select_q*]
    set recorder_capture [inner cells u_core.u_frec.window_rdata_q*]
    set_multicycle_path -setup 2 -from [concat $recorder_macros $recorder_select] -to $recorder_capture
    set_multicycle_path -hold 1 -from [concat $recorder_macros $recorder_select] -to $recorder_capture
}

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$mode ni {func shift}} {
    error "acq_top.sdc: unknown mode '$mode' (func or shift)"
}

# CLOCKS
# The func periods are the design file's. The flow reads a copy of this file from its results
# folder, which finds the design file through DESIGN_FILE.
set design_file [file join [file dirname [file normalize [info script]]] .. designs acq_top.json]
if {![file isfile $design_file]} {
    set design_file $::env(DESIGN_FILE)
}
set channel [open $design_file]
set design_text [read $channel]
close $channel
if {![regexp {"port": "clk",\s*"period_ns": ([0-9.]+)} $design_text -> clk_func_period]} {
    error "acq_top.sdc: no clk period_ns in $design_file"
}
if {![regexp {"port": "hclk",\s*"period_ns": ([0-9.]+)} $design_text -> hclk_func_period]} {
    error "acq_top.sdc: no hclk period_ns in $design_file"
}
set clk_period [dict get [list func $clk_func_period shift 40.0] $mode]
set hclk_period [dict get [list func $hclk_func_period shift 40.0] $mode]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The tester holds scan_en and test_mode for the whole mode, low in func and high in shift.
set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set engine [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# SAMPLES
set samples [get_ports smp_*]
set_input_delay {*}$engine -max 2.9 $samples
set_input_delay {*}$engine -min 0.0 $samples

# DETECTIONS
set detections [get_ports {det_valid det_data*}]
set_output_delay {*}$engine -max 3.2 $detections
set_output_delay {*}$engine -min 0.0 $detections
set_input_delay {*}$engine -max 3.2 [get_ports det_ready]
set_input_delay {*}$engine -min 0.0 [get_ports det_ready]

# AHB-LITE
set bus_inputs [get_ports ahb_* -filter "direction == input"]
set bus_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max 5.0 $bus_inputs
set_input_delay {*}$fabric -min 0.0 $bus_inputs
set_output_delay {*}$fabric -max 4.5 $bus_outputs
set_output_delay {*}$fabric -min 0.0 $bus_outputs
set_input_delay {*}$fabric -max 5.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# ENGINE RESET
# rst_n is asserted at any time and released through reset_sync, or with test_mode high
# reaches every register directly, so its paths are bounded to one clk period instead of
# timed to an edge. The input delay only gives the bound a start.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN
set engine_scan_in {}
set engine_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend engine_scan_in [get_ports [format {scan_in[%d]} $chain]]
    lappend engine_scan_out [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$engine -max 10.0 $engine_scan_in
set_input_delay {*}$engine -min 0.0 $engine_scan_in
set_output_delay {*}$engine -max 10.0 $engine_scan_out
set_output_delay {*}$engine -min 0.0 $engine_scan_out
set_input_delay {*}$fabric -max 10.0 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[19]}]

# CROSSINGS
# Requests, acknowledges and levels cross through sync_2ff, and the payload beside them is
# held until they settle, so every path between the clocks is bounded to one clk period
# rather than timed edge to edge, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# PORTS IDLE IN THE MODE
if {$mode eq "func"} {
    # With scan_en low the chains carry no data, so the scan ports are timed in shift mode only.
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
} else {
    # With scan_en high every register takes its scan input, so the functional ports carry
    # no data in shift mode and are timed in func mode only. hresetn stays timed.
    set_false_path -from [concat $samples [get_ports det_ready] $bus_inputs]
    set_false_path -to [concat $detections $bus_outputs]
}

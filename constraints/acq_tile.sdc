set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$mode ni {func shift}} {
    error "acq_tile.sdc: unknown mode '$mode' (func or shift)"
}

# CLOCK
# The func period is the design file's. The flow reads a copy of this file from its results
# folder, which finds the design file through DESIGN_FILE.
set design_file [file join [file dirname [file normalize [info script]]] .. designs acq_tile.json]
if {![file isfile $design_file]} {
    set design_file $::env(DESIGN_FILE)
}
set channel [open $design_file]
set design_text [read $channel]
close $channel
if {![regexp {"port": "clk",\s*"period_ns": ([0-9.]+)} $design_text -> clk_func_period]} {
    error "acq_tile.sdc: no clk period_ns in $design_file"
}
set period [dict get [list func $clk_func_period shift 40.0] $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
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
# Drivers are left out when the tile's timing model is written (timing_model set to 1),
# because the model would count them into every arc and the top adds its own.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# BROADCAST, ASSIGNMENT AND CONFIGURATION
set functional_inputs [get_ports {tile_id* bc_* asg_* cfg_*}]
set_input_delay {*}$outside -max 4.5 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs

# CELL STREAM
set functional_outputs [get_ports cell_*]
set_output_delay {*}$outside -max 4.5 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# RESET
set_input_delay {*}$outside -max 3.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max 12.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 12.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# PORTS IDLE IN THE MODE
if {$mode eq "func"} {
    # With scan_en low the chains carry no data, so the scan ports are timed in shift mode only.
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
} else {
    # With scan_en high every register takes its scan input, so the functional ports carry
    # no data in shift mode and are timed in func mode only.
    set_false_path -from $functional_inputs
    set_false_path -to $functional_outputs
}

# ---------------------------------------------------------------------------
# dfp_element.func.sdc
# dfp_element constraints, functional mode
# ---------------------------------------------------------------------------

set period       8.474
set top_share    0.6
set port_budget  [expr {$top_share * $period}]

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ---------------------------------------------------------------------------
# Test inputs
# ---------------------------------------------------------------------------

# Scan enable and test mode are held low in functional use. The flow sets
# FREE_TEST_INPUTS to leave them free, so that shift paths get hold repair.
set free_test_inputs [expr {[info exists ::env(FREE_TEST_INPUTS)] && $::env(FREE_TEST_INPUTS)}]
if {!$free_test_inputs} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

set timed_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en test_mode}} { lappend timed_inputs $port }
}

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

# Timing views are written with TIMING_VIEW set. write_timing_model would
# fold the clock port's driver into every arc, and the output load into every
# output arc on top of the load axis.
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
    set_load 0.020 [all_outputs]
}

# ---------------------------------------------------------------------------
# Port budgets, against the mean clock arrival
# ---------------------------------------------------------------------------

# The top keeps 60% of the period on each side of the element boundary. The
# reset arrives synchronized from the top and takes a budget like the data.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $port_budget $timed_inputs
set_input_delay  {*}$outside -min 0.0          $timed_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0          [all_outputs]

# Both test inputs are static around every capture edge, so when the flow
# leaves them free they are timed from the clock edge itself.
if {$free_test_inputs} {
    set_input_delay {*}$outside 0.0 [get_ports {scan_en test_mode}]
}

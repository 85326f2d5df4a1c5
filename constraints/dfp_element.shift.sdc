# ---------------------------------------------------------------------------
# dfp_element.shift.sdc
# dfp_element constraints, scan shift mode
# ---------------------------------------------------------------------------

set period       40.0
set top_share    0.6
set port_budget  [expr {$top_share * $period}]

# ---------------------------------------------------------------------------
# Core clock at the shift rate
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

# Shift holds scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Test mode is held high for the whole test session.
set_case_analysis 1 [get_ports test_mode]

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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $port_budget $timed_inputs
set_input_delay  {*}$outside -min 0.0          $timed_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0          [all_outputs]

# ---------------------------------------------------------------------------
# dfp_top.func.sdc
# dfp_top constraints, functional mode
# ---------------------------------------------------------------------------

set core_period    8.474
set fabric_period  20.0
set scan_share     0.25

# The last scan chain is the fabric clock's, the others are the core's.
set fabric_chain   10

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.6  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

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

source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# ---------------------------------------------------------------------------
# Sample interface, clk
# ---------------------------------------------------------------------------

set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$core_clock -max 3.4 $sample_inputs
set_input_delay  {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 3.4 [get_ports smp_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_ready]

# ---------------------------------------------------------------------------
# Result interface, clk
# ---------------------------------------------------------------------------

set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$core_clock -max 3.8 [get_ports res_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 3.8 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# ---------------------------------------------------------------------------
# AHB-Lite and interrupt, hclk
# ---------------------------------------------------------------------------

set bus_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_input_delay  {*}$fabric_clock -max 10.0 $bus_inputs
set_input_delay  {*}$fabric_clock -min 0.0  $bus_inputs
set_output_delay {*}$fabric_clock -max 10.0 $bus_outputs
set_output_delay {*}$fabric_clock -min 0.0  $bus_outputs

# ---------------------------------------------------------------------------
# Scan ports, by chain clock
# ---------------------------------------------------------------------------

set core_scan_in   {}
set core_scan_out  {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set scan_groups [list \
    $core_clock   $core_period   [get_ports $core_scan_in]              [get_ports $core_scan_out] \
    $fabric_clock $fabric_period [get_ports "scan_in\[$fabric_chain\]"] [get_ports "scan_out\[$fabric_chain\]"]]

foreach {clock period inputs outputs} $scan_groups {
    set budget [expr {$scan_share * $period}]
    set_input_delay  {*}$clock -max $budget $inputs
    set_input_delay  {*}$clock -min 0.0     $inputs
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0.0     $outputs
}

# Both test inputs are static around every capture edge, so when the flow
# leaves them free they are timed from the clock edge itself.
if {$free_test_inputs} {
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_clock   0.0 $test_inputs
    set_input_delay {*}$fabric_clock 0.0 $test_inputs -add_delay
}

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Both resets are asynchronous at the pins and pass through dfp_reset_sync.
# The bound of one core period covers the test_mode bypass, where the pin
# drives the flops directly, and hold is not checked on an asynchronous pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ---------------------------------------------------------------------------
# Crossings between clk and hclk
# ---------------------------------------------------------------------------

# The bridge crosses by request and acknowledge through dfp_sync, with data
# words held under the request. Each crossing is bounded by one period of
# the faster clock, and its hold check has no meaning between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

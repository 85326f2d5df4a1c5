# ---------------------------------------------------------------------------
# place_repair.tcl
# dfp_element setup repair to the placement guard
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIBRARY)/pins.tcl
source $::env(FLOW_LIBRARY)/eco.tcl

lassign [element_pin_cluster] from to
check_pin_cluster $::flow::pin_edge $from $to

# Routed wires to the SRAM pins came out 1.3 to 1.6 times the placement
# estimate, and sg13g2_buf_1 drivers then broke the macros' 0.595 ns slew
# limit at the slow corner. Their drivers are sized up ahead of repair.
size_up_macro_drivers [list $::flow::bank_master $::flow::capture_master]
detailed_placement

# Repair rounds
# The guard is judged after legalization, which moves the resized cells and
# their neighbours. In run 40 the repair found no path under the guard, and
# the legalization after it left u_capture.sample_hold at +0.390 ns. Each
# round therefore repairs to 20 ps above the guard, twice that loss, then
# legalizes and measures again.
set guard $::env(PLACE_SETUP_GUARD)
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set worst [sta::worst_slack -max]
    utl::info FLW 961 [format "Placement repair round %d: setup %.3f ns against the guard of %.3f ns" $round $worst $guard]
    if {$worst >= $guard} break
    repair_timing -setup -setup_margin [expr {$guard + 0.02}] -repair_tns $::env(TNS_END_PERCENT) \
        -match_cell_footprint -verbose
    detailed_placement
}
estimate_parasitics -placement

report_worst_slack -max
report_tns

# Supplies of the cells that repair added
global_connect

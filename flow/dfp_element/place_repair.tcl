# ---------------------------------------------------------------------------
# place_repair.tcl
# dfp_element setup repair to the placement guard
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIBRARY)/pins.tcl

lassign [element_pin_cluster] from to
check_pin_cluster $::flow::pin_edge $from $to

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_GUARD) -repair_tns $::env(TNS_END_PERCENT) \
    -match_cell_footprint -verbose
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_tns

# ---------------------------------------------------------------------------
# pins.tcl
# dfp_element pin cluster on the east edge
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIBRARY)/pins.tcl

lassign [element_pin_cluster] from to
constrain_pin_cluster $::flow::pin_edge $from $to $::flow::clock_port

# ---------------------------------------------------------------------------
# scan_stitch.tcl
# dfp_element chains stitched by location
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIBRARY)/scan.tcl

stitch_scan_chains $::flow::scan_chains $::flow::scan_enable

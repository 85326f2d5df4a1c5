# ---------------------------------------------------------------------------
# netlist.tcl
# dfp_top tie cells and scan flops, ahead of the power grid
# ---------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/floorplan.tcl
source $::env(FLOW_LIBRARY)/scan.tcl

repair_tie_cells 8
swap_scan_flops

# ---------------------------------------------------------------------------
# clock.tcl
# dfp_element repair once the clock tree is built
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIBRARY)/clock.tcl
source $::env(TECH_DIR)/cells.tcl

split_clock_fanout $::tech_clock_cells [fanout_limit]
reload_constraints $::env(ELEMENT_SDC)
repair_after_clock_tree $::tech_hold_cells [get_lib_cells */sg13g2_buf_*]

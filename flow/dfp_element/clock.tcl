# ---------------------------------------------------------------------------
# clock.tcl
# dfp_element repair once the clock tree is built
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIBRARY)/clock.tcl
source $::env(TECH_DIR)/cells.tcl

# Tree as planned
return_macro_clock_pins $::env(CTS_BUF_DISTANCE)
remove_delay_buffers
level_short_sinks $::clock_branch_roots $::clock_leaf_cell
split_clock_fanout $::tech_clock_cells [fanout_limit]
detailed_placement

reload_constraints $::env(ELEMENT_SDC)
balance_branches $::clock_branch_roots slow {} {sg13g2_buf_2 sg13g2_buf_4} 0.03
detailed_placement

reload_constraints $::env(ELEMENT_SDC)
repair_after_clock_tree $::tech_hold_cells [get_lib_cells */sg13g2_buf_*]

# ---------------------------------------------------------------------------
# clock.tcl
# dfp_top repair once the clock tree is built
# ---------------------------------------------------------------------------

source $::env(DFP_TOP_DIR)/setup.tcl
source $::env(FLOW_LIBRARY)/clock.tcl
source $::env(TECH_DIR)/cells.tcl

clear_clock_port_rules
split_clock_fanout $::tech_clock_cells [fanout_limit]

reload_constraints $::env(TOP_SDC)
repair_after_clock_tree $::tech_hold_cells [get_lib_cells */sg13g2_buf_*]
global_connect

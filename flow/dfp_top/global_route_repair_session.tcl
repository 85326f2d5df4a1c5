# ---------------------------------------------------------------------------
# global_route_repair_session.tcl
# dfp_top repair on the global route, own session
# ---------------------------------------------------------------------------

# The repair runs in a session of its own. Inside ORFS's global route step,
# after its antenna repair, repair_design stopped with EST-0104 (run 22).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_unrepaired.odb 5_1_grt.sdc

source $::env(FLOW_LIBRARY)/setup.tcl
source $::env(DFP_TOP_DIR)/route_margins.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(DFP_TOP_DIR)/global_route_repair.tcl

write_db $::env(RESULTS_DIR)/5_1_grt.odb
utl::info FLW 994 "Global route repaired: $::env(RESULTS_DIR)/5_1_grt.odb"

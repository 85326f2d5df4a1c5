# ---------------------------------------------------------------------------
# route_repair_session.tcl
# route_repair.tcl on a routed database, in an openroad session of its own
# ---------------------------------------------------------------------------

read_db $::env(REPAIR_IN)
source $::env(DFP_TOP_DIR)/route_repair.tcl
write_db $::env(REPAIR_OUT)

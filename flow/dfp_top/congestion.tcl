# ---------------------------------------------------------------------------
# congestion.tcl
# dfp_top global route of the placed database
# ---------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/report.tcl

load_stage $::env(ROUTE_ODB) [dict create slow $::env(REPORT_SLOW_LIBS) fast $::env(REPORT_FAST_LIBS)] \
    $::env(REPORT_SDC) $::env(REPORT_LAYER_RC)

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-TopMetal1 0.3
source $::env(TECH_DIR)/global_route.tcl

pin_access
global_route -allow_congestion -verbose -congestion_report_file $::env(ROUTE_REPORT)
write_db $::env(ROUTE_OUT)

# ---------------------------------------------------------------------------
# Timing on the global routes
# ---------------------------------------------------------------------------

# Clocks stay ideal, as at placement, because the tree is not built yet.
estimate_parasitics -global_routing
report_stage_figures slow fast 10

# Failing endpoints at the slow corner, one line each
report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format end > $::env(ROUTE_ENDPOINTS)

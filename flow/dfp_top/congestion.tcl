# ---------------------------------------------------------------------------
# congestion.tcl
# dfp_top global route of the placed database
# ---------------------------------------------------------------------------

read_db $::env(ROUTE_ODB)

set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-TopMetal1 0.3
source $::env(TECH_DIR)/global_route.tcl

global_route -allow_congestion -verbose -congestion_report_file $::env(ROUTE_REPORT)

# ---------------------------------------------------------------------------
# report.tcl
# dfp_top figures of a stage database
# ---------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/report.tcl

load_stage $::env(REPORT_ODB) [dict create slow $::env(REPORT_SLOW_LIBS) fast $::env(REPORT_FAST_LIBS)] \
    $::env(REPORT_SDC) $::env(REPORT_LAYER_RC)
report_stage_figures slow fast 10

# ---------------------------------------------------------------------------
# report.tcl
# dfp_element figures of a stage database
# ---------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/report.tcl

if {[info exists ::env(REPORT_CLOCK_TREE)] && $::env(REPORT_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
load_stage $::env(REPORT_ODB) [dict create slow $::env(REPORT_SLOW_LIBS) fast $::env(REPORT_FAST_LIBS)] \
    $::env(REPORT_SDC) $::env(REPORT_LAYER_RC)

# Extracted parasitics of a routed stage
if {[info exists ::env(REPORT_RCX_RULES)] && $::env(REPORT_RCX_RULES) ne ""} {
    extract_parasitics -ext_model_file $::env(REPORT_RCX_RULES)
    write_spef $::env(REPORT_SPEF)
    read_spef $::env(REPORT_SPEF)
}

report_stage_figures slow fast 10

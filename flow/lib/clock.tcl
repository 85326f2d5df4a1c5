# ---------------------------------------------------------------------------
# clock.tcl
# Timing repair once the clock tree is built
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Port budgets follow the tree, so the SDC is read again once the tree is
# built. ORFS unsets SDC_FILE by then, so the level names its own.
proc reload_constraints {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    estimate_parasitics -placement
}

# Setup first with the delay cells barred, then hold with them allowed.
# Cells that match barred (plain buffers) are kept out of hold repair, so
# that it inserts delay cells alone.
proc repair_after_clock_tree {hold_cells {barred {}}} {
    repair_timing_helper -setup
    if {[llength $barred]} { set_dont_use $barred }
    unset_dont_use $hold_cells
    repair_timing_helper -hold
    set_dont_use $hold_cells
    if {[llength $barred]} { unset_dont_use $barred }
    detailed_placement
    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
}

# ---------------------------------------------------------------------------
# clock.tcl
# Timing repair once the clock tree is built
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_root.tcl]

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

# Clock port nets without a non-default rule
# The tree builder gives each root net double spacing, and a root that
# starts at a port pin starts at the minimum pitch of its pin cluster. On the
# top's hclk (port pin among the AHB pins in the south-east corner, 1.7 mm of
# wire to its first buffer) the route repair found spacing markers at the
# pin (run 19), and the detailed routes of the ECO stages left the net in
# pieces (DRT-0206, runs 30 and 42). The rule is therefore taken off every
# net that a clock port drives.
proc clear_clock_port_rules {} {
    set cleared {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[$net getNonDefaultRule] eq "NULL"} continue
        $net setNonDefaultRule NULL
        lappend cleared [$net getName]
    }
    utl::info FLW 940 "Clock port nets without a non-default rule now: [llength $cleared] ($cleared)"
    return $cleared
}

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

# Clock nets over SRAM rows without a non-default rule
# At an SRAM's pin edge the global router finds one or two TopMetal1 tracks
# a cell, so a double-spaced clock net over the row cannot fit there. In run
# 32 and in the first release run of the planned trees the router then ran
# 70 extra iterations before it dropped the rule itself (GRT-0273), and run
# 32 ended with 61 nets routed more than 1 mm round their pins. The rule is
# taken off every clock net whose pins span an SRAM.
proc clear_macro_crossing_rules {pattern} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend macros [$inst getBBox]
        }
    }
    set cleared {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {[llength $xs] < 4} continue
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set y1 [tcl::mathfunc::max {*}$ys]
        foreach box $macros {
            if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
                $net setNonDefaultRule NULL
                lappend cleared [$net getName]
                break
            }
        }
    }
    utl::info FLW 941 "Clock nets over an SRAM without a non-default rule now: [llength $cleared]"
    return $cleared
}

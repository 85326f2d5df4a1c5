# ---------------------------------------------------------------------------
# route_repair.tcl
# dfp_top nets that detailed routing left with violations, routed again
# ---------------------------------------------------------------------------

# The tree builder gives each clock's root net a non-default rule of double
# spacing. hclk's root starts at its port pin, which stands at the minimum
# pitch between the AHB pins on the east edge. In run 19 the router kept two
# to five Metal3 spacing markers there (hclk against hrdata[1] and
# haddr[14]) from round 20 to round 60, and cleared them only in round 61 of
# 64. Should a rebuild end with violations, each net that the router's last
# report names loses its non-default rule and its wires, and is routed again.
# On run 19 this file found no violation and changed nothing; it has not yet
# run on a database with violations.
#
# ORFS sources this file inside a procedure after detailed routing
# (POST_DETAIL_ROUTE_TCL); make top-route-repair runs it on a database routed
# without it.

proc drc_report_nets {report} {
    set names {}
    set markers 0
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regsub {^net:} $source {} name]} {
                    lappend names [string map {\\ {}} $name]
                }
            }
        }
    }
    close $file
    return [list $markers [lsort -unique $names]]
}

proc repair_routed_violations {report repaired_report} {
    if {![file exists $report]} {
        utl::error FLW 970 "No detailed route report $report to repair from."
    }
    lassign [drc_report_nets $report] markers names
    if {$markers == 0} {
        utl::info FLW 971 "Detailed routing left no violation."
        return 0
    }
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 972 "The route report names net $name, which the database lacks."
        }
        if {[$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    if {[llength $nets] == 0} {
        utl::error FLW 973 "$markers violations, but none on a signal net."
    }
    utl::info FLW 974 "$markers violations on [llength $nets] nets: [lmap net $nets {$net getName}]"

    # The global route guides stay in the database, and the router follows
    # them for the nets whose wires are taken away.
    foreach net $nets {
        if {[$net getNonDefaultRule] ne "NULL"} {
            utl::info FLW 975 "Non-default rule taken off [$net getName]"
            $net setNonDefaultRule NULL
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $repaired_report -droute_end_iter 64 -verbose 1

    lassign [drc_report_nets $repaired_report] left
    utl::info FLW 976 "Violations after the repair: $left"
    return $left
}

repair_routed_violations $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc_repair.rpt

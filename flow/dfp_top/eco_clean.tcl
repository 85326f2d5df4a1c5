# ---------------------------------------------------------------------------
# eco_clean.tcl
# dfp_top router violations left by the ECO, routed again
# ---------------------------------------------------------------------------

# Inputs (environment): CLEAN_ODB, CLEAN_REPORT, CLEAN_WORK, FILL_CELLS,
# FLOW_LIBRARY.

source $::env(FLOW_LIBRARY)/setup.tcl
source $::env(FLOW_LIBRARY)/eco.tcl

read_db $::env(CLEAN_ODB)
set block [ord::get_db_block]

# Nets named by the router's last report
# Run 30's ECO ended with 66 violations (59 shorts), which its antenna rounds
# left as they were: the router kept the wires it had and moved round them.
# The nets of each violation lose their wires here and are routed again from
# new guides.
proc report_nets {report} {
    set nets {}
    set file [open $report r]
    while {[gets $file line] >= 0} {
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
            set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
            if {$net eq "NULL"} { set net [[ord::get_db_block] findNet $name] }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
        }
    }
    close $file
    return [lsort -unique $nets]
}

proc marker_count {report} {
    set count 0
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $file
    return $count
}

set markers [marker_count $::env(CLEAN_REPORT)]
if {$markers == 0} {
    utl::info FLW 956 "No router violation to clean."
    exit
}
set nets [report_nets $::env(CLEAN_REPORT)]
if {[llength $nets] == 0} {
    utl::error FLW 957 "$markers violations in $::env(CLEAN_REPORT), but no net found in it."
}
utl::info FLW 958 "Router violations: $markers on [llength $nets] nets"

remove_fillers
global_route -start_incremental -allow_congestion
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion

# Should the router find a net in pieces (DRT-0206), every port net loses
# its wires and the route is run again. Run 42's clean stage stopped so on
# hclk at a clock buffer's input, as its ECO had done before, and with the
# input port nets routed again, on hrdata[3]. The router names the net on
# its standard output only, out of reach here.
proc port_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return [lsort -unique $nets]
}

proc route_in_detail {report} {
    set log [file rootname $report].log
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set route [list detailed_route -output_drc $report -droute_end_iter 64 -verbose 1]
        if {![catch {tee -file $log $route} message]} {
            return [marker_count $report]
        }
        set file [open $log r]
        set text [read $file]
        close $file
        if {![string match "*DRT-0206*" $text]} { error $message }
        set nets [port_nets]
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        utl::warn FLW 962 "DRT-0206 in the clean stage, port nets routed again: [llength $nets]"
    }
    utl::error FLW 963 "Detailed route of the clean stage stopped [expr {$attempt - 1}] times."
}

file mkdir $::env(CLEAN_WORK)
set report $::env(CLEAN_WORK)/clean_drc.rpt
set left [route_in_detail $report]
utl::info FLW 959 "Router violations left after cleaning: $left"

# The new wires can break an antenna rule again
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -allow_congestion -ratio_margin 20
    set left [route_in_detail $::env(CLEAN_WORK)/clean_drc_antenna$round.rpt]
}
check_antennas -report_file $::env(CLEAN_WORK)/antenna.rpt
if {[route_port_wires_again route_in_detail $::env(CLEAN_WORK)/clean_drc_ports.rpt]} {
    set left [marker_count $::env(CLEAN_WORK)/clean_drc_ports.rpt]
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(CLEAN_ODB)
utl::info FLW 960 "Cleaned database written with $left router violations: $::env(CLEAN_ODB)"

# ==============================================================================
# endpoint_slack.tcl
# Setup slack at named endpoints of one stage database
# ==============================================================================

# Inputs come from the environment (SLACK_ODB, SLACK_LIBS, SLACK_SDC,
# SLACK_PARASITICS, SLACK_RC, SLACK_PROPAGATED, SLACK_ENDPOINTS).
# SLACK_PARASITICS is placement, global_routing or a slow SPEF file.

proc fail {message} {
    puts "slack error $message"
    exit 1
}

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path]} { fail "missing input $path" }
    return $path
}

if {[catch {

    # ==========================================================================
    # Inputs
    # ==========================================================================

    set odb        [require_file [require SLACK_ODB]]
    set sdc        [require_file [require SLACK_SDC]]
    set parasitics [require SLACK_PARASITICS]
    set endpoints  [require SLACK_ENDPOINTS]
    set libs       [lmap lib [require SLACK_LIBS] { require_file $lib }]
    set propagated [expr {[info exists ::env(SLACK_PROPAGATED)] && $::env(SLACK_PROPAGATED)}]

    define_corners slow
    foreach lib $libs {
        read_liberty -corner slow $lib
    }
    read_db $odb
    if {$propagated} {
        set ::clock_tree_built 1
    }

    # ==========================================================================
    # Parasitics
    # ==========================================================================

    # The parasitics go ahead of the SDC, whose port budgets count from the
    # clock arrivals at the moment it is read.
    switch -- $parasitics {
        placement -
        global_routing {
            source [require_file [require SLACK_RC]]
            estimate_parasitics -$parasitics
        }
        default {
            read_spef -corner slow [require_file $parasitics]
        }
    }
    read_sdc $sdc

    # ==========================================================================
    # Worst path per group and named endpoints
    # ==========================================================================

    puts "slack worst [format %.4f [sta::worst_slack -max -scene slow]]"
    report_checks -path_delay max -scenes slow -group_path_count 1 -format end

    foreach endpoint $endpoints {
        set pin [get_pins -quiet $endpoint]
        if {$pin eq ""} { fail "no pin $endpoint" }
        set path_ends [find_timing_paths -to $pin -path_delay max -scenes slow]
        if {[llength $path_ends] == 0} { fail "no path to $endpoint" }
        set path_end [lindex $path_ends 0]
        set start [get_full_name [get_property $path_end startpoint]]
        puts "slack endpoint $endpoint [format %.4f [get_property $path_end slack]] $start"
        report_checks -to $pin -path_delay max -scenes slow -fields {fanout cap slew} -digits 3
    }

} message]} {
    fail $message
}
puts "slack end"

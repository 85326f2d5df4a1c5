# ==============================================================================
# flat_timing.tcl
# One mode and corner of flat timing in sta
# ==============================================================================

# The calling script sets ::flat before sourcing this file: libs, netlists,
# top, parasitics (instance and SPEF pairs), sdc, macros, paths and report.

if {[catch {

    # ==========================================================================
    # Design and parasitics
    # ==========================================================================

    foreach lib $::flat(libs) {
        read_liberty $lib
    }
    foreach netlist $::flat(netlists) {
        read_verilog $netlist
    }
    link_design $::flat(top)

    foreach {instance spef} $::flat(parasitics) {
        if {$instance eq ""} {
            read_spef $spef
        } else {
            read_spef -path $instance $spef
        }
    }

    # ==========================================================================
    # Constraints
    # ==========================================================================

    # The SDC's port budgets count from the mean arrival at the registers,
    # macros left out. Its helper asks the OpenROAD database for the macros,
    # and sta has none, so a stand-in gives it the SRAM names.
    namespace eval ::ord {}
    proc ::ord::get_db {} { return ::flat_database }
    proc ::flat_database {method} { return ::flat_library }
    proc ::flat_library {method} {
        return [lmap macro $::flat(macros) { set macro ::flat_master_$macro }]
    }
    foreach macro $::flat(macros) {
        proc ::flat_master_$macro {method} [format {switch $method {isBlock {return 1} getName {return %s}}} $macro]
    }

    # The parasitics go first, because the SDC picks its reference registers
    # from the clock arrivals as it is read. A second read with -path would add
    # to the parasitics of the nets that cross into an instance.
    set ::clock_tree_built 1
    read_sdc $::flat(sdc)

    # ==========================================================================
    # Figures
    # ==========================================================================

    # Unconnected outputs and unused ports count as unannotated drivers, so only
    # drivers with a load are counted
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set net [get_nets -quiet $name]
            if {$net ne "" && [get_pins -quiet -of_objects $net] ne ""} {
                lappend unannotated $name
            }
        } elseif {[get_nets -quiet -of_objects $pin] ni {"" NULL}} {
            lappend unannotated $name
        }
    }
    puts "flat unannotated [llength $unannotated]"
    foreach name [lrange $unannotated 0 19] {
        puts "unannotated driver $name"
    }
    puts "flat setup_wns [format %.4f [sta::worst_slack -max]]"
    puts "flat setup_tns [format %.4f [sta::total_negative_slack -max]]"
    puts "flat hold_wns [format %.4f [sta::worst_slack -min]]"
    puts "flat hold_tns [format %.4f [sta::total_negative_slack -min]]"
    puts "flat setup_violations [sta::endpoint_violation_count max]"
    puts "flat hold_violations [sta::endpoint_violation_count min]"

    report_checks -path_delay max -group_path_count $::flat(paths) -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $::flat(report)
    report_checks -path_delay min -group_path_count $::flat(paths) -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 >> $::flat(report)
    report_checks -path_delay max -format end -group_path_count 1
    report_checks -path_delay min -format end -group_path_count 1

} message]} {
    puts "flat error $message"
    exit 1
}
puts "flat end"

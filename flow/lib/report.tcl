# ---------------------------------------------------------------------------
# report.tcl
# Stage figures: cells, utilization, slack and worst paths
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

proc load_stage {odb corners sdc layer_rc} {
    define_corners {*}[dict keys $corners]
    dict for {corner libs} $corners {
        foreach lib $libs { read_liberty -corner $corner $lib }
    }
    read_db $odb
    read_sdc $sdc
    source $layer_rc
    estimate_parasitics -placement
}

proc count_cells {} {
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
            incr cells
            set area [expr {$area + $size}]
        }
    }
    lassign [core_box] x0 y0 x1 y1
    set core [expr {($x1 - $x0) * ($y1 - $y0)}]
    return [dict create cells $cells cell_area $area macro_area $macro_area core_area $core \
        utilization [expr {100.0 * ($area + $macro_area) / $core}]]
}

proc report_stage_figures {slow fast paths} {
    set figures [count_cells]
    puts [format "%-24s %12d" "placed cells" [dict get $figures cells]]
    puts [format "%-24s %12.0f um2" "cell area" [dict get $figures cell_area]]
    puts [format "%-24s %12.0f um2" "macro area" [dict get $figures macro_area]]
    puts [format "%-24s %12.0f um2" "core area" [dict get $figures core_area]]
    puts [format "%-24s %12.1f %%" "utilization" [dict get $figures utilization]]
    puts [format "%-24s %12.3f ns" "setup WNS $slow" [sta::worst_slack -max -scene $slow]]
    puts [format "%-24s %12.3f ns" "setup TNS $slow" [sta::total_negative_slack -max -scene $slow]]
    puts [format "%-24s %12.3f ns" "hold WNS $fast" [sta::worst_slack -min -scene $fast]]
    puts [format "%-24s %12.3f ns" "hold TNS $fast" [sta::total_negative_slack -min -scene $fast]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    check_setup -unconstrained_endpoints
    report_checks -path_delay max -scenes $slow -group_path_count $paths -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -scenes $fast -group_path_count 3 -digits 3
}

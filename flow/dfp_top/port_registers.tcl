# ---------------------------------------------------------------------------
# port_registers.tcl
# dfp_top sample port control registers in the west mouth
# ---------------------------------------------------------------------------

source $::env(DFP_TOP_DIR)/setup.tcl

# smp_valid is read by the acceptance logic, which the placer drew to the hub
# end of the channel. Routed, its net detoured 3 mm round the north-west
# element and missed setup by 1.13 ns (run 19). The registers that accept a
# transfer are therefore fixed in the channel mouth through the main global
# placement, which then draws their logic and the port buffers after them.
# The beat and upper-half registers stay free: fixing all 130 in the mouth
# overflowed global route 6,725 times (run 15). global_place.tcl releases
# them. The macro placer refuses fixed cells, so this runs after the first
# global placement. beat_trigger keeps the name of the port it drives,
# trigger_pending.
set port_registers {}
foreach pattern {u_sample_in.smp_ready* u_sample_in.startup_count* u_sample_in.count_low*
                 u_sample_in.count_high* u_sample_in.beat_first* u_sample_in.trigger_pending*
                 u_sample_in.beat_load*} {
    set found [instances_named $pattern]
    if {[llength $found] == 0} {
        utl::error FLW 943 "No sample port register matches $pattern."
    }
    lappend port_registers {*}$found
}
if {[llength $port_registers] != 17} {
    utl::error FLW 945 "expected 17 sample port control registers, found [llength $port_registers]"
}

# Two rows either side of the channel's centre line, beside the pins
set row_y0 [snap_up [expr {$::floorplan(channel_centre) - 2 * $::floorplan(row)}] \
    $::floorplan(core_y0) $::floorplan(row)]
set rows     4
set column_x [expr {$::floorplan(core_x0) + $::floorplan(port_gap)}]
set column_width 0.0
set index 0
foreach inst $port_registers {
    set row [expr {$index % $rows}]
    if {$row == 0 && $index > 0} {
        set column_x [expr {$column_x + $column_width + $::floorplan(port_gap)}]
        set column_width 0.0
    }
    lassign [instance_size $inst] width
    set column_width [expr {max($column_width, $width)}]
    set y [expr {$row_y0 + $row * $::floorplan(row)}]
    $inst setLocation [dbu [snap_up $column_x 0 $::floorplan(site)]] [dbu $y]
    $inst setPlacementStatus FIRM
    incr index
}

set port_x1 [expr {$column_x + $column_width}]
if {$port_x1 > $::floorplan(core_x0) + $::floorplan(channel_mouth)} {
    utl::error FLW 944 [format "The sample port's registers reach x %.2f um, past the channel mouth." $port_x1]
}
utl::info FLW 942 [format "Sample port: %d control registers in %d rows, x %.2f to %.2f um" \
    [llength $port_registers] $rows $::floorplan(core_x0) $port_x1]

# ---------------------------------------------------------------------------
# port_registers.tcl
# dfp_top sample port registers in the west channel mouth
# ---------------------------------------------------------------------------

source $::env(DFP_TOP_DIR)/setup.tcl

# The open mouth alone did not hold the port's registers. The beat went to
# the hub, and the 128 input nets that followed it overflowed the channel
# (988 at global route). The registers and the two that enable them are
# therefore set in every other row of the mouth, each beat bit beside its
# upper-half bit, and fixed through the main global placement, which then
# draws their muxes and the input buffers into the rows between.
# global_place.tcl releases them. The macro placer refuses fixed cells, so
# this runs after the first global placement.
set port_registers [concat [instances_named u_sample_in.smp_ready*] [instances_named u_sample_in.beat_load*]]
foreach beat_bit [instances_named {u_sample_in.beat\\\[*}] upper_bit [instances_named {u_sample_in.upper_half\\\[*}] {
    lappend port_registers $beat_bit $upper_bit
}
if {[llength $port_registers] != 130} {
    utl::error FLW 943 "expected 130 sample port registers, found [llength $port_registers]"
}

set row_y0       [snap_up $::floorplan(channel_y0) $::floorplan(core_y0) $::floorplan(row)]
set rows         [expr {int(($::floorplan(channel_y1) - $row_y0) / $::floorplan(row) + 1) / 2}]
set column_x     [expr {$::floorplan(core_x0) + $::floorplan(port_gap)}]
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
    set y [expr {$row_y0 + 2 * $row * $::floorplan(row)}]
    $inst setLocation [dbu [snap_up $column_x 0 $::floorplan(site)]] [dbu $y]
    $inst setPlacementStatus FIRM
    incr index
}

set port_x1 [expr {$column_x + $column_width}]
if {$port_x1 > $::floorplan(core_x0) + $::floorplan(channel_mouth)} {
    utl::error FLW 944 [format "The sample port's registers reach x %.2f um, past the channel mouth." $port_x1]
}
utl::info FLW 942 [format "Sample port: %d registers in %d rows, x %.2f to %.2f um" \
    [llength $port_registers] $rows $::floorplan(core_x0) $port_x1]

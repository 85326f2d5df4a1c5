# ---------------------------------------------------------------------------
# global_route_repair.tcl
# dfp_top repair on the global route's wires
# ---------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/setup.tcl
source $::env(TECH_DIR)/cells.tcl

# Routed, the top's long nets detour round the spine's macro rows and the
# elements, which placement does not see: in run 19 a fit read net ran 4
# times its pin box and smp_valid 3 mm. Design rules, the clock leaves,
# setup and hold are therefore repaired once more on these wires, and the
# cells that repair adds are placed and routed before detailed routing.

proc report_route_repair {label} {
    utl::info FLW 990 [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" \
        $label [sta::worst_slack -max] [sta::worst_slack -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc place_and_route_again {} {
    global_route -start_incremental
    detailed_placement -max_displacement {1000 1000}
    global_route -end_incremental
    estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
report_route_repair "Global route"
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

# ---------------------------------------------------------------------------
# Nets round the elements
# ---------------------------------------------------------------------------

# The west channel is full, so global route takes some of the sample port's
# nets round the north-west or south-west element through the die margin.
# Any net with wires in the margin beside an element, away from its own
# port, is taken as such.
# repair_design sets buffers along them that no row within reach can take
# (DPL-0036). Driving each from a new buffer at its source sent others round
# in turn until the incremental route overflowed, and swapping their drivers
# to a stronger size stopped the estimator (EST-0104), both in run 21. These
# nets are therefore left to the router as they are.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set element_boxes [lmap inst [instances_of_master dfp_element] {$inst getBBox}]
set pin_reach [dbu 60.0]
set detoured {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [lmap bterm [$net getBTerms] {$bterm getBBox}]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
            [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} continue
        set beside_element 0
        foreach element $element_boxes {
            if {([$box xMax] > [$element xMin] && [$box xMin] < [$element xMax]) ||
                ([$box yMax] > [$element yMin] && [$box yMin] < [$element yMax])} {
                set beside_element 1
            }
        }
        set near_pin 0
        foreach pin $pins {
            if {abs([$box xMin] - [$pin xMin]) < $pin_reach && abs([$box yMin] - [$pin yMin]) < $pin_reach} {
                set near_pin 1
            }
        }
        if {$beside_element && !$near_pin} {
            lappend detoured [$net getName]
            break
        }
    }
}
foreach name $detoured {
    set_dont_touch [get_nets $name]
}
utl::info FLW 992 "Nets round the elements, left to the router: [llength $detoured]"
puts "Nets round the elements: [lsort $detoured]"

# ---------------------------------------------------------------------------
# Design rules, setup and hold
# ---------------------------------------------------------------------------

# Run 19's long nets read higher extracted than estimated, so design
# repair keeps a fifth below the slew and capacitance limits.
repair_design -slew_margin 20 -cap_margin 20 -verbose
place_and_route_again
report_route_repair "After design repair"

# ---------------------------------------------------------------------------
# Clock leaves behind a detour
# ---------------------------------------------------------------------------

# A leaf of the fit's tree in the hub hung on a 2 mm wire round two macro
# rows, and its registers saw 587 ps of clock slew (run 19). Each clock net
# gets a buffer beside those of its register clock pins whose slew at the
# slow corner is over 0.15 ns, which keeps the far wire off them.
# Only register clock pins count. Run 52 also buffered the inputs of the
# trunk, root and level buffers and of the gates' root buffers (35 buffers),
# which the tree had balanced, and its routed skew rose from 0.27 to 0.63 ns.
set clock_slew_limit 0.15
set clock_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set far {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![get_property $pin is_register_clock]} continue
        if {[get_property $pin slew_max] <= $clock_slew_limit} continue
        lappend far $pin
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $far] == 0} continue
    set location [list [microns [expr {$x / [llength $far]}]] [microns [expr {$y / [llength $far]}]]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $far -location $location \
        -buffer_name clkbuf_route_$clock_buffers -net_name clknet_route_$clock_buffers
    incr clock_buffers
}
utl::info FLW 991 "Clock buffers beside far leaves: $clock_buffers"
place_and_route_again
report_route_repair "After clock leaf repair"



repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
report_route_repair "After setup repair"

# Hold with the delay cells alone, as after the tree
set_dont_use [get_lib_cells */sg13g2_buf_*]
unset_dont_use $::tech_hold_cells
repair_timing -hold -hold_margin 0.1 -verbose
set_dont_use $::tech_hold_cells
unset_dont_use [get_lib_cells */sg13g2_buf_*]
set_dont_use $::env(DONT_USE_CELLS)

place_and_route_again
report_route_repair "After hold repair"

# The mark would stop antenna repair after detailed routing (ODB-0373, run 22).
foreach name $detoured {
    unset_dont_touch [get_nets $name]
}
report_checks -path_delay max -fields {slew cap fanout} -digits 3
global_connect

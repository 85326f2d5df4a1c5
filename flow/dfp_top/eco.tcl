# ---------------------------------------------------------------------------
# eco.tcl
# dfp_top hold repair on the routed database, with delay cells only
# ---------------------------------------------------------------------------

# The flow repairs slew, capacitance and fanout at placement and timing after
# the tree, on estimated wires, and does not repair at global route. Routed
# and extracted, run 19 had 349 nets over 0.3 pF (the sample port's nets
# along the west channel, the broadcast words to the elements' pins), 532
# slew misses, setup -1.13 ns on the sample port and hold -0.25 ns between
# the hub's and the fit's trees. This stage reads the routed database with
# its extracted parasitics at both corners, repairs design rules, then setup,
# then hold with delay cells only, places the new cells, routes again the
# nets whose pins were added or moved, fills the rows and writes the
# database that the final report and the GDS are made from.
#
# Status: this stage does not yet serve. Its sixth trial (this file) placed
# and repaired (setup +0.129 ns and hold +0.050 ns on the global route's
# wires), but the detailed route of the 4,229 nets it opened stood at 351,898
# violations in round 3 and was stopped, so no database was written. It is
# not a step of make signoff. The runs record of the top's route gives the
# trials.
#
# Inputs (environment): ECO_IN, ECO_OUT, ECO_SDC, ECO_SLOW_LIBS, ECO_FAST_LIBS,
# ECO_LAYER_RC, ECO_RULES, ECO_WORK, ECO_SETUP_MARGIN, ECO_HOLD_MARGIN,
# FILL_CELLS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, TECH_DIR, FLOW_LIBRARY.

source $::env(FLOW_LIBRARY)/setup.tcl
source $::env(TECH_DIR)/cells.tcl

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(ECO_LAYER_RC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics of the routed database at each corner
# ---------------------------------------------------------------------------

# The corner scale is the flow's layer RC's, capacitance only, as in the
# project's own extraction (scripts/flat_timing.py).
proc corner_scale {layer_rc corner} {
    set file [open $layer_rc r]
    set text [read $file]
    close $file
    if {![regexp {\{slow ([\d.]+) fast ([\d.]+)\}} $text -> slow fast]} {
        utl::error FLW 980 "No corner scale in $layer_rc."
    }
    return [expr {$corner eq "slow" ? $slow : $fast}]
}

proc extract_corners {work} {
    file mkdir $work
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    foreach corner {slow fast} {
        set scale [corner_scale $::env(ECO_LAYER_RC) $corner]
        adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
        write_spef $work/$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $work/$corner.spef
    }
}

proc bar_cells {patterns} {
    foreach pattern $patterns {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} { set_dont_use $cells }
    }
}

proc report_corners {label} {
    set setup [sta::worst_slack -max -scene slow]
    set hold  [sta::worst_slack -min -scene fast]
    utl::info FLW 981 [format "%s: setup %.3f ns at slow, hold %.3f ns at fast" $label $setup $hold]
}

bar_cells $::env(DONT_USE_CELLS)
extract_corners $::env(ECO_WORK)/before
report_corners "Before the repair"

# ---------------------------------------------------------------------------
# Repair on the extracted parasitics
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# What each signal net's wires were drawn for: its pins, and each pin's cell
# with its place, orientation and master.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
            [$inst getOrient] [[$inst getMaster] getName]]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

source $::env(TECH_DIR)/platform/ihp-sg13g2/fastroute.tcl
source $::env(TECH_DIR)/global_route.tcl
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal5 0.0

# The repair reads the global route's wires, so that the nets it buffers
# and the new ones are timed alike; without that it falls back to wire load
# models for every new net (EST-0027), and a first trial inserted only 50
# buffers on 306 nets over their limits.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
report_corners "On the global route's wires"

repair_design -verbose
report_corners "After design repair"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
report_corners "After setup repair"
set_dont_use [get_lib_cells */sg13g2_buf_*]
unset_dont_use $::tech_hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use $::tech_hold_cells
unset_dont_use [get_lib_cells */sg13g2_buf_*]
bar_cells $::env(DONT_USE_CELLS)
report_corners "After hold repair"
# Buffers that repair_design sets along a long wire can fall over an element
# or in the margin. With the stock reach (500 sites, 100 rows) nine of them
# found no row in the second trial (DPL-0036), so the reach is 1 mm.
detailed_placement -max_displacement {1000 1000}
check_placement -verbose

# Every net whose pins changed (a new, removed, moved, resized or swapped
# cell) loses its wires and is routed again. Comparing cell places alone
# missed removed buffers and swapped pins, and the router then stopped on
# the old wires (DRT-1010, third and fourth trials).
set touched [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    dict set touched $name $net
}
# The router also stopped (DRT-1010, fifth trial) on the untouched wires of
# nets that end on a macro's or an element's pin or on a port, where it read
# the last step to the pin as a slanted wire. Those nets are routed again too.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set on_edge [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set on_edge 1; break }
    }
    if {$on_edge} { dict set touched [$net getName] $net }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 982 "Nets routed again: [dict size $touched]"
# Without -allow_congestion the incremental route stopped with GRT-0232 on
# the first trial (1,456 nets); the detailed router takes what overflow is
# left, and its report is checked below.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(ECO_WORK)/eco_drc.rpt -droute_end_iter 64 -verbose 1

if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_WORK)/eco_drc_antenna.rpt -droute_end_iter 64 -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_corners $::env(ECO_WORK)/after
report_corners "After the repair"
write_db $::env(ECO_OUT)
utl::info FLW 983 "ECO database written: $::env(ECO_OUT)"

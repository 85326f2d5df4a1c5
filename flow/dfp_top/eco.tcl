# ---------------------------------------------------------------------------
# eco.tcl
# dfp_top timing repair and partial reroute of the routed database
# ---------------------------------------------------------------------------

# Run 19 repaired on estimated wires only, at placement and after the tree.
# Routed and extracted, it had 349 nets over 0.3 pF (the sample port's nets
# along the west channel, the broadcast words to the elements' pins), 532
# slew misses, setup -1.13 ns on the sample port and hold -0.25 ns between
# the hub's and the fit's trees. This stage reads the routed database with
# its extracted parasitics at both corners, repairs design rules, then setup,
# then hold with delay cells only, places the new cells, routes again the
# nets whose pins were added or moved, fills the rows and writes the
# database that the final report and the GDS are made from.
#
# Status: on the database of the top's run 19 this stage writes a routed
# database with no detailed-route violation. Extracted before the repair it
# timed setup -0.995 ns at slow and hold -0.253 ns at fast, with 545 slew
# and 153 capacitance misses. With a hold margin of 0.05 ns the repair added
# 302 buffers, resized 52 cells, removed one buffer and added 18 delay cells
# (setup +0.187 ns, hold +0.051 ns, 86 slew and 13 capacitance misses in its
# own view); 1,076 nets were routed again, from 10,118 violations in the
# first round to none, and one antenna round (242 diodes) left 10 of 81 nets
# in violation. Extracted after, it timed setup +0.039 ns, hold -0.026 ns, 91
# slew and 13 capacitance misses, so the repair's view was 148 ps optimistic
# for setup and 77 ps for hold. Sign-off timed that database at setup
# +0.305 ns and hold -0.001 ns (one macro pin), with 72 slew and 13
# capacitance misses at slow. With the clock leaf buffers (6), design
# repair kept 20% below the limits (559 buffers, 95 resized) and a hold
# margin of 0.1 ns (38 delay cells), the repair's view read setup
# +0.002 ns and hold +0.100 ns; 1,932 nets were routed again, from 16,462
# violations to none, and three antenna rounds (262, 28 and 4 diodes), each
# routed clean, left one net in violation. Extracted after, it timed setup
# -0.988 ns, hold -0.014 ns, 91 slew and 10 capacitance misses. Sign-off
# timed that database at setup -1.113 ns (smp_data[93], whose net read
# 965 fF) and hold -0.014 ns, with 68 slew and 9 capacitance misses at
# slow and no clock slew miss. It is not a step of make signoff.
#
# Inputs (environment): ECO_IN, ECO_OUT, ECO_SDC, ECO_SLOW_LIBS, ECO_FAST_LIBS,
# ECO_LAYER_RC, ECO_RULES, ECO_WORK, ECO_SETUP_MARGIN, ECO_HOLD_MARGIN,
# FILL_CELLS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, TECH_DIR, FLOW_LIBRARY,
# DFP_TOP_DIR.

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

# Extraction reorders the wires of the database it reads, and the detailed
# router reads reordered wires back wrongly: slanted wires (DRT-1010) and,
# once those nets were opened too, 584,375 violations after the first round
# for 1,442 nets opened on run 19, against 111 for 22 nets opened on the
# database as read.
# The routed database is therefore extracted in a session of its own.
proc extract_corners {odb work} {
    file mkdir $work
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_DIR) $work
    exec openroad -no_init -threads [thread_count] -exit $::env(DFP_TOP_DIR)/eco_extract.tcl \
        >& $work/extract.log
    read_corners $work
}

proc read_corners {work} {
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
    utl::info FLW 981 [format "%s: setup %.3f ns at slow, hold %.3f ns at fast, %d slew and %d capacitance misses" \
        $label $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

bar_cells $::env(DONT_USE_CELLS)
extract_corners $::env(ECO_IN) $::env(ECO_WORK)/before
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
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

source $::env(TECH_DIR)/platform/ihp-sg13g2/fastroute.tcl
source $::env(TECH_DIR)/global_route.tcl
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal5 0.0

# The repair reads the extracted parasitics of every net it leaves alone and
# the global route's wires for the nets it changes or makes: the global
# route's estimate is set first and the extracted ones are read over it.
# Without the estimate new nets fall back to wire load models (EST-0027,
# first trial). On the global route's wires alone run 19 times at setup
# -1.344 ns against -0.995 ns extracted, with 464 slew misses against 545.
# -allow_congestion is needed here too: without it each update during the
# repair that leaves overflow rips up the nets around it and ends in a
# detailed placement of every cell at the stock reach, which failed on two
# wire buffers over an element (DPL-0036, run 19).
remove_fillers
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
report_corners "On the global route's wires"
read_corners $::env(ECO_WORK)/before
report_corners "On the extracted wires"

# Clock leaves behind a detour
# A leaf of the fit's tree hangs on a 2 mm wire round two macro rows, and
# the register on it saw 569 ps of clock slew at typical against 150 ps;
# three registers of u_pw_ram1 saw 212 to 466 ps. Each clock net gets a
# buffer beside those of its register clock pins whose slew is over
# 0.15 ns; slew_max is the worst corner's, the slow one's.
# insert_buffer crashes unless a detailed placement has set up the
# legalizer, so one is run first with every placed cell locked.
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend placed $inst
}
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }

set clock_slew_limit 0.15
set clock_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set far {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![get_property $pin is_register_clock]} continue
        if {[get_property $pin slew_max] <= $clock_slew_limit} continue
        lappend far $pin
        set far_iterm $iterm
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $far] == 0} continue
    set location [list [microns [expr {$x / [llength $far]}]] [microns [expr {$y / [llength $far]}]]]
    set leaf clock_leaf_$clock_buffers
    utl::info FLW 979 "Buffer ${leaf}_buffer on [$net getName] for [llength $far] pins at $location um"
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $far -location $location \
        -buffer_name ${leaf}_buffer -net_name $leaf
    # findNet does not find the new net under the name given to
    # insert_buffer, so it is taken from a pin it now drives.
    set leaf_net [$far_iterm getNet]
    $leaf_net setSigType CLOCK
    utl::info FLW 977 "Net [$leaf_net getName] driven by ${leaf}_buffer"
    incr clock_buffers
}
utl::info FLW 978 "Clock leaf buffers: $clock_buffers"
report_corners "After the clock leaf buffers"

# The repair's view read slews lower than extraction after the route, so
# design repair keeps a fifth below the slew and capacitance limits.
repair_design -slew_margin 20 -cap_margin 20 -verbose
report_corners "After design repair"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
report_corners "After setup repair"

# Hold repair
set_dont_use [get_lib_cells */sg13g2_buf_*]
unset_dont_use $::tech_hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
# repair_timing can leave a few hold endpoints (RSZ-0064); each gets a
# delay cell of its own in front of its pin.
set hold_left [find_timing_paths -path_delay min -scenes fast -slack_max 0 \
    -group_path_count 100 -endpoint_path_count 1]
foreach path_end $hold_left {
    set pin [get_full_name [$path_end pin]]
    utl::info FLW 985 "Delay cell for $pin, hold [sta::format_time [$path_end slack] 3] ns"
    if {[catch {insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin]} message]} {
        utl::warn FLW 989 "No delay cell for $pin: $message"
    }
}
set_dont_use $::tech_hold_cells
unset_dont_use [get_lib_cells */sg13g2_buf_*]
bar_cells $::env(DONT_USE_CELLS)
report_corners "After hold repair"
report_parasitic_annotation

# ---------------------------------------------------------------------------
# New cells placed, changed nets routed again
# ---------------------------------------------------------------------------

# Only new and resized cells may move: every other placed cell is locked, so
# that no net keeps wires to a pin that has moved (the sixth trial moved
# cells by up to 941 um). Firm and cover cells stay as they are.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters_before $name]} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
utl::info FLW 986 "Cells locked for placement: [llength $locked]"
# Buffers that repair_design sets along a long wire can fall over an element
# or in the margin. With the stock reach (500 sites, 100 rows) nine of them
# found no row in the second trial (DPL-0036), so the reach is 1 mm.
detailed_placement -max_displacement {1000 1000}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Each net whose pins changed (a new, removed, moved, resized or swapped
# cell) loses its wires and is routed again.
set touched [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    dict set touched $name $net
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

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    return $net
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

# Should the router stop on a wire it reads as slanted (DRT-1010) or on a
# pin it finds no access to (DRT-1231), the nets it names lose their wires
# and the route is run again.
proc route_in_detail {report} {
    set log [file rootname $report].log
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
        set route [list detailed_route -output_drc $report -droute_end_iter 64 -verbose 1]
        if {![catch {tee -file $log $route} message]} {
            set markers [marker_count $report]
            utl::info FLW 987 "Detailed route violations left: $markers"
            return $markers
        }
        set file [open $log r]
        set text [read $file]
        close $file
        set nets {}
        foreach {-> name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $text] {
            lappend nets [find_net $name]
        }
        foreach {-> pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            set iterm [[ord::get_db_block] findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        set nets [lsort -unique [lsearch -all -inline -not $nets NULL]]
        if {[llength $nets] == 0} { error $message }
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        utl::warn FLW 984 "$message on [llength $nets] nets, routed again: [lmap net $nets {$net getName}]"
    }
    utl::error FLW 988 "Detailed route stopped [expr {$attempt - 1}] times."
}

route_in_detail $::env(ECO_WORK)/eco_drc.rpt

# Antenna repair
# One round of diodes left 10 of 81 nets in violation on run 19, so the
# repair is repeated, as the flow's own route does.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    route_in_detail $::env(ECO_WORK)/eco_drc_antenna$round.rpt
}
check_antennas -report_file $::env(ECO_WORK)/antenna.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
extract_corners $::env(ECO_OUT) $::env(ECO_WORK)/after
report_corners "After the repair"
utl::info FLW 983 "ECO database written: $::env(ECO_OUT)"

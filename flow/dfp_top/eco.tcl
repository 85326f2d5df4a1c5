# ---------------------------------------------------------------------------
# eco.tcl
# dfp_top timing repair and partial reroute of the routed database
# ---------------------------------------------------------------------------

# The top's last repair is made here, on the routed database with its
# extracted parasitics, because the nets that global route takes round an
# element are only known once routed. The stage is the last of top-final.
# Runs 24 to 26 of the runs table ran it on run 22's routed database.

# Inputs (environment): ECO_IN, ECO_OUT, ECO_SDC, ECO_SLOW_LIBS, ECO_TYP_LIBS, ECO_FAST_LIBS,
# ECO_LAYER_RC, ECO_RULES, ECO_WORK, ECO_SETUP_MARGIN, ECO_HOLD_MARGIN,
# FILL_CELLS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, TECH_DIR, FLOW_LIBRARY,
# DFP_TOP_DIR.

source $::env(FLOW_LIBRARY)/setup.tcl
source $::env(FLOW_LIBRARY)/clock.tcl
source $::env(FLOW_LIBRARY)/eco.tcl
source $::env(TECH_DIR)/cells.tcl

# The typical corner is loaded for its limits only. The SRAMs' pins allow
# less slew there than at slow, and run 28 left u_pw_ram1's A_DIN[41] at
# 0.523 ns against 0.476 ns at typical, where the repair could not see it.
define_corners slow typ fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_TYP_LIBS)  { read_liberty -corner typ $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)

# A database routed before clock.tcl cleared the rule keeps its wires at
# the wider spacing, and the router then treats the net like any other.
clear_clock_port_rules

# ---------------------------------------------------------------------------
# Clock leaf buffers one size down
# ---------------------------------------------------------------------------

# The tree builder gives every leaf sg13g2_buf_16 for 30 to 60 fF of load.
# The top's idle power read 15.4% of busy against its 15% limit (run 19),
# with the top's ungated register tree the largest part of it, and 14.7%
# with sg13g2_buf_8 leaves on run 22's netlist. The smaller cell fits
# inside the larger one's sites, so each leaf keeps its place, and the nets
# at its pins are routed again below. The swap is made before any repair,
# which then times the new leaves, hold included.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set resized_leaf_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
    $inst swapMaster $leaf_master
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend resized_leaf_nets $net }
    }
}
utl::info FLW 970 "Clock leaf buffers resized to sg13g2_buf_8, nets at their pins: [llength [lsort -unique $resized_leaf_nets]]"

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
    foreach corner {slow typ fast} {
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

# The constraints are read after the parasitics, as sign-off reads them,
# because the SDC picks each clock's reference register for the port
# budgets from the clock arrivals at that moment. Read first, on pin loads
# alone, it picked another register in run 40, and the hold repair put a
# 0.765 ns delay cell on res_ready that sign-off's timing did not need
# (setup -0.107 ns at res_data[14] after the stage).
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(ECO_LAYER_RC)
set_propagated_clock [all_clocks]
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
tee -file $::env(ECO_WORK)/estimate.log {estimate_parasitics -global_routing}
report_corners "On the global route's wires"

# On run 22's routed database the incremental global route reached every
# pin of some 56 nets but one (EST-0026), and design repair stopped on the
# first of them that it touched (RSZ-0074). Those nets keep their extracted
# parasitics and are left alone by the repairs.
set unrouted_pins [dict create]
set file [open $::env(ECO_WORK)/estimate.log r]
foreach {-> name} [regexp -all -inline {EST-0026\] Missing route to pin \S+ in net (\S+)\.} [read $file]] {
    dict set unrouted_pins [string map {\\ {}} $name] 1
}
close $file
set ::unrouted_nets {}
foreach name [dict keys $unrouted_pins] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { utl::error FLW 974 "Net $name of an EST-0026 warning not found" }
    $net setDoNotTouch 1
    lappend ::unrouted_nets $net
}
utl::info FLW 973 "Nets with a pin the global route misses, left alone: [llength $::unrouted_nets]"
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

# ---------------------------------------------------------------------------
# Strong drivers for long nets
# ---------------------------------------------------------------------------

# Global route takes some nets round an element through the die margin,
# where a repeater finds no row. Each net whose extracted wire is 0.3 pF or
# more and whose driver is a cell weaker than sg13g2_buf_8 gets a
# sg13g2_buf_16 beside its driver, and design repair then leaves the long
# net as it is.
#
# An input port's net is held as routed, with its loads. Buffered at the
# core edge on the first trial, the sample port's new buffers found no site
# in the west mouth, and the net of smp_data[61] was then routed over the
# north-west element (six Metal5 shorts that 64 rounds did not clear). The
# mouth's entrance is the limit: 52 of the 130 sample nets cannot enter it
# and run round the element (runs table, run 22).
set long_wire_cap 0.3e-12
set slow_scene [sta::find_scene slow]
set strong_drivers {sg13g2_buf_8 sg13g2_buf_16}
set long_nets {}
set ::held_nets {}
set ::held_insts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq "" || [$sta_net wire_capacitance $slow_scene max] < $long_wire_cap} continue
    set driver {}
    set loads {}
    set first_load {}
    set output_port 0
    foreach bterm [$net getBTerms] {
        switch [$bterm getIoType] {
            INPUT   { set driver $bterm }
            default { set output_port 1 }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {![string match port_diode* [$inst getName]]} {
            if {$first_load eq ""} { set first_load $iterm }
            lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {$driver eq "" || $output_port || [llength $loads] == 0} continue
    if {[string match *dbBTerm* $driver]} {
        $net setDoNotTouch 1
        lappend ::held_nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend ::held_insts $inst
            }
        }
        continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master] || $master in $strong_drivers} continue
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name long_net_[llength $long_nets]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list [microns $x] [microns $y]] \
        -buffer_name ${name}_buffer -net_name $name
    lappend long_nets [$first_load getNet]
}
foreach net $long_nets { $net setDoNotTouch 1 }
utl::info FLW 976 "Long nets given a strong driver: [llength $long_nets]"
utl::info FLW 969 "Input port nets held as routed: [llength $::held_nets], with [llength $::held_insts] cells"
report_corners "After the strong drivers"

# A repair stops (RSZ-0074) on a net whose new global route misses one of
# its pins, as on two nets of run 22 that had no EST-0026 warning. The net
# is then left alone like those, and the repair runs again from where it
# stopped.
proc repair_around_unrouted {name command} {
    for {set attempt 1} {$attempt <= 20} {incr attempt} {
        set log $::env(ECO_WORK)/$name.log
        if {![catch {tee -file $log $command} message]} return
        set file [open $log r]
        set text [read $file]
        close $file
        if {![regexp {RSZ-0074\][^\n]* and net '([^']+)'} $text -> net_name]} { error $message }
        set net [[ord::get_db_block] findNet $net_name]
        if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $net_name]] }
        if {$net eq "NULL" || [$net isDoNotTouch]} { error $message }
        $net setDoNotTouch 1
        lappend ::unrouted_nets $net
        utl::warn FLW 972 "$name stopped on $net_name, which is now left alone"
    }
    utl::error FLW 971 "$name stopped 20 times."
}

# The repair's view read slews lower than extraction after the route, so
# design repair keeps a fifth below the slew and capacitance limits. Its
# sg13g2_buf_2 fanout buffers on the SRAMs' shared write data came out at
# 0.76 to 1.18 ns on the SRAM pins (limit 0.595 ns) once routed, so the
# repairs here use sg13g2_buf_4 and larger.
bar_cells {sg13g2_buf_2}
repair_around_unrouted design_repair {repair_design -slew_margin 20 -cap_margin 20 -verbose}
report_corners "After design repair"
repair_around_unrouted setup_repair [list repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose]
report_corners "After setup repair"

# Hold repair
set_dont_use [get_lib_cells */sg13g2_buf_*]
unset_dont_use $::tech_hold_cells
repair_around_unrouted hold_repair [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose]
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
bar_cells {sg13g2_buf_2}
report_corners "After hold repair"
report_parasitic_annotation
foreach net [concat $long_nets $::unrouted_nets $::held_nets] { $net setDoNotTouch 0 }
foreach inst $::held_insts { $inst setDoNotTouch 0 }

# ---------------------------------------------------------------------------
# Tie cells beside their loads
# ---------------------------------------------------------------------------

# Tie cells shared by up to eight pins stand up to 1.6 mm from them, and
# the SRAMs' tied pins then saw 1.4 ns of slew against their 0.6 ns limit.
# Every tied pin more than 50 um from its tie cell gets a tie cell of its
# own beside it. This is done after the repairs, since they stop on nets
# edited in the database (EST-0104).
set tie_reach 50000
set split_ties 0
set removed_ties 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set tie {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set tie $iterm
        }
    }
    if {$tie eq ""} continue
    set tie_inst [$tie getInst]
    set tie_box [$tie_inst getBBox]
    foreach iterm [$net getITerms] {
        if {$iterm eq $tie} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($x - ([$tie_box xMin] + [$tie_box xMax]) / 2) + abs($y - ([$tie_box yMin] + [$tie_box yMax]) / 2)}]
        if {$distance <= $tie_reach} continue
        set name tie_split_$split_ties
        set inst [odb::dbInst_create $block [$tie_inst getMaster] $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        $tie_net setSigType SIGNAL
        $iterm disconnect
        $iterm connect $tie_net
        [$inst findITerm [[$tie getMTerm] getName]] connect $tie_net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr split_ties
    }
    # A tie cell whose every load moved is removed with its net.
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie_inst
        odb::dbNet_destroy $net
        incr removed_ties
    }
}
utl::info FLW 975 "Tie cells added beside their loads: $split_ties, left without a load and removed: $removed_ties"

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
foreach net $resized_leaf_nets {
    dict set touched [$net getName] $net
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

# Should the router stop on a wire it reads as slanted (DRT-1010), on a
# pin it finds no access to (DRT-1231) or on a net left in pieces
# (DRT-0206), the nets concerned lose their wires and the route is run
# again. In run 30 DRT-0206 named hclk at its root buffer; the second
# attempt, with the held input port nets routed again, passed.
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
        # The router prints the broken net's pins on its standard output
        # only, out of reach here, so the held input port nets, the only
        # nets kept as routed through the repair, are routed again.
        if {[string match "*DRT-0206*" $text]} {
            lappend nets {*}$::held_nets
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
# repair is repeated, as the flow's own route does. Three rounds on run 22
# left one net at a ratio of 385 against 200 at sign-off, so there are five,
# each aiming 20% below the limit.
# The incremental route above may leave some overflow (-allow_congestion).
# Without the same flag here the antenna repair's new guides were marked
# congested and the detailed router refused them (DRT-0352, run 22).
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
    repair_antennas -allow_congestion -ratio_margin 20
    route_in_detail $::env(ECO_WORK)/eco_drc_antenna$round.rpt
}
check_antennas -report_file $::env(ECO_WORK)/antenna.rpt
route_port_wires_again route_in_detail $::env(ECO_WORK)/eco_drc_ports.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
extract_corners $::env(ECO_OUT) $::env(ECO_WORK)/after
report_corners "After the repair"
utl::info FLW 983 "ECO database written: $::env(ECO_OUT)"

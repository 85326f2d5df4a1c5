# ---------------------------------------------------------------------------
# eco.tcl
# Safe edits for repair and ECO rounds
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# remove_buffers with an empty or unmatched list strips every buffer, the
# clock tree too, so the names are checked before the call.
proc remove_named_buffers {names} {
    set found [lmap name $names {
        set inst [[ord::get_db_block] findInst $name]
        expr {$inst eq "NULL" ? [continue] : $name}
    }]
    if {[llength $found] == 0} {
        puts "No buffers to remove"
        return 0
    }
    remove_buffers {*}$found
    return [llength $found]
}

# Chains of rebuffer cells that repair_timing strings on side paths.
proc rebuffer_names {} {
    return [lmap inst [instances_named rebuffer*] {$inst getName}]
}

# Swap the buffer, inverter or gate that drives each signal input of the
# given macros to drive strength 4, or 2 where the library stops there.
# Sequential drivers and clock pins are left alone.
proc size_up_macro_drivers {masters} {
    set db [ord::get_db]
    set barred [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
    set resized 0
    foreach master $masters {
        foreach macro [instances_of_master $master] {
            foreach iterm [$macro getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach other [$net getITerms] {
                    if {![$other isOutputSignal]} continue
                    set driver [$other getInst]
                    set cell [$driver getMaster]
                    if {[$cell isSequential] || ![regexp {^(.+)_([0-9]+)$} [$cell getName] -> base size]} continue
                    foreach strength {4 2} {
                        set stronger [$db findMaster ${base}_$strength]
                        if {$strength > $size && $stronger ne "NULL" && "${base}_$strength" ni $barred} {
                            $driver swapMaster $stronger
                            incr resized
                            break
                        }
                    }
                }
            }
        }
    }
    puts "Macro input drivers sized up: $resized"
    return $resized
}

# ---------------------------------------------------------------------------
# Port wires
# ---------------------------------------------------------------------------

# Port nets whose wires have no point on their port pin. In run 42 two AHB
# input nets came out of the top's ECO stages with the wire from the port
# pin to the first cell gone and the rest in place. The router, which had
# routed them again in the same session after a stop (DRT-0206), reported
# neither an open nor a violation.
proc port_nets_off_pin {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] == 0} continue
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![wire_reaches $net $boxes]} { lappend missing $net }
    }
    return $missing
}

proc wire_reaches {net boxes} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] x y
        foreach box $boxes {
            lassign $box x_min y_min x_max y_max
            if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} { return 1 }
        }
    }
    return 0
}

# Every port net must reach its pin. Those that do not lose their wires,
# get new guides and are routed again, once, by the stage's own route
# command with the report given. Returns 1 when a route was run.
proc route_port_wires_again {route report} {
    set missing [port_nets_off_pin]
    if {[llength $missing] == 0} {
        utl::info FLW 966 "Every port net reaches its port pin."
        return 0
    }
    utl::warn FLW 967 "Port nets off their port pin, routed again: [lmap net $missing {$net getName}]"
    global_route -start_incremental -allow_congestion
    foreach net $missing {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion
    $route $report
    set missing [port_nets_off_pin]
    if {[llength $missing]} {
        utl::error FLW 968 "Port nets still off their port pin: [lmap net $missing {$net getName}]"
    }
    utl::info FLW 966 "Every port net reaches its port pin."
    return 1
}

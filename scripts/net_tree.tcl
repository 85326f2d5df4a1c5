# ==============================================================================
# net_tree.tcl
# Buffer tree of one net, stage by stage
# ==============================================================================

# Inputs come from the environment (TREE_ODB, TREE_LIBS, TREE_SPEF, TREE_SDC,
# TREE_ROOT, TREE_THROUGH). Buffers, inverters and clock gates are walked
# through, and so is every instance that TREE_THROUGH names.

proc fail {message} {
    puts "tree error $message"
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

proc value {object property} {
    if {[catch {get_property $object $property} number]} { return "n/a" }
    if {$number eq "" || ![string is double $number]} { return "n/a" }
    format %.4f $number
}

# dbWire getLength does not reach Tcl, so the points of each path are summed.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return 0.0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} { break }
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                            $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
        if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne {}} {
                set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [expr {$total / 1000.0}]
}

proc rule_name {net} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || $rule eq ""} { return none }
    $rule getName
}

proc slack_of {pin delay} {
    set path_end [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
    if {$path_end in {"" NULL}} { return "n/a" }
    format %.4f [get_property $path_end slack]
}

# A buffer with its output open, such as a tree builder's dummy load, is a sink.
proc walks_through {instance} {
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        if {[get_nets -quiet -of_objects $output] in {"" NULL}} { return 0 }
    }
    if {[lsearch -exact $::through [get_full_name $instance]] >= 0} { return 1 }
    set cell [get_lib_cells -quiet -of_objects $instance]
    if {$cell in {"" NULL}} { return 0 }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { return 1 }
    return [string match *lgcp* [get_name $cell]]
}

if {[catch {

    # ==========================================================================
    # Design and parasitics
    # ==========================================================================

    set odb  [require_file [require TREE_ODB]]
    set spef [require_file [require TREE_SPEF]]
    set sdc  [require_file [require TREE_SDC]]
    set libs [lmap lib [require TREE_LIBS] { require_file $lib }]
    set root [require TREE_ROOT]
    set ::through [expr {[info exists ::env(TREE_THROUGH)] ? $::env(TREE_THROUGH) : {}}]

    foreach lib $libs {
        read_liberty $lib
    }
    read_db $odb
    set ::clock_tree_built 1
    read_spef $spef
    read_sdc $sdc

    set root_pin [get_pins -quiet $root]
    if {$root_pin eq ""} { set root_pin [get_ports -quiet $root] }
    if {$root_pin eq ""} { fail "no pin or port $root" }

    # ==========================================================================
    # Walk
    # ==========================================================================

    set block [ord::get_db_block]
    set queue [list [list $root_pin 0 [expr {[get_ports -quiet $root] ne ""}]]]
    set total_wire 0.0
    while {[llength $queue]} {
        lassign [lindex $queue 0] driver level is_port
        set queue [lrange $queue 1 end]

        if {$is_port} {
            set net [get_nets -quiet [get_full_name $driver]]
        } else {
            set net [get_nets -quiet -of_objects $driver]
        }
        if {$net in {"" NULL}} { fail "no net on [get_full_name $driver]" }
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net eq "NULL"} { fail "no database net [get_full_name $net]" }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set length [wire_length $db_net]
        set total_wire [expr {$total_wire + $length}]

        if {$is_port} {
            set name [get_full_name $driver]
            set cell port
            set location "n/a n/a"
        } else {
            set instance [get_cells -of_objects $driver]
            set name [get_full_name $instance]
            set cell [get_name [get_lib_cells -of_objects $instance]]
            lassign [[$block findInst $name] getLocation] x y
            set location [format "%.1f %.1f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
        puts [format "stage %d %s %s fanout %d wire %.1f rule %s at %s slew %s arrival %s %s" \
            $level $name $cell [llength $loads] $length [rule_name $db_net] $location \
            [value $driver slew_max] [value $driver arrival_max_rise] [value $driver arrival_min_rise]]

        foreach load $loads {
            set instance [get_cells -of_objects $load]
            if {[walks_through $instance]} {
                set outputs [get_pins -of_objects $instance -filter "direction == output"]
                foreach output $outputs {
                    lappend queue [list $output [expr {$level + 1}] 0]
                }
                continue
            }
            set cell [get_lib_cells -quiet -of_objects $instance]
            set cell_name [expr {$cell in {"" NULL} ? "none" : [get_name $cell]}]
            set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
            if {$clock_pin eq ""} { set clock_pin [get_pins -quiet [get_full_name $instance]/clk] }
            set clock_arrival [expr {$clock_pin eq "" ? "n/a" : [value $clock_pin arrival_max_rise]}]
            puts [format "sink %d %s %s slew %s arrival %s %s clock %s late %s early %s" \
                [expr {$level + 1}] [get_full_name $load] $cell_name \
                [value $load slew_max] [value $load arrival_max_rise] [value $load arrival_min_rise] \
                $clock_arrival [slack_of $load max] [slack_of $load min]]
        }
    }
    puts [format "tree wire %.1f" $total_wire]

} message]} {
    fail "$message [string map {\n { / }} $::errorInfo]"
}
puts "tree end"

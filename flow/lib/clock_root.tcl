# ---------------------------------------------------------------------------
# clock_root.tcl
# Clock root buffers, gates beside them and tree settings
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------------------
# Placement beside a root
# ---------------------------------------------------------------------------

# Legal spots are left to detailed placement, so the cell only needs to be
# on the row grid inside the core.
proc place_in_core {inst x y} {
    lassign [core_box] x0 y0 x1 y1
    lassign [site_size] site row
    lassign [instance_size $inst] width height
    set x [expr {min(max($x, $x0), $x1 - $width)}]
    set y [expr {min(max($y, $y0), $y1 - $height)}]
    $inst setLocation [dbu [snap_down $x $x0 $site]] [dbu [snap_down $y $y0 $row]]
    $inst setPlacementStatus PLACED
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ---------------------------------------------------------------------------
# Buffers and gates
# ---------------------------------------------------------------------------

proc net_loads {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# A buffer at x y that takes over the given loads of the net
proc insert_clock_buffer {net master name x y loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    place_in_core $buffer $x $y
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $buffer
}

proc clock_gates_on {net} {
    return [lmap iterm [net_loads $net] {
        expr {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
    }]
}

# Each gate on the net is moved beside the root, in a column above it, and
# drives one buffer beside it. The gate's weak output then sees a short
# wire, and the tree below starts at the buffer.
proc gates_beside_root {net root driver_master} {
    lassign [inst_centre $root] x y
    lassign [site_size] site row
    set gates [clock_gates_on $net]
    set step 1
    foreach gate $gates {
        place_in_core $gate [expr {$x - 20 * $site}] [expr {$y + $step * $row}]
        set gated [[$gate findITerm GCLK] getNet]
        set name [string map {. _} [string range [$gate getName] 0 [string last . [$gate getName]]-1]]
        insert_clock_buffer $gated $driver_master ${name}_root [expr {$x + 20 * $site}] [expr {$y + $step * $row}] \
            [net_loads $gated]
        incr step
    }
    return [llength $gates]
}

# Loads of the net that are neither gates nor in keep move to a buffer
# beside the root, so that the root drives only a few cells next to it.
proc buffer_other_loads {net root master name {keep {}}} {
    lassign [inst_centre $root] x y
    lassign [site_size] site row
    set skip [concat [clock_gates_on $net] $keep]
    set loads [lmap iterm [net_loads $net] { expr {[$iterm getInst] in $skip ? [continue] : $iterm} }]
    return [insert_clock_buffer $net $master $name $x [expr {$y - $row}] $loads]
}

# ---------------------------------------------------------------------------
# Tree settings
# ---------------------------------------------------------------------------

# The first library that holds the cell is the first corner's
proc drive_resistance {master} {
    return [get_property [lindex [get_lib_pins */$master/X] 0] drive_resistance]
}

proc input_capacitance {master} {
    return [get_property [lindex [get_lib_pins */$master/A] 0] capacitance]
}

proc clock_wire_rc {} {
    set scene [lindex [sta::scenes] 0]
    return [list [expr {[est::wire_clk_resistance $scene] * 1e-9}] [expr {[est::wire_clk_capacitance $scene] * 1e6}]]
}

# Longest wire (um) that a buffer drives to one input of its own kind within
# an Elmore delay of limit (ns). Resistance is in kohm and capacitance in pF.
proc buffer_reach {master limit} {
    lassign [clock_wire_rc] r c
    set resistance [drive_resistance $master]
    set load [input_capacitance $master]
    set a [expr {$r * $c / 2}]
    set b [expr {$resistance * $c + $r * $load}]
    set k [expr {$resistance * $load - $limit}]
    return [expr {(-$b + sqrt($b * $b - 4 * $a * $k)) / (2 * $a)}]
}

proc strongest_buffer {masters} {
    return [lindex [lsort -real -index 1 [lmap master $masters { list $master [drive_resistance $master] }]] 0 0]
}

# Macros and partitions have their own clock input and are left out
proc register_clock_capacitance {} {
    set largest 0.0
    foreach pin [sta::all_registers -clock_pins] {
        set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
        if {$master eq "NULL" || [$master isBlock]} continue
        set largest [expr {max($largest, [get_property [$pin liberty_port] capacitance])}]
    }
    return $largest
}

# The Liberty's default fanout limit, the lowest that the flow's libraries
# state. The fanout checker itself crashed in this release's flow sessions.
proc fanout_limit {} {
    set limit {}
    foreach path $::env(LIB_FILES) {
        set file [open $path]
        set text [read $file]
        close $file
        if {[regexp {default_max_fanout\s*:\s*([\d.]+)} $text -> value]} { lappend limit $value }
    }
    if {![llength $limit]} { utl::error FLW 930 "no default_max_fanout in $::env(LIB_FILES)" }
    return [expr {int([tcl::mathfunc::min {*}$limit])}]
}

# The weakest buffer that drives a full cluster (fanout registers and a
# wire of twice the cluster diameter) within limit (ns) Elmore delay
proc leaf_buffer {masters fanout diameter limit} {
    lassign [clock_wire_rc] r c
    set load [expr {$fanout * [register_clock_capacitance] + 2 * $diameter * $c}]
    foreach pair [lsort -real -decreasing -index 1 [lmap master $masters { list $master [drive_resistance $master] }]] {
        lassign $pair master resistance
        if {$resistance * $load <= $limit} { return $master }
    }
    return [strongest_buffer $masters]
}

# Arguments of clock_tree_synthesis, from the buffer list, the fanout limit
# and the leaf budget. Nets in skip were built by hand and are left alone.
proc clock_tree_arguments {masters distance diameter leaf_limit skip} {
    set fanout [fanout_limit]
    set root [strongest_buffer $masters]
    set leaf [leaf_buffer $masters $fanout $diameter $leaf_limit]
    if {[llength $skip]} { set_cts_config -skip_nets $skip }
    puts [format "Clock tree: fanout %d, root %s, leaves %s, buffers every %.0f um (%s reaches %.0f um in %.2f ns)" \
        $fanout $root $leaf $distance $root [buffer_reach $root $leaf_limit] $leaf_limit]
    return [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
        -sink_clustering_size $fanout -sink_clustering_max_diameter $diameter \
        -distance_between_buffers $distance -buf_list $masters -root_buf $root -sink_clustering_buffer $leaf]
}

# ---------------------------------------------------------------------------
# Fanout repair after the tree
# ---------------------------------------------------------------------------

# The tree builder can leave a buffer with more loads than the limit where a
# small H-tree needs no buffer inside. Its loads are split by x into groups,
# each behind a buffer of the same kind at the group's centre.
proc split_clock_fanout {masters limit} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $masters} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        set loads [net_loads $output]
        if {[llength $loads] <= $limit} continue
        set loads [lsort -real -index 1 [lmap iterm $loads { list $iterm [lindex [pin_centre $iterm] 0] }]]
        set groups [expr {int(ceil([llength $loads] / double($limit)))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lmap pair [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
                lindex $pair 0
            }]
            set xs [lmap iterm $members { lindex [pin_centre $iterm] 0 }]
            set ys [lmap iterm $members { lindex [pin_centre $iterm] 1 }]
            insert_clock_buffer $output $master [$inst getName]_split_$group \
                [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
                $members
        }
        incr split
    }
    puts "Clock tree: $split buffers over $limit loads split"
    return $split
}

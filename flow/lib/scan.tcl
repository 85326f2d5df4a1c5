# ---------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chains stitched by location
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# scan_replace crashes on this kit once the power grid exists, so the swap
# runs at the floorplan.
proc swap_scan_flops {} {
    set before [llength [scan_flops]]
    scan_replace
    set after [llength [scan_flops]]
    puts "Scan flops: $before before the swap, $after after"
}

# Flops with a scan data and a scan enable pin, as {inst data enable output}.
proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set data [$master findMTerm SCD]
        set enable [$master findMTerm SCE]
        set output [$master findMTerm Q]
        if {$data eq "NULL" || $enable eq "NULL" || $output eq "NULL"} continue
        lappend found [list $inst $data $enable $output]
    }
    return $found
}

proc flops_without_scan {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm SCD] ne "NULL"} continue
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# The port that a clock pin is fed from, through buffers and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq ""} { return "" }
        set gate [$driver getInst]
        set next ""
        foreach input [$gate getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set name [[$input getMTerm] getName]
                if {$name in {CLK A}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return ""
}

proc connect_to_net {inst mterm net} {
    set iterm [$inst findITerm [$mterm getName]]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 910 "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Drive an output port from the net of a chain's last flop, dropping the
# tie cell that held it low in the RTL.
proc drive_port_from {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {[string match "*tie*" [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# Order flops as a serpentine over the rows, alternating direction. With
# column edges (x in microns, ascending), the flops are taken column by
# column from the west, each column as a serpentine of its own, so that a
# chain crosses from one column to the next only once.
proc serpentine {flops row_height {column_edges {}}} {
    set keyed {}
    foreach flop $flops {
        lassign [[lindex $flop 0] getLocation] x y
        set column 0
        foreach edge $column_edges {
            if {[microns $x] >= $edge} { incr column }
        }
        set row [expr {int(floor([microns $y] / $row_height))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $column $row $key $flop]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
    return [lmap entry $ordered {lindex $entry 3}]
}

# Flops split into columns at the given edges (x in microns, ascending),
# west first
proc flops_by_column {flops column_edges} {
    set columns [lrepeat [expr {[llength $column_edges] + 1}] {}]
    foreach flop $flops {
        set x [microns [lindex [[lindex $flop 0] getLocation] 0]]
        set column 0
        foreach edge $column_edges {
            if {$x >= $edge} { incr column }
        }
        lset columns $column [concat [lindex $columns $column] [list $flop]]
    }
    return $columns
}

# Order flops by walking from the given point to the nearest flop not yet
# taken, over buckets of the given size in um.
proc nearest_first {flops x y {bucket 20.0}} {
    set step [dbu $bucket]
    array set buckets {}
    set index 0
    foreach flop $flops {
        lassign [[lindex $flop 0] getLocation] fx fy
        set position($index) [list $fx $fy]
        lappend buckets([expr {$fx / $step}],[expr {$fy / $step}]) $index
        incr index
    }
    set x [dbu $x]
    set y [dbu $y]
    set left [llength $flops]
    set reach [expr {[dbu [lindex [die_box] 2]] / $step + [dbu [lindex [die_box] 3]] / $step + 2}]
    set ordered {}
    while {$left > 0} {
        set bx [expr {$x / $step}]
        set by [expr {$y / $step}]
        set best -1
        set best_distance 0
        for {set ring 0} {$ring <= $reach} {incr ring} {
            # A bucket on ring r lies at least (r - 1) buckets away.
            if {$best >= 0 && ($ring - 1) * $step > $best_distance} break
            for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
                set stride [expr {abs($i - $bx) == $ring ? 1 : 2 * $ring}]
                for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j $stride} {
                    if {![info exists buckets($i,$j)]} continue
                    foreach candidate $buckets($i,$j) {
                        lassign $position($candidate) fx fy
                        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                        if {$best < 0 || $distance < $best_distance} {
                            set best $candidate
                            set best_distance $distance
                        }
                    }
                }
            }
        }
        lassign $position($best) x y
        set key [expr {$x / $step}],[expr {$y / $step}]
        set buckets($key) [lsearch -all -inline -not -exact $buckets($key) $best]
        if {[llength $buckets($key)] == 0} { unset buckets($key) }
        lappend ordered [lindex $flops $best]
        incr left -1
    }
    return $ordered
}

# A flop whose reset pin is held by a tie cell has no reset.
proc flop_has_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$reset getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Stitch the scan flops of each clock root into the chains listed for it.
# chains is a dict: clock port -> list of {scan_in scan_out}. order is
# serpentine (rows in turn) or nearest (from the first scan_in pin). With
# column edges (x in microns, ascending) the flops are taken column by
# column from the west.
proc stitch_scan_chains {chains enable_port {avoid_last *first_stage*} {order serpentine} {column_edges {}}} {
    lassign [site_size] site_width row_height
    set enable [port_net $enable_port]
    set by_clock [dict create]
    foreach flop [scan_flops] {
        set clock [clock_root [[lindex $flop 0] findITerm CLK]]
        dict lappend by_clock $clock $flop
    }
    foreach clock [dict keys $by_clock] {
        if {![dict exists $chains $clock]} {
            utl::error FLW 911 "[llength [dict get $by_clock $clock]] scan flops on clock '$clock' have no chain"
        }
    }
    dict for {clock ports} $chains {
        if {![dict exists $by_clock $clock]} { utl::error FLW 912 "no scan flops on clock $clock" }
        if {$order eq "nearest"} {
            set bterm [[ord::get_db_block] findBTerm [lindex $ports 0 0]]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set ordered {}
            foreach column [flops_by_column [dict get $by_clock $clock] $column_edges] {
                if {[llength $column] == 0} continue
                set walked [nearest_first $column $x $y]
                lappend ordered {*}$walked
                lassign [[lindex $walked end 0] getLocation] x y
                set x [microns $x]
                set y [microns $y]
            }
        } else {
            set ordered [serpentine [dict get $by_clock $clock] $row_height $column_edges]
        }
        set count [llength $ports]
        set total [llength $ordered]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $ports $index] scan_in scan_out
            set first [expr {$index * $total / $count}]
            set last [expr {($index + 1) * $total / $count - 1}]
            set chain [lrange $ordered $first $last]

            # scan_out must be known after reset in functional mode, so the
            # nearest flop with a reset, and not a synchronizer's first
            # stage, is moved to the end of the run.
            set end [llength $chain]
            while {[incr end -1] >= 0} {
                set inst [lindex $chain $end 0]
                if {[flop_has_reset $inst] && ![string match $avoid_last [$inst getName]]} break
            }
            if {$end < 0} {
                utl::error FLW 914 "no flop with a reset can end the chain of $scan_in"
            }
            set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

            set previous [port_net $scan_in]
            set hops 0.0
            set last_location {}
            foreach flop $chain {
                lassign $flop inst data enable_pin output
                connect_to_net $inst $data $previous
                connect_to_net $inst $enable_pin $enable
                set location [$inst getLocation]
                if {[llength $last_location]} {
                    set hops [expr {$hops + abs([lindex $location 0] - [lindex $last_location 0])
                                          + abs([lindex $location 1] - [lindex $last_location 1])}]
                }
                set last_location $location
                set previous [[$inst findITerm [$output getName]] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
                    [$inst findITerm [$output getName]] connect $previous
                }
            }
            drive_port_from $scan_out $previous
            puts [format "Scan chain %s -> %s on %s: %d flops, %.1f mm between flops, ends on %s" \
                $scan_in $scan_out $clock [llength $chain] [expr {[microns $hops] / 1000.0}] \
                [[lindex $chain end 0] getName]]
        }
    }
    set plain [flops_without_scan]
    if {[llength $plain]} {
        utl::warn FLW 913 "[llength $plain] flops have no scan twin, for example [lindex $plain 0]"
    }
}

# A port that the stitching joined straight to a flop gets a buffer of its
# own beside the pin, as every other port has one. An input's buffer takes
# over the port net's loads; an output's buffer drives the port from the
# net it was joined to. Returns 1 where a buffer was added.
proc buffer_scan_port {name master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 915 "no cell $master_name" }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 916 "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { utl::error FLW 917 "port $name has no net" }
    set bbox [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set py [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    lassign [core_box] cx0 cy0 cx1 cy1
    set px [expr {min(max($px, [dbu $cx0]), [dbu $cx1])}]
    set py [expr {min(max($py, [dbu $cy0]), [dbu $cy1])}]
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] eq $master} { return 0 }
        set inner [odb::dbNet_create $block ${name}_buffered]
        foreach iterm $iterms {
            set pin [$iterm getMTerm]
            set inst [$iterm getInst]
            $iterm disconnect
            [$inst findITerm [$pin getName]] connect $inner
        }
        set buffer [odb::dbInst_create $block $master port_buffer_[string map {\[ _ \] _} $name]]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        foreach iterm $iterms {
            if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq $master && [llength $iterms] == 1} { return 0 }
        }
        set outer [odb::dbNet_create $block ${name}_port]
        $bterm disconnect
        $bterm connect $outer
        set buffer [odb::dbInst_create $block $master port_buffer_[string map {\[ _ \] _} $name]]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $outer
    }
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    return 1
}

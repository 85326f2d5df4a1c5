# ---------------------------------------------------------------------------
# detours.tcl
# dfp_top global route detours and channel crossings
# ---------------------------------------------------------------------------

if {![info exists ::env(DFP_TOP_DIR)]} {
    set ::env(DFP_TOP_DIR) [file dirname [file normalize [info script]]]
}
if {![info exists ::env(FLOW_LIBRARY)]} {
    set ::env(FLOW_LIBRARY) [file join [file dirname $::env(DFP_TOP_DIR)] lib]
}

if {![info exists ::env(DETOURS_ODB)] || ![file exists $::env(DETOURS_ODB)]} {
    utl::error FLW 880 "No global-routed database: set DETOURS_ODB to a 5_1_grt.odb."
}
read_db $::env(DETOURS_ODB)
source $::env(DFP_TOP_DIR)/setup.tcl

set block [ord::get_db_block]
set limit [expr {[info exists ::env(DETOURS_LIMIT)] ? $::env(DETOURS_LIMIT) : 1000.0}]

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc union_box {boxes} {
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box $boxes {
        lassign $box a b c d
        set x0 [expr {min($x0, $a)}]
        set y0 [expr {min($y0, $b)}]
        set x1 [expr {max($x1, $c)}]
        set y1 [expr {max($y1, $d)}]
    }
    return [list $x0 $y0 $x1 $y1]
}

proc um_box {box} {
    return [format "(%6.0f %6.0f) (%6.0f %6.0f)" {*}[lmap value $box {microns $value}]]
}

proc net_kind {net} {
    if {[$net getSigType] eq "CLOCK"} { return clock }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [[[$iterm getInst] getMaster] findMTerm SCE] ne "NULL"} {
            return scan
        }
    }
    return signal
}

# ---------------------------------------------------------------------------
# Channels of the floorplan
# ---------------------------------------------------------------------------

# Elements by their place in the floorplan, for example element(north,west)
foreach {name orient row column} $::floorplan(elements) {
    set element($row,$column) [box_of [[one_instance $name dfp_element] getBBox]]
}
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set spine_x0 [expr {max([lindex $element(north,west) 2], [lindex $element(south,west) 2])}]
set spine_x1 [expr {min([lindex $element(north,east) 0], [lindex $element(south,east) 0])}]
set north_y  [expr {max([lindex $element(north,west) 3], [lindex $element(north,east) 3])}]
set south_y  [expr {min([lindex $element(south,west) 1], [lindex $element(south,east) 1])}]

set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
    utl::error FLW 882 "$::env(DETOURS_ODB) has no GCell grid."
}
set gcell_x [$gcell_grid getGridX]
set gcell_y [$gcell_grid getGridY]
set gcell [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]

# Cuts lie on GCell boundaries, so that a guide of one GCell never counts
# as a crossing.
proc boundary {lines value} {
    set best [lindex $lines 0]
    foreach line $lines {
        if {abs($line - $value) < abs($best - $value)} { set best $line }
    }
    return $best
}

# A cut is {channel part position from to}. Horizontal cuts (constant y)
# are crossed by vertical wires, vertical cuts (constant x) by horizontal
# ones.
set cuts(HORIZONTAL) {}
set cuts(VERTICAL) {}
proc add_cut {direction name part position from to} {
    if {$to - $from >= [dbu 1.0]} {
        lappend ::cuts($direction) [list $name $part $position $from $to]
    }
}

# West and east channels at a quarter, half and three quarters of their length
foreach column {west east} {
    lassign $element(north,$column) nx0 ny0 nx1 ny1
    lassign $element(south,$column) sx0 sy0 sx1 sy1
    foreach {part fraction} {"west quarter" 0.25 middle 0.5 "east quarter" 0.75} {
        set x [boundary $gcell_x [expr {$nx0 + $fraction * ($nx1 - $nx0)}]]
        add_cut VERTICAL "$column channel" $part $x $sy1 $ny0
    }
}

# Columns between the core edges and the elements
foreach row {north south} {
    lassign $element($row,west) x0 y0 x1 y1
    add_cut HORIZONTAL "west column" "$row element" [boundary $gcell_y [expr {($y0 + $y1) / 2}]] $core_x0 $x0
    lassign $element($row,east) x0 y0 x1 y1
    add_cut HORIZONTAL "east column" "$row element" [boundary $gcell_y [expr {($y0 + $y1) / 2}]] $x1 $core_x1
}

# North and south margins, beside each element and at the spine
foreach {row from to} [list north $north_y $die_y1 south $die_y0 $south_y] {
    lassign $element($row,west) wx0 - wx1 -
    lassign $element($row,east) ex0 - ex1 -
    foreach {part x} [list "west element" [expr {($wx0 + $wx1) / 2}] spine [expr {($spine_x0 + $spine_x1) / 2}] \
                          "east element" [expr {($ex0 + $ex1) / 2}]] {
        add_cut VERTICAL "$row margin" $part [boundary $gcell_x $x] $from $to
    }
}

# Spine macro rows at mid-height: the corridor either side and the macro
foreach {name orient gap} [concat $::floorplan(north_rows) $::floorplan(south_rows)] {
    lassign [box_of [[spine_macro $name] getBBox]] x0 y0 x1 y1
    set y [boundary $gcell_y [expr {($y0 + $y1) / 2}]]
    add_cut HORIZONTAL $name "west corridor" $y $spine_x0 $x0
    add_cut HORIZONTAL $name macro $y $x0 $x1
    add_cut HORIZONTAL $name "east corridor" $y $x1 $spine_x1
}

# ---------------------------------------------------------------------------
# Guides against pins and cuts
# ---------------------------------------------------------------------------

# A net's guide crosses a cut when it runs through the cut's line with its
# centre inside the cut's span. crossing(direction,index,layer) is a dict
# of the nets that do.
set routed 0
set run_layers [dict create]
set without_guides 0
set without_pins 0
set detours {}
array set crossing {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set net_guides [$net getGuides]
    if {![llength $net_guides]} {
        incr without_guides
        continue
    }
    incr routed

    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [box_of [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [box_of [$bterm getBBox]]
    }
    if {![llength $pins]} {
        incr without_pins
        continue
    }
    lassign [union_box $pins] px0 py0 px1 py1

    set reach {}
    set beyond 0
    set side -
    foreach guide $net_guides {
        lassign [box_of [$guide getBox]] x0 y0 x1 y1
        set layer [[$guide getLayer] getName]
        lappend reach [list $x0 $y0 $x1 $y1]
        foreach {distance name} [list [expr {$px0 - $x0}] west [expr {$x1 - $px1}] east \
                                     [expr {$py0 - $y0}] south [expr {$y1 - $py1}] north] {
            if {$distance > $beyond} {
                set beyond $distance
                set side $name
            }
        }

        if {$y1 - $y0 > $gcell || $x1 - $x0 > $gcell} {
            dict set run_layers $layer 1
        }
        if {$y1 - $y0 > $gcell} {
            set centre [expr {($x0 + $x1) / 2}]
            set index 0
            foreach cut $cuts(HORIZONTAL) {
                lassign $cut - - position from to
                if {$y0 < $position && $y1 > $position && $centre > $from && $centre < $to} {
                    dict set crossing(HORIZONTAL,$index,$layer) $net 1
                }
                incr index
            }
        }
        if {$x1 - $x0 > $gcell} {
            set centre [expr {($y0 + $y1) / 2}]
            set index 0
            foreach cut $cuts(VERTICAL) {
                lassign $cut - - position from to
                if {$x0 < $position && $x1 > $position && $centre > $from && $centre < $to} {
                    dict set crossing(VERTICAL,$index,$layer) $net 1
                }
                incr index
            }
        }
    }
    if {[microns $beyond] > $limit} {
        lappend detours [list $net [microns $beyond] $side [list $px0 $py0 $px1 $py1] [union_box $reach]]
    }
}

if {$routed == 0} {
    utl::error FLW 881 "No net in $::env(DETOURS_ODB) has global-route guides."
}

# ---------------------------------------------------------------------------
# Detoured nets
# ---------------------------------------------------------------------------

puts ""
puts "Nets whose guides reach more than $limit um beyond their pins' box"
puts [format "%-44s %-6s %5s %8s  %-6s %-31s %-31s" Net Kind Pins Beyond Side "Pins' box (um)" "Guides' box (um)"]
foreach item [lsort -real -decreasing -index 1 $detours] {
    lassign $item net beyond side pins reach
    puts [format "%-44s %-6s %5d %8.0f  %-6s %-31s %-31s" [$net getName] [net_kind $net] \
        [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $beyond $side [um_box $pins] [um_box $reach]]
}

# ---------------------------------------------------------------------------
# Obstacles on the routing layers
# ---------------------------------------------------------------------------

# Power wires and their via stacks, routing blockages and macro
# obstructions, as {x0 y0 x1 y1} lists by layer name
array set obstacles {}
proc add_obstacle {layer box} {
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend ::obstacles([$layer getName]) $box
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                add_obstacle [$shape getTechLayer] [box_of $shape]
                continue
            }
            lassign [$shape getViaXY] vx vy
            set via [$shape getBlockVia]
            if {$via eq "NULL"} { set via [$shape getTechVia] }
            foreach part [$via getBoxes] {
                add_obstacle [$part getTechLayer] [list [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
                    [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    add_obstacle [$shape getTechLayer] [box_of $shape]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        utl::error FLW 883 "[$inst getName] is placed $orient, which the obstacle count does not handle."
    }
    lassign [box_of [$inst getBBox]] ix0 iy0 - -
    set width [$master getWidth]
    set height [$master getHeight]
    foreach shape [$master getObstructions] {
        lassign [box_of $shape] x0 y0 x1 y1
        if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        add_obstacle [$shape getTechLayer] [list [expr {$ix0 + $x0}] [expr {$iy0 + $y0}] \
            [expr {$ix0 + $x1}] [expr {$iy0 + $y1}]]
    }
}

# ---------------------------------------------------------------------------
# Crossing table
# ---------------------------------------------------------------------------

proc track_lines {layer from to} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        utl::error FLW 884 "No track grid on [$layer getName]."
    }
    set lines [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    return [lmap line $lines {expr {$line > $from && $line < $to ? $line : [continue]}}]
}

# A track is blocked where a shape on its layer, within one GCell either
# side of the cut, comes closer to its centre line than half a wire and a
# spacing.
proc blocked_tracks {layer direction position tracks} {
    if {![info exists ::obstacles([$layer getName])]} { return 0 }
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set low [expr {$position - $::gcell}]
    set high [expr {$position + $::gcell}]
    set spans {}
    foreach box $::obstacles([$layer getName]) {
        lassign $box x0 y0 x1 y1
        if {$direction eq "HORIZONTAL"} {
            if {$y1 > $low && $y0 < $high} { lappend spans [list [expr {$x0 - $reach}] [expr {$x1 + $reach}]] }
        } else {
            if {$x1 > $low && $x0 < $high} { lappend spans [list [expr {$y0 - $reach}] [expr {$y1 + $reach}]] }
        }
    }
    set count 0
    foreach track $tracks {
        foreach span $spans {
            if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
                incr count
                break
            }
        }
    }
    return $count
}

set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[dict exists $run_layers [$layer getName]]} {
        lappend routing_layers $layer
    }
}

puts ""
puts "Nets across each channel by layer, against the tracks there (Scan: nets with a scan data load)"
puts [format "%-16s %-14s %-8s %-15s %-10s %6s %7s %5s %5s %5s %5s" \
    Channel Part "Cut (um)" "Span (um)" Layer Tracks Blocked Free Nets Clock Scan]
foreach {direction across axis} {VERTICAL HORIZONTAL x HORIZONTAL VERTICAL y} {
    set index 0
    foreach cut $cuts($direction) {
        lassign $cut name part position from to
        foreach layer $routing_layers {
            if {[$layer getDirection] ne $across} continue
            set tracks [track_lines $layer $from $to]
            set blocked [blocked_tracks $layer $direction $position $tracks]
            set key $direction,$index,[$layer getName]
            set nets [expr {[info exists crossing($key)] ? [dict keys $crossing($key)] : {}}]
            set kinds [dict create clock 0 scan 0 signal 0]
            foreach net $nets {
                dict incr kinds [net_kind $net]
            }
            puts [format "%-16s %-14s %s %-6.0f %6.0f-%-8.0f %-10s %6d %7d %5d %5d %5d %5d" \
                $name $part $axis [microns $position] [microns $from] [microns $to] [$layer getName] \
                [llength $tracks] $blocked [expr {[llength $tracks] - $blocked}] [llength $nets] \
                [dict get $kinds clock] [dict get $kinds scan]]
        }
        incr index
    }
}

puts ""
utl::info FLW 885 [format "%d nets with guides, %d signal nets without, %d with guides and no pins." \
    $routed $without_guides $without_pins]
utl::info FLW 886 [format "%d nets reach more than %.0f um beyond their pins' box." [llength $detours] $limit]

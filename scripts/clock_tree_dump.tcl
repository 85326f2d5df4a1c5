# ---------------------------------------------------------------------------
# clock_tree_dump.tcl
# Clock nets, pins and branches of a database
# ---------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/setup.tcl

if {![file exists $::env(TREE_ODB)]} {
    utl::error FLW 870 "no database $::env(TREE_ODB)"
}
read_db $::env(TREE_ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Branch of a net
# ---------------------------------------------------------------------------

# Root-stage cells start a branch. Everything above them (ports, trunk,
# hub and balance chains) is the trunk.
set root_patterns {*_clock_gate_root clk_ungated clk_elements hclk_ungated u_ahb_slave_*_gate_root}

proc is_root_stage {name} {
    foreach pattern $::root_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return $net }
    }
    return NULL
}

# Nets are looked up once, and a net seen on its own way up is a loop.
proc net_branch {net} {
    set name [$net getName]
    if {[info exists ::net_branches($name)]} {
        if {$::net_branches($name) eq ""} { utl::error FLW 871 "clock net $name drives itself" }
        return $::net_branches($name)
    }
    set ::net_branches($name) ""
    set branch trunk
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[is_root_stage [$inst getName]]} {
            set branch [$inst getName]
        } elseif {[set input [clock_input $inst]] ne "NULL"} {
            set branch [net_branch $input]
        }
    }
    set ::net_branches($name) $branch
    return $branch
}

# ---------------------------------------------------------------------------
# Coordinates
# ---------------------------------------------------------------------------

proc box_centre {box} {
    return [format "%.2f %.2f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc box_corners {box} {
    return [format "%.2f %.2f %.2f %.2f" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}

# ---------------------------------------------------------------------------
# Outlines and macros
# ---------------------------------------------------------------------------

set out [open $::env(TREE_DUMP) w]
puts $out "design [$block getName]"
puts $out "die [box_corners [$block getDieArea]]"
puts $out "core [box_corners [$block getCoreArea]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $out "macro [$inst getName] [[$inst getMaster] getName] [box_corners [$inst getBBox]]"
    }
}

# ---------------------------------------------------------------------------
# Clock nets and tree cells
# ---------------------------------------------------------------------------

# Tree cells drive a clock net. Every other load is a sink.
set clock_nets [lmap net [$block getNets] { expr {[$net getSigType] eq "CLOCK" ? $net : [continue]} }]
foreach net $clock_nets {
    set driver [net_driver $net]
    if {$driver ne "NULL"} { set tree_cell([[$driver getInst] getName]) 1 }
}

# A line per net: name, branch, sinks, driver pin and every load pin.
# Antenna diodes on a clock net are left out, because they are no load.
set nets 0
set cells {}
foreach net $clock_nets {
    set branch [net_branch $net]
    set driver [net_driver $net]
    set loads {}
    set sinks 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$iterm eq $driver || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend loads [box_centre [$iterm getBBox]]
        if {![info exists tree_cell([$inst getName])]} { incr sinks }
    }
    set source {}
    if {$driver ne "NULL"} {
        set source [box_centre [$driver getBBox]]
        lappend cells [list [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $branch \
            [box_centre [[$driver getInst] getBBox]]]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && $source eq ""} {
            set source [box_centre [$bterm getBBox]]
        } else {
            lappend loads [box_centre [$bterm getBBox]]
            incr sinks
        }
    }
    if {$source eq "" || [llength $loads] == 0} continue
    puts $out "net [$net getName] $branch $sinks $source [join $loads]"
    incr nets
}
foreach cell $cells {
    puts $out "cell [join $cell]"
}
close $out

if {$nets == 0} {
    utl::error FLW 872 "no clock nets in $::env(TREE_ODB)"
}
puts "Clock tree: $nets nets and [llength $cells] tree cells in $::env(TREE_DUMP)"

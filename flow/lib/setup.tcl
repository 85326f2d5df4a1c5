# ---------------------------------------------------------------------------
# setup.tcl
# Shared queries and grid helpers for hook scripts
# ---------------------------------------------------------------------------

# ORFS sources hooks inside a procedure, so shared state lives in ::flow.
namespace eval ::flow {}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc die_box {} {
    set box [[ord::get_db_block] getDieArea]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc site_size {} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    set site [$row getSite]
    return [list [microns [$site getWidth]] [microns [$site getHeight]]]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# ---------------------------------------------------------------------------
# Instance queries
# ---------------------------------------------------------------------------

proc instances_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc instances_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc one_instance {pattern {master *}} {
    set found [lmap inst [instances_named $pattern] {
        expr {[string match $master [[$inst getMaster] getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        utl::error FLW 901 "expected one instance $pattern of $master, found [llength $found]"
    }
    return [lindex $found 0]
}

proc instance_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc signal_ports {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { lappend found [$bterm getName] }
    }
    return [lsort -dictionary $found]
}

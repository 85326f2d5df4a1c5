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

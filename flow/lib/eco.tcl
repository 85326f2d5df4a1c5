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

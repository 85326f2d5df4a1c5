# ---------------------------------------------------------------------------
# antenna.tcl
# Diodes at a partition's input pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The level above sees a partition only through its abstract, and its wires
# to an input pin can break the rule on gates inside. One diode is placed
# beside the first gate of every input port, and detailed placement then
# legalizes it. The abstract states the diode as the pin's diffusion area
# (pin_antennas.py).
proc protect_input_ports {diode_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_master]
    if {$master eq "NULL"} { utl::error FLW 930 "no cell $diode_master" }
    set added 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set gate [$iterm getInst]; break }
        }
        if {$gate eq ""} continue
        set name port_diode_[string map {\[ _ \] _} [$bterm getName]]
        set diode [odb::dbInst_create $block $master $name]
        lassign [$gate getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
    }
    global_connect
    detailed_placement
    puts "Port diodes: $added"
    return $added
}

# The same holds for the gates that a partition drives at the level above:
# the partition's output driver joins their wires only through its pin, so
# each such gate gets a diode beside it. The partition's own inputs already
# carry diodes inside it.
proc protect_partition_loads {partition_master diode_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_master]
    if {$master eq "NULL"} { utl::error FLW 931 "no cell $diode_master" }
    set added 0
    foreach partition [instances_of_master $partition_master] {
        foreach iterm [$partition getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
                set name partition_diode_$added
                set diode [odb::dbInst_create $block $master $name]
                lassign [$gate getLocation] x y
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                incr added
            }
        }
    }
    global_connect
    detailed_placement
    puts "Partition load diodes: $added"
    return $added
}

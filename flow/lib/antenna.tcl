# ---------------------------------------------------------------------------
# antenna.tcl
# Diodes at input pins and the gates behind them
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# A driver or diode protects a gate only from the metal layer that first
# joins them. Wires that the level above or a macro adds on a higher layer can
# therefore break the rule on a gate whose own net looks short. Every diode
# is placed next to the pin it protects, so that the router joins the two on
# the lowest layers, and detailed placement then legalizes it.

proc diode_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 930 "no cell $name" }
    return $master
}

# Centre of a terminal's pin shapes, in microns
proc pin_centre {term} {
    set box [$term getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Add one diode on net, its lower left corner at x y moved inside the core.
proc add_diode {master name net x y} {
    set block [ord::get_db_block]
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set x [expr {min(max($x - $width / 2.0, $core_x0), $core_x1 - $width)}]
    set y [expr {min(max($y, $core_y0), $core_y1 - $height)}]
    set diode [odb::dbInst_create $block $master $name]
    if {$diode eq "NULL"} { utl::error FLW 932 "cannot create $name" }
    $diode setLocation [dbu $x] [dbu $y]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

proc is_gate {iterm diode} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$iterm isInputSignal] && ![$master isBlock] && $master ne $diode}]
}

proc legalize_diodes {label added} {
    global_connect
    detailed_placement
    puts "$label: $added"
    return $added
}

# ---------------------------------------------------------------------------
# Input ports
# ---------------------------------------------------------------------------

# One diode beside every signal input pin and one beside every gate that the
# pin drives. A macro behind the pin gets its diodes from
# protect_macro_inputs, and a partition carries its own.
proc protect_input_ports {diode_name} {
    set block [ord::get_db_block]
    set master [diode_master $diode_name]
    set added 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set gates [lmap iterm [$net getITerms] {
            expr {[is_gate $iterm $master] ? $iterm : [continue]}
        }]
        set name port_diode_[string map {\[ _ \] _} [$bterm getName]]

        lassign [pin_centre $bterm] x y
        add_diode $master $name $net $x $y
        incr added

        set count 0
        foreach iterm $gates {
            lassign [pin_centre $iterm] x
            set y [microns [lindex [[$iterm getInst] getLocation] 1]]
            add_diode $master ${name}_gate$count $net $x $y
            incr count
            incr added
        }
    }
    return [legalize_diodes "Port diodes" $added]
}

# ---------------------------------------------------------------------------
# Macro inputs
# ---------------------------------------------------------------------------

# One diode beside every connected input of each macro whose master matches
# pattern, just beyond the halo on the macro's pin edge. The macro's own wire
# behind the pin already takes part of the ratio.
proc protect_macro_inputs {pattern halo diode_name} {
    set master [diode_master $diode_name]
    set height [microns [$master getHeight]]
    set added 0
    foreach macro [instances_of_master $pattern] {
        set box [$macro getBBox]
        set y0 [microns [$box yMin]]
        set y1 [microns [$box yMax]]
        set count 0
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lassign [pin_centre $iterm] x y
            if {$y - $y0 < $y1 - $y} {
                set y [expr {$y0 - $halo - $height}]
            } else {
                set y [expr {$y1 + $halo}]
            }
            add_diode $master macro_diode_[$macro getName]_$count $net $x $y
            incr count
            incr added
        }
    }
    return [legalize_diodes "Macro input diodes" $added]
}

# ---------------------------------------------------------------------------
# Partition outputs
# ---------------------------------------------------------------------------

# A partition's output driver joins the level above only through its pin, so
# every gate that it drives there gets a diode beside it.
proc protect_partition_loads {partition_master diode_name} {
    set master [diode_master $diode_name]
    set added 0
    foreach partition [instances_of_master $partition_master] {
        foreach iterm [$partition getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach load [$net getITerms] {
                if {![is_gate $load $master]} continue
                lassign [pin_centre $load] x
                set y [microns [lindex [[$load getInst] getLocation] 1]]
                add_diode $master partition_diode_$added $net $x $y
                incr added
            }
        }
    }
    return [legalize_diodes "Partition load diodes" $added]
}

# ---------------------------------------------------------------------------
# views.tcl
# Abstract and one-corner timing view of a block
# ---------------------------------------------------------------------------

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
# A routed block is timed on its extracted parasitics (spef), a placed one on
# estimates. The parasitics are read before the constraints, which pick their
# reference registers from the clock arrivals.
proc write_block_views {odb corner libs sdc layer_rc out_dir write_lef {spef {}}} {
    define_corners $corner
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
    read_db $odb
    source $layer_rc
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
    read_sdc $sdc

    set name [[ord::get_db_block] getName]
    file mkdir $out_dir
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -scene $corner -library_name ${name}_$corner $out_dir/${name}_$corner.lib
    # write_abstract_lef gives the pins no antenna values. flow/lib/pin_antennas.py
    # adds them and writes $name.lef.
    if {$write_lef} {
        write_abstract_lef -bloat_occupied_layers $out_dir/${name}_abstract.lef
    }

    # Source of the view, for the top's tree stage
    set source [open $out_dir/${name}_$corner.source w]
    puts $source "odb [file normalize $odb]"
    puts $source "spef [expr {$spef eq "" ? "none" : [file normalize $spef]}]"
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach clock [all_clocks] {
            if {[$clock is_virtual]} continue
            puts $source [format "latency %s %.4f" [sta::get_name $clock] [mean_clock_arrival [sta::get_name $clock]]]
        }
    }
    close $source
}

# Ring segments of the supply nets, one a line: net, layer and box in um
proc write_supply_rings {file} {
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set out [open $file w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
                puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] [[$box getTechLayer] getName] \
                    [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
                    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
            }
        }
    }
    close $out
}

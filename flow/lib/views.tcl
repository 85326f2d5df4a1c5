# ---------------------------------------------------------------------------
# views.tcl
# Abstract and one-corner timing view of a block
# ---------------------------------------------------------------------------

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
# A routed block is timed on its extracted parasitics (spef), a placed one on
# estimates.
proc write_block_views {odb corner libs sdc layer_rc out_dir write_lef {spef {}}} {
    define_corners $corner
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
    read_db $odb
    read_sdc $sdc
    source $layer_rc
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }

    set name [[ord::get_db_block] getName]
    file mkdir $out_dir
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -scene $corner -library_name ${name}_$corner $out_dir/${name}_$corner.lib
    if {$write_lef} {
        write_abstract_lef -bloat_occupied_layers $out_dir/$name.lef
    }
}

# ---------------------------------------------------------------------------
# setup.tcl
# dfp_element floorplan and test settings
# ---------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/setup.tcl

set ::flow::bank_master    RM_IHPSG13_1P_256x32_c2_bm_bist
set ::flow::capture_master RM_IHPSG13_1P_512x32_c2_bm_bist
set ::flow::macro_halo     40.0

# Pin cluster on the east edge, from its south end, in Metal3 tracks
set ::flow::pin_edge        right
set ::flow::pin_cluster_low 20.0
set ::flow::pin_pitch       1.26
set ::flow::clock_port      clk

proc element_pin_cluster {} {
    lassign [die_box] die_x0 die_y0
    set from [expr {$die_y0 + $::flow::pin_cluster_low}]
    return [list $from [expr {$from + [llength [signal_ports]] * $::flow::pin_pitch}]]
}

# Two chains on clk, from the RTL's own scan ports
set ::flow::scan_chains [dict create clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}]
set ::flow::scan_enable scan_en

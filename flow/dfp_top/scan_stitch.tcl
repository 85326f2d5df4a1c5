# ---------------------------------------------------------------------------
# scan_stitch.tcl
# dfp_top chains stitched by location after global placement
# ---------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/setup.tcl
source $::env(FLOW_LIBRARY)/scan.tcl

# Chains 0 to 7 pass through the elements in the RTL. The top's own flops
# take chains 8 and 9 on clk and chain 10 on hclk. The top places every pin
# itself, so ORFS skips the placement that the element stitches after, and
# the chains are stitched once the cells have their global positions. Each
# chain ends on a flop with a reset, never on a synchronizer's first stage.
set chains [dict create \
    clk  {{scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]}} \
    hclk {{scan_in[10] scan_out[10]}}]

# Each chain walks to the nearest flop left, column by column: the flops
# west of the spine (the sample port in the west strip) first, then the
# spine's, then those east of it (the result port). Taken row by row across
# the whole die, as in the element, the chains ran 0.54 m between flops on
# run 28's placement, 193 hops over 500 um, each a load on a functional
# output. One hop, from u_cross_spectrum.g_lane[0].second_re[1] in the hub
# to a sample port register at the far end of the west mouth, put 0.28 pF
# on that register's Q and took the placement guard to +0.068 ns. The
# columns keep a walk from crossing the west channel more than once.
source $::env(DFP_TOP_DIR)/setup.tcl
stitch_scan_chains $chains scan_en *first_stage* nearest [list $::floorplan(spine_x0) $::floorplan(spine_x1)]

# The stitching joins the top's own scan ports straight to their first and
# last flops. Each gets a port buffer, as the other ports have one from the
# flow; without it, sign-off's electrical check named scan_in[10] and
# scan_out[10] (runs table, run 25).
set port_buffers 0
foreach pair [concat {*}[dict values $chains]] {
    foreach port $pair {
        incr port_buffers [buffer_scan_port $port sg13g2_buf_4]
    }
}
global_connect
utl::info FLW 918 "Scan port buffers added: $port_buffers"

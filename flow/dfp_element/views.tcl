# ---------------------------------------------------------------------------
# views.tcl
# dfp_element views for the top, one corner a session
# ---------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/views.tcl

# Propagated clocks once the database is routed
set spef $::env(VIEW_SPEF)
if {$spef ne ""} {
    set ::clock_tree_built 1
}

set corner $::env(VIEW_CORNER)
write_block_views $::env(VIEW_ODB) $corner $::env(VIEW_LIBS) $::env(VIEW_SDC) $::env(VIEW_LAYER_RC) \
    $::env(VIEW_DIR) [expr {$corner eq "typ"}] $spef

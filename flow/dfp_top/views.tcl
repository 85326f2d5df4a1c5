# ---------------------------------------------------------------------------
# views.tcl
# dfp_top hand-off views, one corner a session
# ---------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/views.tcl

set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
write_block_views $::env(VIEW_ODB) $corner $::env(VIEW_LIBS) $::env(VIEW_SDC) $::env(VIEW_LAYER_RC) \
    $::env(VIEW_DIR) [expr {$corner eq "typ"}] $::env(VIEW_SPEF)

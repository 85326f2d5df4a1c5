# ---------------------------------------------------------------------------
# views.tcl
# dfp_element views for the top, one corner a session
# ---------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/views.tcl

set corner $::env(VIEW_CORNER)
set libs $::env(VIEW_LIBS)
write_block_views $::env(VIEW_ODB) $corner $libs $::env(VIEW_SDC) $::env(VIEW_LAYER_RC) \
    $::env(VIEW_DIR) [expr {$corner eq "typ"}]

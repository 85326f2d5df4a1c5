# ---------------------------------------------------------------------------
# outline.tcl
# Die and core of dfp_top from the element size
# ---------------------------------------------------------------------------

source $::env(DFP_TOP_DIR)/setup.tcl

set ::env(DIE_AREA)  [list 0 0 $::floorplan(die_width) $::floorplan(die_height)]
set ::env(CORE_AREA) [list $::floorplan(core_x0) $::floorplan(core_y0) $::floorplan(core_x1) $::floorplan(core_y1)]

utl::info FLW 932 [format "Element %.2f x %.2f um, spine %.2f um, die %.2f x %.2f um (%.3f:1)" \
    $::floorplan(element_width) $::floorplan(element_height) $::floorplan(spine_width) \
    $::floorplan(die_width) $::floorplan(die_height) \
    [expr {$::floorplan(die_width) / $::floorplan(die_height)}]]
utl::info FLW 933 [format "Hub %.2f to %.2f um, %.2f um deep" \
    $::floorplan(hub_y0) $::floorplan(hub_y1) $::floorplan(hub_depth)]

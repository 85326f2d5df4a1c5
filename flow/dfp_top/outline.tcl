# ---------------------------------------------------------------------------
# outline.tcl
# Die and core of dfp_top from the element size
# ---------------------------------------------------------------------------

source $::env(DFP_TOP_DIR)/setup.tcl

set ::env(DIE_AREA)  [list 0 0 $::floorplan(die_width) $::floorplan(die_height)]
set ::env(CORE_AREA) [list $::floorplan(core_x0) $::floorplan(core_y0) $::floorplan(core_x1) $::floorplan(core_y1)]

utl::info FLW 932 [format "Element %.2f x %.2f um, spine %.2f um (at least %.2f), die %.2f x %.2f um (%.4f:1)" \
    $::floorplan(element_width) $::floorplan(element_height) \
    $::floorplan(spine_width) $::floorplan(spine_min) \
    $::floorplan(die_width) $::floorplan(die_height) \
    [expr {$::floorplan(die_width) / $::floorplan(die_height)}]]

foreach row $::floorplan(rows) {
    lassign $row name orient x y width height
    set bottom($name) $y
    set top($name) [expr {$y + $height}]
}
utl::info FLW 933 [format "Bands F %.2f, hub %.2f, C %.2f, S %.2f um deep" \
    [expr {$bottom(u_pw_ram0) - $top(u_pw_ram1)}] $::floorplan(hub_depth) \
    [expr {$bottom(u_cal_ram0) - $top(u_cal_ram1)}] [expr {$bottom(u_pw_ram2) - $::floorplan(core_y0)}]]

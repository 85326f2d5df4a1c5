# ---------------------------------------------------------------------------
# floorplan.tcl
# dfp_top elements, spine SRAMs and placement blockages
# ---------------------------------------------------------------------------

source $::env(DFP_TOP_DIR)/setup.tcl

proc blockage {x0 y0 x1 y1 {kind hard}} {
    if {$x1 - $x0 < 0.01 || $y1 - $y0 < 0.01} {
        return
    }
    if {$kind eq "soft"} {
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    } else {
        create_blockage -region [list $x0 $y0 $x1 $y1]
    }
}

# ---------------------------------------------------------------------------
# Elements
# ---------------------------------------------------------------------------

foreach {name orient row column} $::floorplan(elements) {
    set x [expr {$column eq "west" ? $::floorplan(west_x)  : $::floorplan(east_x)}]
    set y [expr {$row    eq "south" ? $::floorplan(south_y) : $::floorplan(north_y)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# ---------------------------------------------------------------------------
# Spine SRAMs
# ---------------------------------------------------------------------------

foreach row $::floorplan(rows) {
    lassign $row name orient x y width height
    set inst [spine_macro $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# ---------------------------------------------------------------------------
# SRAM keep-outs and corridors
# ---------------------------------------------------------------------------

# Hard: the side halo, a strip along the pin edge for pin access, and the
# gap behind the macro. Soft: the rest of the corridor beside the macro and
# its mouth into the band that the pins face, which the placer would fill.
foreach row $::floorplan(rows) {
    lassign $row name orient x y width height
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + $height}]
    if {$orient eq "R0"} {
        set pin_y0  [expr {$y - $::floorplan(pin_keepout)}]
        set pin_y1  $y
        set back_y0 $y1
        set back_y1 [expr {$y1 + $::floorplan(back_gap)}]
        set mouth_y0 [expr {$y - $::floorplan(corridor_mouth)}]
        set mouth_y1 $y1
    } else {
        set pin_y0  $y1
        set pin_y1  [expr {$y1 + $::floorplan(pin_keepout)}]
        set back_y0 [expr {$y - $::floorplan(back_gap)}]
        set back_y1 $y
        set mouth_y0 $y
        set mouth_y1 [expr {$y1 + $::floorplan(corridor_mouth)}]
    }
    set back_y0 [expr {max($back_y0, $::floorplan(core_y0))}]
    set back_y1 [expr {min($back_y1, $::floorplan(core_y1))}]
    set halo_x0 [expr {max($x - $::floorplan(sram_halo), $::floorplan(spine_x0))}]
    set halo_x1 [expr {min($x1 + $::floorplan(sram_halo), $::floorplan(spine_x1))}]

    blockage $halo_x0 $y $halo_x1 $y1
    blockage $halo_x0 $pin_y0 $halo_x1 $pin_y1
    blockage $halo_x0 $back_y0 $halo_x1 $back_y1

    blockage $::floorplan(spine_x0) $mouth_y0 $x $mouth_y1 soft
    blockage $x1 $mouth_y0 $::floorplan(spine_x1) $mouth_y1 soft
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

# Only the sample and result paths use the channels. Their edge registers sit
# in the open mouth at the die edge, and repair may still buffer under the
# soft blockage that covers the rest.
set channel_y0 $::floorplan(channel_y0)
set channel_y1 $::floorplan(channel_y1)
blockage [expr {$::floorplan(core_x0) + $::floorplan(channel_mouth)}] $channel_y0 \
    $::floorplan(spine_x0) $channel_y1 soft
blockage $::floorplan(spine_x1) $channel_y0 \
    [expr {$::floorplan(core_x1) - $::floorplan(channel_mouth)}] $channel_y1 soft

# ---------------------------------------------------------------------------
# pdn.tcl
# dfp_top power grid and ring
# ---------------------------------------------------------------------------

source $::env(DFP_TOP_DIR)/setup.tcl
source $::env(FLOW_LIBRARY)/power_grid.tcl

connect_supplies

# ---------------------------------------------------------------------------
# Core grid and ring
# ---------------------------------------------------------------------------

# The ring sits in the margin and is the only feed of the top. TopMetal1
# straps run in the spine and channels and stop at the elements, whose own
# TopMetal1 straps are their supply pins. The Metal1 rails end at the core
# edge, so that no via stack stands under the ring where the pins enter.
# TopMetal2 lines wider than 5 um need 5 um beside them over a run of more
# than 50 um (the kit's rule TM2.bR), so both the ring and the strap pairs
# keep 5 um between VDD and VSS.
set ring_width   10.0
set ring_spacing  5.0
set ring_offset   8.0

set upper_width   2.2
set upper_pitch  75.6
set upper_offset 13.6

# One TopMetal2 pair is centred on the channels, because the channels'
# TopMetal1 straps end at the elements and reach the grid only through it.
# The offset places the centre line of the pair's first strap.
set top_width    8.0
set top_spacing  5.0
set top_pitch   75.6
set first_strap  [expr {$::floorplan(channel_centre) - ($top_width + $top_spacing) / 2.0 - $::floorplan(core_y0)}]
set top_offset   [expr {fmod($first_strap, $top_pitch)}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $upper_width -pitch $upper_pitch \
    -offset $upper_offset -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width $top_width -spacing $top_spacing \
    -pitch $top_pitch -offset $top_offset -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Spine SRAMs
# ---------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4, VDD! over the lower third of
# the macro and VDDARRAY! over the rest. Straps every 20 um, alternating VDD
# and VSS, cross both parts in R0 and in MX.
set sram_masters [lsort -unique [lmap row $::floorplan(rows) {
    [[spine_macro [lindex $row 0]] getMaster] getName
}]]
sram_grid $sram_masters Metal5 2.2 40.0 10.0 TopMetal1

# ---------------------------------------------------------------------------
# Elements
# ---------------------------------------------------------------------------

define_pdn_grid -macro -name element -cells dfp_element -voltage_domains CORE
add_pdn_connect -grid element -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# power_grid.tcl
# dfp_element grid: Metal1, Metal5 over SRAMs, TopMetal1 pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIBRARY)/power_grid.tcl

connect_supplies

# TopMetal1 straps are the element's supply pins, so the top joins them from
# TopMetal2 wherever the element is placed and however it is mirrored.
partition_core_grid TopMetal1 2.2 75.6 13.6

# Metal5 straps every 10 um alternate VDD and VSS, so each SRAM's periphery
# and array pins are crossed by both nets.
sram_grid [list $::flow::bank_master $::flow::capture_master] Metal5 2.0 20.0 5.0 TopMetal1

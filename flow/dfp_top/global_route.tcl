# ---------------------------------------------------------------------------
# global_route.tcl
# dfp_top layer margins and antenna diodes
# ---------------------------------------------------------------------------

source $::env(DFP_TOP_DIR)/setup.tcl
source $::env(FLOW_LIBRARY)/antenna.tcl

source $::env(DFP_TOP_DIR)/route_margins.tcl

# ---------------------------------------------------------------------------
# Antenna diodes
# ---------------------------------------------------------------------------

protect_antennas sg13g2_antennanp RM_IHPSG13_1P_* $::floorplan(sram_halo) dfp_element

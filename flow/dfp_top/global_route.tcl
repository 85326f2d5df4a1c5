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

protect_input_ports sg13g2_antennanp
protect_macro_inputs RM_IHPSG13_1P_* $::floorplan(sram_halo) sg13g2_antennanp
protect_partition_loads dfp_element sg13g2_antennanp

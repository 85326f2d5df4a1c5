# ---------------------------------------------------------------------------
# global_route.tcl
# dfp_element layer margins and antenna diodes
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIBRARY)/antenna.tcl

source $::env(TECH_DIR)/global_route.tcl
protect_antennas sg13g2_antennanp RM_IHPSG13_1P_* $::flow::macro_halo

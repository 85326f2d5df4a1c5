# ---------------------------------------------------------------------------
# global_route.tcl
# dfp_element layer margins and antenna diodes
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIBRARY)/antenna.tcl

source $::env(TECH_DIR)/global_route.tcl
protect_input_ports sg13g2_antennanp
protect_macro_inputs RM_IHPSG13_1P_* $::flow::macro_halo sg13g2_antennanp

# ---------------------------------------------------------------------------
# rows.tcl
# dfp_element rows cut around the macro halos
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIBRARY)/floorplan.tcl

cut_rows_around_macros $::flow::macro_halo
remove_short_rows 20.0

# ---------------------------------------------------------------------------
# place_repair.tcl
# dfp_top setup repair after detailed placement
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_tns

# ---------------------------------------------------------------------------
# extract.tcl
# SPEF of a routed database
# ---------------------------------------------------------------------------

read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)

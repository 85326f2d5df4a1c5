# ---------------------------------------------------------------------------
# write_def.tcl
# DEF of a database, for pictures and outside tools
# ---------------------------------------------------------------------------

read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)

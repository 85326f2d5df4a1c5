# ---------------------------------------------------------------------------
# strip_guides.tcl
# Global-routed database with every guide removed
# ---------------------------------------------------------------------------

read_db $::env(STRIP_IN)

set removed 0
foreach net [[ord::get_db_block] getNets] {
    incr removed [llength [$net getGuides]]
    $net clearGuides
}
if {$removed == 0} {
    utl::error FLW 887 "$::env(STRIP_IN) has no guides to remove."
}

write_db $::env(STRIP_OUT)
utl::info FLW 888 "$removed guides removed, written to $::env(STRIP_OUT)."

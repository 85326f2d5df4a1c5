# ---------------------------------------------------------------------------
# place_repair.tcl
# dfp_top setup repair after detailed placement
# ---------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/setup.tcl
source $::env(FLOW_LIBRARY)/eco.tcl

estimate_parasitics -placement
repair_timing_helper -setup

# Rebuffer chains
# Repair strung 38 single buffers on one fit path (4.5 ns, -1.42 ns of
# slack). Chained rebuffer cells are removed, and a second pass repairs by
# sizing, pin swaps and cloning only.
set chained {}
foreach inst [instances_named rebuffer*] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [string match rebuffer* [$neighbour getName]]} {
                lappend chained [$inst getName]
            }
        }
    }
}
set chained [lsort -unique $chained]
puts "Chained rebuffer cells: [llength $chained]"
remove_named_buffers $chained
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffering

detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_tns

# Supplies of the cells that repair added
global_connect

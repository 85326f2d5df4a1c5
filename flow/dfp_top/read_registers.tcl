# ---------------------------------------------------------------------------
# read_registers.tcl
# dfp_top SRAM read registers beside the macro pins
# ---------------------------------------------------------------------------

source $::env(DFP_TOP_DIR)/setup.tcl
source $::env(FLOW_LIBRARY)/floorplan.tcl

# Each wrapper registers the macro's read data with no logic in front. The
# placer draws some of these registers toward their far loads, and the
# macro outputs then break their 0.06 pF limit, so every register is moved
# to its pin just beyond the pin strip. The buffers that repair put between
# pin and register during global placement are removed first.
foreach row $::floorplan(rows) {
    set name  [lindex $row 0]
    set macro [spine_macro $name]

    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {$inst ne $macro && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                unbuffer $inst
            }
        }
    }

    set registers [llength [instances_named $name.read_data*]]
    set moved [place_registers_at_pins $macro $name.read_data* $::floorplan(pin_keepout)]
    if {$moved != $registers} {
        utl::error FLW 942 "$name: $moved of $registers read registers moved to the pin edge"
    }
}

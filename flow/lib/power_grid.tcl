# ---------------------------------------------------------------------------
# power_grid.tcl
# Partition grid: rails, SRAM straps, top straps as pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Standard cells and the kit's SRAMs, whose array and periphery supplies
# both belong on VDD.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$}       -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# Metal1 rails joined straight to straps on the pin layer, which become the
# block's supply pins.
proc partition_core_grid {pin_layer width pitch offset} {
    define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid core -layer $pin_layer -width $width -pitch $pitch -offset $offset \
        -extend_to_boundary
    add_pdn_connect -grid core -layers [list Metal1 $pin_layer]
}

# Straps across the SRAMs' upright Metal4 supply pins, joined to the pin
# layer above them.
proc sram_grid {masters strap_layer width pitch offset pin_layer} {
    foreach master $masters {
        if {[llength [instances_of_master $master]] == 0} continue
        define_pdn_grid -name sram_$master -voltage_domains CORE -macro -cells $master \
            -halo {2.0 2.0 2.0 2.0}
        add_pdn_stripe -grid sram_$master -layer $strap_layer -width $width -pitch $pitch -offset $offset
        add_pdn_connect -grid sram_$master -layers [list Metal4 $strap_layer]
        add_pdn_connect -grid sram_$master -layers [list $strap_layer $pin_layer]
    }
}

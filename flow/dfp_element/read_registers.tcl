# ---------------------------------------------------------------------------
# read_registers.tcl
# dfp_element SRAM read registers beside the macro pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIBRARY)/floorplan.tcl

# Each macro's read data is registered with no logic in front, and its
# outputs drive 0.064 pF at most, so the registers go to the pin edge.
foreach {macro registers} {
    u_bank_ram0.u_macro   u_bank_ram0.read_data*
    u_bank_ram1.u_macro   u_bank_ram1.read_data*
    u_capture_ram.u_macro u_capture_ram.read_data*
} {
    if {[place_registers_at_pins [one_instance $macro] $registers $::flow::macro_halo] != 32} {
        utl::error FLW 922 "expected 32 read registers matching $registers"
    }
}

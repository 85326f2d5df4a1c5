# ---------------------------------------------------------------------------
# floorplan.tcl
# dfp_element macro placement from the data flow
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIBRARY)/floorplan.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set halo $::flow::macro_halo

# Spectrum banks
# Both banks sit on the south edge in MX, so that their pin edges face the
# butterfly datapath north of them. Bank 1 is the eastern one, next to the
# pin cluster, with a halo between the two.
set banks [instances_of_master $::flow::bank_master]
set bank0 [one_instance u_bank_ram0.* $::flow::bank_master]
set bank1 [one_instance u_bank_ram1.* $::flow::bank_master]
if {[llength $banks] != 2 || $bank0 ni $banks || $bank1 ni $banks} {
    utl::error FLW 920 "expected u_bank_ram0 and u_bank_ram1 of $::flow::bank_master"
}
lassign [instance_size $bank0] bank_width bank_height
place_macro_on_grid $bank0 $core_x0 $core_y0 MX
place_macro_on_grid $bank1 [expr {$core_x0 + $bank_width + $halo}] $core_y0 MX

# Capture buffer
# LOAD alone reads it, so it takes the north-west corner, farthest from the
# pins, with its pin edge facing south.
set capture [one_instance u_capture_ram.* $::flow::capture_master]
if {[instances_of_master $::flow::capture_master] ne [list $capture]} {
    utl::error FLW 921 "expected u_capture_ram alone of $::flow::capture_master"
}
lassign [instance_size $capture] capture_width capture_height
place_macro_on_grid $capture $core_x0 [expr {$core_y1 - $capture_height}] R0

report_macro_clearance

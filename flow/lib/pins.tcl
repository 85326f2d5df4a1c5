# ---------------------------------------------------------------------------
# pins.tcl
# Pin cluster constraints along one die edge
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Hold every signal pin to one stretch of an edge (left, right, top or
# bottom), with the clock pin in a short window at its middle.
proc constrain_pin_cluster {edge from to clock} {
    set others [lsearch -all -inline -not -exact [signal_ports] $clock]
    set middle [expr {($from + $to) / 2.0}]
    set_io_pin_constraint -pin_names $clock -region $edge:$middle-[expr {$middle + 2.0}]
    set_io_pin_constraint -pin_names $others -region $edge:$from-$to
    puts [format "Pin cluster on the %s edge from %.2f to %.2f um, %d pins, %s at %.2f um" \
        $edge $from $to [expr {[llength $others] + 1}] $clock $middle]
}

# Every signal pin must lie on the given edge between from and to.
proc check_pin_cluster {edge from to} {
    lassign [die_box] x0 y0 x1 y1
    set outside {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            switch $edge {
                right  { set on [expr {abs($x - $x1) < 1.0 && $y >= $from && $y <= $to}] }
                left   { set on [expr {abs($x - $x0) < 1.0 && $y >= $from && $y <= $to}] }
                top    { set on [expr {abs($y - $y1) < 1.0 && $x >= $from && $x <= $to}] }
                bottom { set on [expr {abs($y - $y0) < 1.0 && $x >= $from && $x <= $to}] }
            }
            if {!$on} { lappend outside [$bterm getName] }
        }
    }
    if {[llength $outside]} {
        utl::error FLW 903 "[llength $outside] pins lie outside the cluster, for example [lindex $outside 0]"
    }
}

# ---------------------------------------------------------------------------
# global_place.tcl
# dfp_top steps after global placement
# ---------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/setup.tcl

set block [ord::get_db_block]

# remove_buffers took out all 9,383 buffers of the design when it was given
# the 1,241 below, so a buffer is taken out by hand: its loads move to its
# input net. Port buffers stay.
proc unbuffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] || [llength [$output getBTerms]]} {
        return 0
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return 1
}

# Buffers on the fit's nets
# The buffers that timing-driven placement inserts join no region, so the
# placer pushed those of the fit out of band F, up to 500 um from their nets
# (-2.36 ns at global route). They are removed, and repair after global
# placement buffers the same nets where their cells now are.
set members [dict create]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
    }
}
set exiled {}
foreach inst [instances_of_master sg13g2_buf_*] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[dict exists $members [[$other getInst] getName]]} {
                lappend exiled [$inst getName]
                break
            }
        }
    }
}
set exiled [lsort -unique $exiled]

set removed 0
foreach name $exiled {
    incr removed [unbuffer [$block findInst $name]]
}
puts "Buffers removed from the fit's nets: $removed"

# Regions
# Detailed placement keeps every cell outside a group out of its region, so
# the repair buffers and read registers there would find no site. The
# regions have done their work once the global placement is fixed, and are
# removed here.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}

# Sample port registers, fixed in the channel mouth for global placement
foreach inst [instances_named u_sample_in.*] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

source $::env(DFP_TOP_DIR)/read_registers.tcl
source $::env(DFP_TOP_DIR)/scan_stitch.tcl

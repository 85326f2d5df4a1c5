# ---------------------------------------------------------------------------
# setup.tcl
# dfp_top outline, spine rows and channels
# ---------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/setup.tcl

# ---------------------------------------------------------------------------
# Targets and spacings (um)
# ---------------------------------------------------------------------------

set ::floorplan(margin)          60.0
set ::floorplan(channel)         40.0
set ::floorplan(sram_halo)       40.0
set ::floorplan(pin_keepout)      7.56
set ::floorplan(back_gap)         3.78
set ::floorplan(band_min)        40.0
set ::floorplan(channel_mouth)  600.0
set ::floorplan(port_strip)      72.0
set ::floorplan(port_height)    400.0
set ::floorplan(port_gap)         2.88
set ::floorplan(outline_ratio)    1.5

set ::floorplan(site)             0.48
set ::floorplan(row)              3.78
set ::floorplan(track)            0.42

# Band depths. The spine is about 1,296 um wide and its core 2,075 um tall.
# The seven macro rows and three back gaps take 843 um, which leaves about
# 1,232 um for the bands. Synthesis gives the fit 0.25 mm2 of cells, the
# lanes with their CORDICs 0.31 mm2 and the rest 0.22 mm2, and repair adds
# about 13%. The fit's region runs from the twiddle row to the core's top
# edge and must exceed the core's blocked area (0.68 mm2) plus the fit, so
# F is 450 um and the box 1.05 mm2. F and the corridors beside pw0, pw1 and
# twiddle then give the fit 0.78 mm2 (36%). C and S are 60 um, close to the
# minimum, because the corridors beside cal0, cal1 and pw2 add 0.2 mm2 to
# them. The hub takes the other 650 um and, with the replica corridors,
# gives the lanes and the rest 0.95 mm2 (about 60%).
set ::floorplan(band_fit)       450.0
set ::floorplan(band_cal)        60.0
set ::floorplan(band_bus)        60.0

# Spine rows from the core edge inwards, each with the gap that separates it
# from the row before it (or from the core edge).
set ::floorplan(north_rows) {
    u_pw_ram0      R0  none
    u_pw_ram1      MX  band_fit
    u_twiddle_ram  R0  back_gap
}
set ::floorplan(south_rows) {
    u_pw_ram2      R0  band_bus
    u_cal_ram1     MX  back_gap
    u_cal_ram0     R0  band_cal
    u_replica_ram  MX  back_gap
}

set ::floorplan(elements) {
    u_element0  R0    north  west
    u_element1  MX    south  west
    u_element2  MY    north  east
    u_element3  R180  south  east
}

# Synthesis flattens the SRAM wrappers, so a macro is named u_pw_ram0.u_macro.
proc spine_macro {name} {
    return [one_instance $name.* RM_IHPSG13_*]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# With the element at W x H = 938.88 x 1016.82 um:
#   die height  = 2 H + channel + 2 margins = 2073.54 + 120.96, core top on a row = 2196.18 um
#   die width   = 1.5 x die height                                                = 3294.27 um
#   spine width = die width - 2 W - 2 margins - west strip = 1224.51, even sites  = 1224.00 um
#   spine min   = 256x64 macro + 2 halos = 784.48 + 80.00                         =  864.48 um

set element_master [[ord::get_db] findMaster dfp_element]
if {$element_master eq "NULL"} {
    utl::error FLW 930 "No dfp_element view is loaded."
}
set ::floorplan(element_width)  [microns [$element_master getWidth]]
set ::floorplan(element_height) [microns [$element_master getHeight]]

# The margins snap to the site in x and to the row in y, and the channel to
# the horizontal track, so that the northern elements' pins land on tracks.
set ::floorplan(margin_x)       [snap_up $::floorplan(margin) 0 $::floorplan(site)]
set ::floorplan(margin_y)       [snap_up $::floorplan(margin) 0 $::floorplan(row)]
set ::floorplan(channel_height) [snap_down $::floorplan(channel) 0 $::floorplan(track)]

# Heights: two elements, the channel and two margins
set ::floorplan(core_y0)    $::floorplan(margin_y)
set ::floorplan(south_y)    $::floorplan(core_y0)
set ::floorplan(channel_y0) [snap_up [expr {$::floorplan(south_y) + $::floorplan(element_height)}] 0 $::floorplan(track)]
set ::floorplan(channel_y1) [expr {$::floorplan(channel_y0) + $::floorplan(channel_height)}]
set ::floorplan(north_y)    $::floorplan(channel_y1)
set ::floorplan(core_y1)    [snap_up [expr {$::floorplan(north_y) + $::floorplan(element_height)}] $::floorplan(core_y0) $::floorplan(row)]
set ::floorplan(die_height) [expr {$::floorplan(core_y1) + $::floorplan(margin_y)}]

# The die is 1.5 times as wide as it is tall, and the spine takes the width
# that two elements, two margins and the west strip leave. It is cut to an
# even number of sites, so that its centre line (the clock pin) lies on a
# site edge.
set ::floorplan(strip_width) [snap_up $::floorplan(port_strip) 0 $::floorplan(site)]
set outline_width [expr {$::floorplan(outline_ratio) * $::floorplan(die_height)}]
set ::floorplan(spine_width) [snap_down \
    [expr {$outline_width - 2 * $::floorplan(element_width) - 2 * $::floorplan(margin_x) - $::floorplan(strip_width)}] \
    0 [expr {2 * $::floorplan(site)}]]

set widest 0.0
foreach {name orient gap} [concat $::floorplan(north_rows) $::floorplan(south_rows)] {
    set widest [expr {max($widest, [lindex [instance_size [spine_macro $name]] 0])}]
}
set ::floorplan(spine_min) [expr {$widest + 2 * $::floorplan(sram_halo)}]
if {$::floorplan(spine_width) < $::floorplan(spine_min)} {
    utl::error FLW 935 [format "The spine is %.2f um wide, below the widest SRAM with its halos (%.2f um)." \
        $::floorplan(spine_width) $::floorplan(spine_min)]
}

# Widths: elements on the site grid either side of the spine
# The sample port's registers take a strip of rows between the core's west
# edge and the western elements, so that their nets stay out of the channel.
set ::floorplan(core_x0)   $::floorplan(margin_x)
set ::floorplan(west_x)    [expr {$::floorplan(core_x0) + $::floorplan(strip_width)}]
set ::floorplan(spine_x0)  [snap_up [expr {$::floorplan(west_x) + $::floorplan(element_width)}] 0 $::floorplan(site)]
set ::floorplan(spine_x1)  [expr {$::floorplan(spine_x0) + $::floorplan(spine_width)}]
set ::floorplan(east_x)    $::floorplan(spine_x1)
set ::floorplan(core_x1)   [snap_up [expr {$::floorplan(east_x) + $::floorplan(element_width)}] $::floorplan(core_x0) $::floorplan(site)]
set ::floorplan(die_width) [expr {$::floorplan(core_x1) + $::floorplan(margin_x)}]

set ::floorplan(spine_centre)   [expr {($::floorplan(spine_x0) + $::floorplan(spine_x1)) / 2.0}]
set ::floorplan(channel_centre) [expr {($::floorplan(channel_y0) + $::floorplan(channel_y1)) / 2.0}]
set ::floorplan(strip_y0) [snap_down [expr {$::floorplan(channel_centre) - $::floorplan(port_height) / 2.0}] \
    $::floorplan(core_y0) $::floorplan(row)]
set ::floorplan(strip_y1) [snap_up [expr {$::floorplan(channel_centre) + $::floorplan(port_height) / 2.0}] \
    $::floorplan(core_y0) $::floorplan(row)]

# ---------------------------------------------------------------------------
# Spine rows
# ---------------------------------------------------------------------------

# Each row holds one macro, centred in the spine on the site grid, with its
# lower edge on a row boundary. The northern rows stack down from the core's
# top edge and the southern rows up from its bottom edge, and the hub is what
# remains between them.
proc stack_rows {rows edge direction} {
    set placed {}
    foreach {name orient gap} $rows {
        lassign [instance_size [spine_macro $name]] width height
        set space [expr {$gap eq "none" ? 0.0 : $::floorplan($gap)}]
        set x [expr {$::floorplan(spine_x0) + \
            [snap_up [expr {($::floorplan(spine_width) - $width) / 2.0}] 0 $::floorplan(site)]}]
        if {$direction eq "down"} {
            set y [snap_down [expr {$edge - $space - $height}] $::floorplan(core_y0) $::floorplan(row)]
            set edge $y
        } else {
            set y [snap_up [expr {$edge + $space}] $::floorplan(core_y0) $::floorplan(row)]
            set edge [expr {$y + $height}]
        }
        lappend placed [list $name $orient $x $y $width $height]
    }
    return [list $placed $edge]
}

lassign [stack_rows $::floorplan(north_rows) $::floorplan(core_y1) down] north_placed ::floorplan(hub_y1)
lassign [stack_rows $::floorplan(south_rows) $::floorplan(core_y0) up]   south_placed ::floorplan(hub_y0)
set ::floorplan(rows)      [concat $north_placed $south_placed]
set ::floorplan(hub_depth) [expr {$::floorplan(hub_y1) - $::floorplan(hub_y0)}]

if {$::floorplan(hub_depth) < $::floorplan(band_min)} {
    utl::error FLW 931 [format "The hub is %.2f um deep, below the band minimum." $::floorplan(hub_depth)]
}

# ---------------------------------------------------------------------------
# Clock corridor
# ---------------------------------------------------------------------------

# Upright clock nets across the spine's SRAM rows were routed round the rows'
# ends at global route (run 59: 1.2 mm of guide for the 408 um from the clk
# pin to band F). clk therefore enters and runs down the corridor west of the
# northern rows, 10 um outside their halo, on the site grid.
set north_x0 [tcl::mathfunc::min {*}[lmap row $::floorplan(rows) {
    expr {[lindex $row 0] in $::floorplan(north_rows) ? [lindex $row 2] : [continue]}
}]]
set ::floorplan(clock_x) [snap_down [expr {$north_x0 - $::floorplan(sram_halo) - 10.0}] 0 $::floorplan(site)]

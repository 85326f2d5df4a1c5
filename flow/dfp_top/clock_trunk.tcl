# ---------------------------------------------------------------------------
# clock_trunk.tcl
# dfp_top clk trunk, gates at the hub and tree settings
# ---------------------------------------------------------------------------

source $::env(DFP_TOP_DIR)/setup.tcl
source $::env(FLOW_LIBRARY)/clock_root.tcl

# The trunk runs from the clk pin down the clock corridor to the hub's
# height and east to the hub's centre, clear of the spine's SRAM rows. The
# hub buffer drives the four clock gates, one buffer for the element clock
# pins and one for every other load, all beside it.
set block        [ord::get_db_block]
set buffers      $::env(CTS_BUF_LIST)
set root_cell    [strongest_buffer $buffers]
set trunk_master [[ord::get_db] findMaster $root_cell]
set clock_net    [[$block findBTerm clk] getNet]

set top_y [expr {$::floorplan(core_y1) - 2 * $::floorplan(row)}]
set hub_y [expr {($::floorplan(hub_y0) + $::floorplan(hub_y1)) / 2.0}]

set loads [lmap iterm [$clock_net getITerms] {
    expr {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}
}]

set stages [list \
    [list clk_trunk_top  $::floorplan(clock_x)      $top_y] \
    [list clk_trunk_turn $::floorplan(clock_x)      $hub_y] \
    [list clk_trunk_hub  $::floorplan(spine_centre) $hub_y]]
set input_net $clock_net
foreach stage $stages {
    lassign $stage name x y
    set buffer [odb::dbInst_create $block $trunk_master $name]
    $buffer setLocation [dbu [snap_down $x 0 $::floorplan(site)]] \
        [dbu [snap_down $y $::floorplan(core_y0) $::floorplan(row)]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$buffer findITerm X] connect $output_net
    set input_net $output_net
}

foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
}
puts "Clock trunk: [llength $stages] buffers, [llength $loads] loads moved to [$input_net getName]"

# Band F stage
# The fit and the pw0 and pw1 memories lie in band F, north of the twiddle
# and pw1 rows. From gates at the hub their trees were routed round those
# rows (trial run 62: fit registers up to 0.65 ns later on global-route wires
# than on placement wires), so their gates take the clock from a tap on the
# corridor trunk at band F's height and stand at the band's centre.
lassign [lsearch -index 0 -inline $::floorplan(rows) u_pw_ram0] - - - pw0_y
lassign [lsearch -index 0 -inline $::floorplan(rows) u_pw_ram1] - - - pw1_y - pw1_height
set band_y     [expr {($pw0_y + $pw1_y + $pw1_height) / 2.0}]
set band_gates [lmap gate [clock_gates_on $input_net] {
    expr {[regexp {^u_(fit|pw0|pw1)_clock_gate\.} [$gate getName]] ? $gate : [continue]}
}]
if {[llength $band_gates] != 3} {
    utl::error FLW 945 "Band F gates found: [lmap gate $band_gates {$gate getName}], expected the fit's, pw0's and pw1's."
}
set corridor_net [[[$block findInst clk_trunk_top] findITerm X] getNet]
set band_tap [insert_clock_buffer $corridor_net $root_cell clk_trunk_fit $::floorplan(clock_x) $band_y \
    [lmap gate $band_gates {$gate findITerm CLK}]]
set band_net [[$band_tap findITerm X] getNet]

lassign [site_size] site row
set step 1
foreach gate $band_gates {
    set y [expr {$band_y + $step * $row}]
    place_in_core $gate [expr {$::floorplan(spine_centre) - 20 * $site}] $y
    set gated [[$gate findITerm GCLK] getNet]
    set name [string map {. _} [string range [$gate getName] 0 [string last . [$gate getName]]-1]]
    insert_clock_buffer $gated $root_cell ${name}_root [expr {$::floorplan(spine_centre) + 20 * $site}] $y \
        [net_loads $gated]
    incr step
}
puts "Clock band F: [llength $band_gates] gates on clk_trunk_fit"

# Hub stage
set hub [$block findInst clk_trunk_hub]
set gates [gates_beside_root $input_net $hub $root_cell]
set element_pins [lmap iterm [net_loads $input_net] {
    expr {[[[$iterm getInst] getMaster] getName] eq "dfp_element" ? $iterm : [continue]}
}]
# The element pins tap the trunk ahead of the hub buffer, because the
# element registers sit one element insertion delay behind them.
lassign [inst_centre $hub] x y
set trunk_net [[$hub findITerm A] getNet]
set elements [insert_clock_buffer $trunk_net $root_cell clk_elements \
    [expr {$x + 20 * $::floorplan(site)}] [expr {$y - $::floorplan(row)}] $element_pins]
buffer_other_loads $input_net $hub $root_cell clk_ungated [list $elements]
puts "Clock hub: $gates gates, [llength $element_pins] element pins and the other loads beside clk_trunk_hub"
set ::clock_branch_roots [concat [lmap inst [instances_named *_clock_gate_root] { $inst getName }] clk_ungated]

# hclk root stage, at the row nearest its port
set hclk_net  [[$block findBTerm hclk] getNet]
set hclk_pins [lmap iterm [net_loads $hclk_net] {
    expr {[string match *antenna* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
}]
lassign [port_centre hclk] x y
set hclk_root     [insert_clock_buffer $hclk_net $root_cell hclk_root $x $y $hclk_pins]
set hclk_root_net [[$hclk_root findITerm X] getNet]
set hclk_gates    [gates_beside_root $hclk_root_net $hclk_root $root_cell]
buffer_other_loads $hclk_root_net $hclk_root $root_cell hclk_ungated
set ::clock_hclk_roots [concat [lmap inst [instances_named u_ahb_slave_*_gate_root] { $inst getName }] hclk_ungated]
puts "Clock hclk: $hclk_gates gates beside hclk_root"

hold_macro_clock_pins RM_IHPSG13_*

# The hub net is built here, so the tree builder starts below it
set ::env(CTS_ARGS) [clock_tree_arguments $buffers $::env(CTS_BUF_DISTANCE) $::env(CTS_CLUSTER_DIAMETER) \
    $::env(CTS_LEAF_DELAY) [list [$input_net getName] [$trunk_net getName] [$band_net getName] \
    [$hclk_root_net getName]]]

global_connect
detailed_placement

# ---------------------------------------------------------------------------
# clock_root.tcl
# dfp_element clock root, gates beside it and tree settings
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIBRARY)/clock_root.tcl

set block      [ord::get_db_block]
set buffers    $::env(CTS_BUF_LIST)
set root_cell  [strongest_buffer $buffers]
set port_net   [[$block findBTerm $::flow::clock_port] getNet]

# Root buffer at the clock pin. The port's antenna diode stays on the port
# net, and the top then sees one buffer input on the pin.
set loads [lmap iterm [net_loads $port_net] {
    expr {[string match *antenna* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
}]
lassign [port_centre $::flow::clock_port] x y
set root     [insert_clock_buffer $port_net $root_cell clk_root $x $y $loads]
set root_net [[$root findITerm X] getNet]

# Gates and the ungated loads beside the root
set gates [gates_beside_root $root_net $root $root_cell]
buffer_other_loads $root_net $root $root_cell clk_ungated
puts "Clock root: $gates gates beside clk_root"
set ::clock_branch_roots [concat [lmap inst [instances_named *_clock_gate_root] { $inst getName }] clk_ungated]
hold_macro_clock_pins RM_IHPSG13_*

set ::env(CTS_ARGS) [clock_tree_arguments $buffers $::env(CTS_BUF_DISTANCE) $::env(CTS_CLUSTER_DIAMETER) \
    $::env(CTS_LEAF_DELAY) [list [$root_net getName]]]

global_connect
detailed_placement

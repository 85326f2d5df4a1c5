# ---------------------------------------------------------------------------
# dfp_top.toml
# dfp_top sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/dfp_top.limits.toml"
design = "designs/dfp_top.json"

# An ECO variant of the routed top is judged with -D variant=NAME.
[vars]
variant = "base"

[files]
synth = "build/orfs/dfp_top/results/ihp-sg13g2/dfp_top/base/1_2_yosys.v"
odb = "build/orfs/dfp_top/results/ihp-sg13g2/dfp_top/$variant/6_final.odb"
gds = "build/orfs/dfp_top/results/ihp-sg13g2/dfp_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfp_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The element's views are written by its own flow from its placed database
[[macro]]
name = "dfp_element"
lef = "build/views/dfp_element/dfp_element.lef"
gds = "build/orfs/dfp_element/results/ihp-sg13g2/dfp_element/base/6_final.gds"
lib = { slow = "build/views/dfp_element/dfp_element_slow.lib", typical = "build/views/dfp_element/dfp_element_typ.lib", fast = "build/views/dfp_element/dfp_element_fast.lib" }

[timing]
max_fanout = 8
max_delay_ns = 8.474

# Scan ports and the rest, after the interfaces of the limits
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "fabric reset pin, released through u_fabric_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the pins drive the flops directly"

# Handshakes between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.config_request", "u_bridge.memory_request"]
reason = "request levels of the configuration and memory handshakes, hclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.config_acknowledge", "u_bridge.memory_acknowledge", "u_bridge.event_request"]
reason = "acknowledge levels and held event requests, clk to hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.stopped", "u_sequencer.core_ready"]
reason = "core status levels from u_sequencer, read by the fabric side through u_stopped_sync and u_core_ready_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.event_acknowledge"]
reason = "event acknowledge levels, hclk to clk, each held until the core lowers its request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.config_hold", "u_bridge.memory_hold_write", "u_bridge.memory_hold_address", "u_bridge.memory_hold_data"]
reason = "words held under the request, loaded in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.memory_answer_data", "u_bridge.memory_answer_error"]
reason = "answer held under the acknowledge, loaded in hclk only once the synchronized acknowledge is seen"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY); the slave takes no bursts, so IDLE and BUSY are answered alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement"

# The top is fed at its ring on all four sides, where the chip grid will
# attach (the specification, section 9): three points on each side of each ring,
# TopMetal1 on the west and east sides, TopMetal2 on the south and north.
[power]
sources.VDD = [["TopMetal1", 32.0, 579.28], ["TopMetal1", 3261.76, 579.28], ["TopMetal2", 853.44, 32.48], ["TopMetal2", 853.44, 2163.7], ["TopMetal1", 32.0, 1098.09], ["TopMetal1", 3261.76, 1098.09], ["TopMetal2", 1646.88, 32.48], ["TopMetal2", 1646.88, 2163.7], ["TopMetal1", 32.0, 1616.89], ["TopMetal1", 3261.76, 1616.89], ["TopMetal2", 2440.32, 32.48], ["TopMetal2", 2440.32, 2163.7]]
sources.VSS = [["TopMetal1", 47.0, 579.28], ["TopMetal1", 3246.76, 579.28], ["TopMetal2", 853.44, 47.48], ["TopMetal2", 853.44, 2148.7], ["TopMetal1", 47.0, 1098.09], ["TopMetal1", 3246.76, 1098.09], ["TopMetal2", 1646.88, 47.48], ["TopMetal2", 1646.88, 2148.7], ["TopMetal1", 47.0, 1616.89], ["TopMetal1", 3246.76, 1616.89], ["TopMetal2", 2440.32, 47.48], ["TopMetal2", 2440.32, 2148.7]]

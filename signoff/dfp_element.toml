# ---------------------------------------------------------------------------
# dfp_element.toml
# dfp_element sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/dfp_element.limits.toml"
design = "designs/dfp_element.json"

[files]
synth = "build/orfs/dfp_element/results/ihp-sg13g2/dfp_element/base/1_2_yosys.v"
odb = "build/orfs/dfp_element/results/ihp-sg13g2/dfp_element/base/6_final.odb"
gds = "build/orfs/dfp_element/results/ihp-sg13g2/dfp_element/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfp_element.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfp_element.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[timing]
max_fanout = 8

# The top keeps 60% of the period on each side of the element boundary
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the two chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the element has no reset synchronizer to bypass, and the port keeps the element boundary of the interface specification"

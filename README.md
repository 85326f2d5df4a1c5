# Trancoso-DFP

Trancoso-DFP is the chirp direction-finding processor of a USBL positioning head,
in IHP SG13G2 at 118 MHz. It takes complex baseband samples from four hydrophone
elements, compresses each element's 512-sample window against the transmitted
chirp, reports each element's correlation peak, and estimates the delay on each of
the six element baselines from the phase slope of their cross-spectra. The block
has two levels: four copies of the hardened partition `dfp_element` placed 2x2
around the `dfp_top` spine, with 19 SRAM macros in all. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![dfp_top routed: the spine with its seven SRAM rows between the four element areas](doc/images/dfp_top_routed.png)

*dfp_top routed (runs table run 52, commit 723462e, after its ECO and pin
stage). The four element areas left and right show the element's abstract
and the top's TopMetal2 straps; the west strip of sample port registers
stands at the west edge, and the channels run between the elements at
mid-height.*

## Targets and results

The figures below come from the runs in [runs/README.rst](runs/README.rst), each
named with its run and the commit whose files made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV) | 118 MHz, slack >= 0 | element +0.946 ns, top +0.731 ns at sign-off; flat +0.444 ns | 52, 723462e |
| Hold at fast | slack >= 0 | element +0.037 ns, top +0.101 ns at sign-off; flat +0.059 ns | 52, 723462e |
| Frame time | <= 16,000 cycles | 12,564 cycles (workload run) | 43, c84e8ff |
| Stage guards, element | place +0.4, tree +0.2, routed 0 ns | +0.623, +0.551, +0.777 ns | 52, 723462e |
| Stage guards, top | place +0.4, tree +0.2, routed 0 ns | +0.500, +0.431, +0.444 ns | 52, 723462e |
| Global route overflow, top | 0 | 0; along the west channel 84 nets against 133 to 151, none detoured | 28, 663b82a; 30, 7d14743 |
| RC correlation, per layer | within 5% | element: R within 0.4%, C within 1.6% on Metal2, Metal3 and Metal5, **Metal4 C +8.4% (missed)**; top: R within 0.5%, C within 3.4% on Metal2 to TopMetal1 | 52, 723462e |
| Element utilization at placement | 52% | 52.06% (20,609 cells and 3 SRAMs), at RTL freeze | 17, 3a0e6b4 |
| Outline | 3:2 | 3,293.76 x 2,196.18 um, 1.4998:1 | 19, 59d38b7 |
| Channels between elements | <= 40 um | 39.90 um | 19, 59d38b7 |
| Static IR drop per level | 1.5% per rail | element 0.117%, top 0.198% worst rail (sign-off's ir check) | 52, 723462e |
| Idle power against full load | <= 15% | element 6.1%, top 10.7%, from RTL activity | 52, 723462e |
| Clock trees, slow, routed | element mean <= 1.5 ns, skew <= 0.20 ns; top clk mean <= 2.5 ns, skew <= 0.40 ns, element registers within 0.20 ns of its mean | element 1.343 and 0.137 ns; top clk 2.466 ns, **skew 0.628 ns (missed)**, element registers -0.030 to -0.015 ns; hclk 1.758 and 0.131 ns | 52, 723462e |
| Clock power, typical, busy and idle | 30% below release 1.1 | element 8.06 and 1.20 mW (-42%, -48%); top with elements 44.80 and 9.65 mW (-38%, -41%), from the idle-power check's clock group | 52, 723462e |
| Sign-off, dfp_element | SIGNOFF PASS | SIGNOFF PASS, 29 checks (power 5.66 mW) | 52, 723462e |
| Sign-off, dfp_top | SIGNOFF PASS | SIGNOFF PASS, 30 checks (power 37.38 mW; run 43 46.95 mW) | 52, 723462e |
| Bench, coverage, mutants | bars of the sign-off | pass at both levels in run 52's sign-off and in CI | 52, 723462e |
| Cells, element | 15,000 planned | 19,926 synthesized, 20,609 placed, 21,836 final | 17, 3a0e6b4 |
| Cells, top's own logic | 17,000 planned | 52,404 placed after the RTL cuts; 56,363 after the tree and hold repair; 60,886 after the ECO, 3,025 of them tie cells beside their loads | 7, c48c4b7; 19, 59d38b7; 25, 6952d2b |

## Status

**Both levels are signed off.** Run 43, `make signoff` of commit c84e8ff
from a clean checkout with an empty build folder at 8 threads, run whole
without a step by hand, gave SIGNOFF PASS at dfp_element (29 checks) and at
dfp_top (30 checks). The project's own checks passed in the same run: every
stage guard at both levels, flat timing in both modes at slow and fast,
idle power, the RC correlation on every routing layer, the clock report,
scan shift through all 11 chains, the four-state simulation and all 112
hand-off read-back items. signoff/pending is empty, and runs/signoff.csv
holds run 43's figures (record of hclk's root and port wires).

**Release 1.2 is in progress.** Both clock trees are rebuilt to the clock plan
of the specification (section 7.1): root stages with the gates beside them,
SRAM clock pins on their branch heads, the builder's balance buffers replaced
by balance chains at each branch's entry, an hclk root stage, element views
that record their mean register latency for the top's balance, and no
double-spaced rule on clock nets over an SRAM. Its release run, run 52
(`make signoff` of commit 723462e from a clean checkout and an empty build
folder, 12 threads), gave SIGNOFF PASS at dfp_element: setup +0.946 ns, hold
+0.037 ns, mean clock latency 1.344 ns and skew 0.137 ns at sign-off (run 43:
2.076 and 0.202 ns), clock power 2.07 mW against 3.77 mW and power 5.66 mW
against 7.38 mW. It gave SIGNOFF PASS at dfp_top (30 checks): setup +0.731 ns,
hold +0.101 ns, power 37.38 mW against 46.95 mW, with no antenna note left
on the element's inputs. Scan shift, the four-state simulation, flat timing,
idle power, the stage guards and the clock report passed. One own check
failed: the element's Metal4 capacitance reads +8.4% against 5% (pending
list), because the planned tree changed the element's net mix, as feared.
The top's routed clk skew is 0.628 ns against the plan's 0.40 ns (tree stage
0.266 ns). The hand-off of run 52 was still running when this was written.
Release 1.2 is therefore not tagged; release 1.1 stays the signed-off
release. The
element's abstract now carries the antenna areas of its pins, and the flow
library is at 3.0.0.

Run 42 had failed the top's parasitics, routing and lvs checks on two AHB
input nets left open at their port pins. Commit c84e8ff takes the clock
tree's non-default rule off hclk's port net, whose double spacing the
router broke in every route of the top's ECO stages, checks after each of
those routes that every port net reaches its pin, and derives the element's
Metal4 capacitance factor from three runs. Run 44 tried the ECO fix on run
42's routed top first.

Closed:
- The specification, the interface, the review table and the integration notes.
- The bit-exact reference model and its generated cases; the RTL of every unit at
  full size; the top-level testbench written from the specification, with twelve
  runs that pass, coverage and mutants above the bars at both levels.
- **RTL freeze** at commit 3a0e6b4 (RTL of commit 42bd4b1): the top's placement
  held its 0.4 ns guard then (+0.771 ns, run 18). The element core at 52.06% and
  the 3:2 outline derived from it are in the specification, section 10. From
  freeze on, CI runs coverage too.
- Sign-off of both levels and every own check in one whole `make signoff`
  (run 43). The top ends with an ECO on the routed database, a clean stage
  for the router violations it leaves and a pin stage that buffers every
  SRAM pin still over 80% of its slew limit (`make top-eco`, the last step
  of `make top-final`).
- The west strip (specification, section 10.1, review findings C2 to C7):
  no sample port net leaves its planned route at global route (runs 29 and
  30), against 26 to 37 in runs 27 and 28.
- The hand-off: `make handoff` writes every view, and `make handoff-check`
  passes its self-test and all 112 read-back items on run 43.
- The clock plan's earlier failures are found at their cause (record of the
  clock trees to the plan). The trial beside run 40 read element views
  written from the placed element (35.5 ns of insertion delay), which the
  top's tree stage now refuses. Run 32's 61 detoured nets came from the
  tree's double-spaced rule on clock nets across the SRAM rows, which the
  top's tree stage now takes off (run 51: 18 extra iterations, no detour).
- The clock-tree plan's review (review table, section 4): seven faults, each
  with its fix or reason.
- The element's abstract and both hand-off abstracts carry the antenna gate
  and diffusion areas of their pins, and the hand-off check fails without
  them (record of the antenna areas).
- The layout picture script stops with status 1 on a DEF that gives no
  shape (KLayout ends a script's sys.exit with a message at status 0), and
  CI runs it on such a DEF.

Open:
- Why the router's second route in one session dropped the port ends of
  haddr[10] and haddr[12] in run 42 was not traced; the ECO stages now
  check every port wire and stop if a second route leaves one off its pin.
- The element's Metal4 capacitance reads +8.4% against 5% on run 52 with the
  factor from runs 39, 40 and 42 (run 43: +4.2%). The planned tree changed
  the element's net mix, so the factor must be derived again and both levels
  rebuilt (pending list).
- The top's routed clk skew is 0.628 ns on run 52 against the plan's
  0.40 ns, from 0.266 ns at the tree stage; where the routed tree spreads was
  not traced. The power breakdown by class (make power-breakdown) was not
  run on run 52.
- Trial run 48 left 9 nets of the spine's east edge routed about 1 mm round
  their pins at global route, not traced; run 51's global route had none.

## Release 1.1

Release 1.1 (git tag v1.1, flow library 2.0.0) hands over run 43 of commit
c84e8ff. The tagged commit adds only documents, run records, the layout
picture, runs/signoff.csv and the flow library's version number to c84e8ff;
the flow, RTL, constraints and scripts are those of c84e8ff, on which CI
passed.

- Signed off: dfp_element (SIGNOFF PASS, 29 checks) and dfp_top (SIGNOFF
  PASS, 30 checks), both from run 43's `make signoff`, with scan shift, the
  four-state simulation, flat timing, idle power, RC correlation and every
  stage guard passing in the same run.
- On signoff/pending: nothing.
- Not run: `make signoff` from a checkout of the tagged commit itself. The
  hand-off views of run 43 were written before the version number was
  raised, so their manifest names flow library 1.0.0; the library's files
  are those of 2.0.0. The major number changed because commit c84e8ff gives
  different databases from the same inputs (hclk's rule, the element's
  Metal4 factor).

Release 1.0 (git tag v1.0, flow library 1.0.0) handed over run 39 of
commit f63e29a, with the element's RC correlation on Metal2 and Metal4 and
24 hand-off read-back items open on signoff/pending.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with pytest and
docutils. It uses the IHP SG13G2 kit from `PDK_ROOT` and copies none of its
files.

The flow library in flow/lib is at version 4.0.1 ([doc/flow.rst](doc/flow.rst)).

## Build and test

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the model's tests and regenerated cases, the document check, lock,
design, bench, coverage and mutants of both levels, the element through global placement
with its placed-database and floorplan checks and early sign-off, the top's
synthesis with its early sign-off, and the four-state and scan self-tests.

| Target | What it does |
|---|---|
| `make element-final`, then `make element-views` | dfp_element to GDS, then its LEF and Liberty views for the top |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | dfp_top through each stage with the element's views; top-route includes the repair on the global route's wires, and top-final ends with the ECO |
| `make top-route-repair` | reroutes nets that detailed routing left with violations (the flow runs it after detailed routing) |
| `make top-eco` | the repair on the routed top (ECO), the last stage of top-final |
| `make top-picture`, `make element-picture` | layout pictures of the placed and routed levels |
| `make top-tree-picture`, `make element-tree-picture` | a picture of the level's clock tree, each net drawn from its driver to its loads and coloured by branch |
| `make scan-check`, `make xstate-check` | scan shift simulation of every chain, and the four-state simulation |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make signoff` | both levels to GDS, both sign-off runs and the own checks, with a summary of what passed |
| `make floorplan-check` | floorplan and scan targets of both levels |
| `make own-checks` | flat timing, idle power, power breakdown with the clock power targets, RC correlation, stage guards, clock report with the clock tree targets |
| `signoff run signoff/dfp_element.toml --out build/signoff/dfp_element` | the element's whole sign-off (likewise signoff/dfp_top.toml) |

`build/` holds every result and is not committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the top-level testbench, and the four-state and scan benches |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases, and the bad inputs of the project's own checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | the Tcl flow library and each level's flow |
| `scripts/` | technology set-up, CI and the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the runs table, run records and the recorded sign-off figures |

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

*dfp_top routed (runs table run 40, commit 35f4011, after its ECO and pin
stage). The four element areas left and right show the element's abstract
and the top's TopMetal2 straps; the west strip of sample port registers
stands at the west edge, and the channels run between the elements at
mid-height.*

## Targets and results

The figures below come from the runs in [runs/README.rst](runs/README.rst), each
named with its run and the commit whose files made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV) | 118 MHz, slack >= 0 | element +0.560 ns, top +0.075 ns at sign-off; flat -0.198 ns (missed). Run 42: element +0.707 ns, top +0.705 ns, flat +0.469 ns | 40, 35f4011; 42, b52b0f0 |
| Hold at fast | slack >= 0 | element +0.067 ns, top +0.104 ns at sign-off; flat +0.039 ns. Run 42: +0.062, +0.094 and +0.034 ns | 40, 35f4011; 42, b52b0f0 |
| Frame time | <= 16,000 cycles | 12,564 cycles (workload run) | 40, 35f4011 |
| Stage guards, element | place +0.4, tree +0.2, routed 0 ns | +0.390 (missed), +0.212, +0.402 ns. Run 42: +0.689, +0.511, +0.549 ns | 40, 35f4011; 42, b52b0f0 |
| Stage guards, top | place +0.4, tree +0.2, routed 0 ns | +0.615, +0.500, -0.107 ns (missed). Run 42: +0.531, +0.423, +0.510 ns | 40, 35f4011; 42, b52b0f0 |
| Global route overflow, top | 0 | 0; along the west channel 84 nets against 133 to 151, none detoured | 28, 663b82a; 30, 7d14743 |
| RC correlation, per layer | within 5% | top: R within 0.5%, C within 2.9% on Metal2 to TopMetal1; element: R within 0.5%, C within 3.8% on Metal2 to Metal5; run 42 element: C -5.3% on Metal4 (missed) | 40, 35f4011; 42, b52b0f0 |
| Element utilization at placement | 52% | 52.06% (20,609 cells and 3 SRAMs), at RTL freeze | 17, 3a0e6b4 |
| Outline | 3:2 | 3,293.76 x 2,196.18 um, 1.4998:1 | 19, 59d38b7 |
| Channels between elements | <= 40 um | 39.90 um | 19, 59d38b7 |
| Static IR drop per level | 1.5% | pass at both levels in sign-off (ir) | 40, 35f4011 |
| Idle power against full load | <= 15% | element 7.7%; top 12.5%, from RTL activity. Run 42: 7.7% and 12.3% | 40, 35f4011; 42, b52b0f0 |
| Sign-off, dfp_element | SIGNOFF PASS | SIGNOFF PASS, 29 checks (run 42 too: setup +0.707 ns, hold +0.062 ns) | 40, 35f4011; 42, b52b0f0 |
| Sign-off, dfp_top | SIGNOFF PASS | SIGNOFF PASS, 30 checks. Run 42: 27 pass, parasitics, routing and lvs fail on two open port nets | 40, 35f4011; 42, b52b0f0 |
| Bench, coverage, mutants | bars of the sign-off | pass at both levels in run 40's sign-off and in CI | 40, 35f4011 |
| Cells, element | 15,000 planned | 19,926 synthesized, 20,609 placed, 21,836 final | 17, 3a0e6b4 |
| Cells, top's own logic | 17,000 planned | 52,404 placed after the RTL cuts; 56,363 after the tree and hold repair; 60,886 after the ECO, 3,025 of them tie cells beside their loads | 7, c48c4b7; 19, 59d38b7; 25, 6952d2b |

## Status

**The newest full run is not signed off.** Run 40 (commit 35f4011) gave
SIGNOFF PASS at both levels but missed three own checks: flat setup
(-0.198 ns) and the top's routed guard (-0.107 ns) at
u_result.res_data[14], and the element's placement guard (+0.390 ns).
Commit b52b0f0 fixes their causes (record of the constraint order in the
top ECO). The ECO now reads its constraints after the extracted parasitics,
as sign-off does, so its hold repair no longer puts a 0.765 ns delay cell
on res_ready. The element's placement repair is measured after
legalization, in rounds. Run 41, that ECO on run 40's routed top, gave
sign-off setup +0.753 ns and hold +0.100 ns (parasitics, slack, electrical
and clocks checks only) and flat setup +0.402 ns.

Run 42, `make signoff` of b52b0f0 from an empty build folder, signed off
the element (SIGNOFF PASS, setup +0.707 ns, placement guard +0.689 ns) and
met both of the top's early stage guards (+0.531 ns placed, +0.423 ns after
the tree). Its RC correlation missed the element's Metal4 capacitance
(-5.3%). The top's ECO clean and pin stages stopped on a broken hclk wire
(DRT-0206). Commits 5b1d1ca, d0c8572, 187e69d and 7f80de2 route the port
nets again in that case, and the rest of the run went on with them on the
same database, so it is a cut run. The top then passed 27 of sign-off's
checks, drc among them, with setup +0.705 ns and hold +0.094 ns, and
failed parasitics, routing and lvs on two port nets left open beside
hclk's pin (haddr[10] and haddr[12]).
So the top of run 42 is not signed off; each miss stands on
signoff/pending (record of the constraint order in the top ECO). Its own
checks met every stage guard at both levels, flat setup (+0.469 ns) and
hold (+0.034 ns) apart from the two open nets, and idle power (7.7% and
12.3%); scan-check, xstate-check and all 112 hand-off read-back items
passed. runs/signoff.csv still holds run 40, the last run whose top
sign-off ran whole and passed.

Closed:
- The specification, the interface, the review table and the integration notes.
- The bit-exact reference model and its generated cases; the RTL of every unit at
  full size; the top-level testbench written from the specification, with twelve
  runs that pass, coverage and mutants above the bars at both levels.
- **RTL freeze** at commit 3a0e6b4 (RTL of commit 42bd4b1): the top's placement
  held its 0.4 ns guard then (+0.771 ns, run 18). The element core at 52.06% and
  the 3:2 outline derived from it are in the specification, section 10. From
  freeze on, CI runs coverage too.
- `dfp_element` and `dfp_top` route and pass sign-off in runs 39 and 40. The
  top ends with an ECO on the routed database, a clean stage for the router
  violations it leaves and a pin stage that buffers every SRAM pin still
  over 80% of its slew limit (`make top-eco`, the last step of `make
  top-final`).
- The west strip (specification, section 10.1, review findings C2 to C7):
  no sample port net leaves its planned route at global route (runs 29 and
  30), against 26 to 37 in runs 27 and 28.
- The hand-off: `make handoff` writes every view, and `make handoff-check`
  passes its self-test and all 112 read-back items on run 40 (record of the
  hand-off views).

Open:
- A whole `make signoff` of one commit that passes at both levels and in
  every own check. Run 42 is cut, and its top misses on the opens of
  haddr[10] and haddr[12].
- The element's Metal4 capacitance factor (run 42 -5.3%, run 40 -3.8%),
  to be derived from the nets of several runs.
- The cause of the broken hclk and hrdata[3] wires and of the two opens,
  and a clean stage that routes fewer nets again after DRT-0206 (it left 29
  violations in run 42, which the pin stage's route then cleared).
- The clock trees of the clock plan stay out of the mainline. Tried again on
  commit 35f4011 beside run 40, the tree left one reference register 38.8 ns
  late and global routing did not converge, so it was stopped.

## Release 1.0

Runs 40 to 42 are not released. Release 1.0 stays as tagged.

Release 1.0 (git tag v1.0, flow library 1.0.0) hands over run 39 of commit
f63e29a. Later commits change only documents, run records and
signoff/pending; the flow, RTL, constraints and scripts are those of
f63e29a, on which CI passed.

- Signed off: dfp_element (SIGNOFF PASS, 29 checks) and dfp_top (SIGNOFF
  PASS, 30 checks), both from that run's `make signoff`, with scan shift,
  the four-state simulation, flat timing, idle power and every stage guard
  passing in the same run.
- Open on signoff/pending: the element's RC correlation on Metal2 and
  Metal4, and 24 items of the hand-off read-back (typical and fast timing of
  the hand-off views against sign-off, timing-model arcs, the side of clk),
  whose causes were not traced.
- Not run: `make signoff` from a checkout of the tagged commit itself; the
  hand-off read-back's self-test fails and the read-back was run by hand
  after it; the run's make loop was stopped by mistake and its last steps
  run by the same targets (record of the closing runs, section 3.2).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with pytest and
docutils. It uses the IHP SG13G2 kit from `PDK_ROOT` and copies none of its
files.

The flow library in flow/lib is at version 1.0.0 ([doc/flow.rst](doc/flow.rst)).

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
| `make scan-check`, `make xstate-check` | scan shift simulation of every chain, and the four-state simulation |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make signoff` | both levels to GDS, both sign-off runs and the own checks, with a summary of what passed |
| `make floorplan-check` | floorplan and scan targets of both levels |
| `make own-checks` | flat timing, idle power, RC correlation, stage guards, clock report |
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

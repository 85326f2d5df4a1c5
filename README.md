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
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV) | 118 MHz, slack >= 0 | element +0.560 ns, top +0.075 ns at sign-off; flat -0.198 ns (missed) | 40, 35f4011 |
| Hold at fast | slack >= 0 | element +0.067 ns, top +0.104 ns at sign-off; flat +0.039 ns | 40, 35f4011 |
| Frame time | <= 16,000 cycles | 12,564 cycles (workload run) | 40, 35f4011 |
| Stage guards, element | place +0.4, tree +0.2, routed 0 ns | +0.390 (missed), +0.212, +0.402 ns | 40, 35f4011 |
| Stage guards, top | place +0.4, tree +0.2, routed 0 ns | +0.615, +0.500, -0.107 ns (missed) | 40, 35f4011 |
| Global route overflow, top | 0 | 0; along the west channel 84 nets against 133 to 151, none detoured | 28, 663b82a; 30, 7d14743 |
| RC correlation, per layer | within 5% | top: R within 0.5%, C within 2.9% on Metal2 to TopMetal1; element: R within 0.5%, C within 3.8% on Metal2 to Metal5 | 40, 35f4011 |
| Element utilization at placement | 52% | 52.06% (20,609 cells and 3 SRAMs), at RTL freeze | 17, 3a0e6b4 |
| Outline | 3:2 | 3,293.76 x 2,196.18 um, 1.4998:1 | 19, 59d38b7 |
| Channels between elements | <= 40 um | 39.90 um | 19, 59d38b7 |
| Static IR drop per level | 1.5% | pass at both levels in sign-off (ir) | 40, 35f4011 |
| Idle power against full load | <= 15% | element 7.7%; top 12.5%, from RTL activity | 40, 35f4011 |
| Sign-off, dfp_element | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 40, 35f4011 |
| Sign-off, dfp_top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | 40, 35f4011 |
| Bench, coverage, mutants | bars of the sign-off | pass at both levels in run 40's sign-off and in CI | 40, 35f4011 |
| Cells, element | 15,000 planned | 19,926 synthesized, 20,609 placed, 21,836 final | 17, 3a0e6b4 |
| Cells, top's own logic | 17,000 planned | 52,404 placed after the RTL cuts; 56,363 after the tree and hold repair; 60,886 after the ECO, 3,025 of them tie cells beside their loads | 7, c48c4b7; 19, 59d38b7; 25, 6952d2b |

## Status

**The newest run is not signed off as a whole.** `make signoff` of commit
35f4011 (run 40 of [runs/README.rst](runs/README.rst), record of the
hand-off views), from a clean checkout with an empty build folder at 8
threads, gives SIGNOFF PASS for dfp_element (29 checks) and for dfp_top (30
checks), and its hand-off views read back within a picosecond of sign-off.
Three of its own checks miss, each on signoff/pending: flat setup at the
slow corner (-0.198 ns at u_result.res_data[14]), the top's routed stage
guard (-0.107 ns on the same path) and the element's placement guard
(+0.390 ns against 0.4 ns). Run 39 (commit f63e29a), which release 1.0
hands over, passed every own check but the element's RC correlation, and
its hand-off views failed 24 read-back items.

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
- RC correlation within 5% on every judged layer at both levels (run 40),
  after the element's density factors were derived from run 39.
- The hand-off: `make handoff` writes every view, and `make handoff-check`
  passes its self-test and all 112 read-back items on run 40. The views and
  the standalone SDC's reference arrivals are made with sign-off's cell
  Liberty, and the timing models without port drivers and output loads
  (record of the hand-off views).

Open (signoff/pending gives each with its figure):
- Flat setup and the top's routed guard on run 40: the ECO's hold repair put
  a 0.765 ns delay cell on the res_ready input that sign-off does not need.
  The ECO reads its constraints before the parasitics, so its port budgets
  count from another reference register. The fix is not made yet.
- The element's placement guard on run 40 (+0.390 ns), cause not traced.
- The clock trees of the clock plan stay out of the mainline. Tried again on
  commit 35f4011 beside run 40, the tree left one reference register 38.8 ns
  late and global routing did not converge, so it was stopped.

## Release 1.0

Run 40 is not released, because three of its own checks miss. Release 1.0
stays as tagged.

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

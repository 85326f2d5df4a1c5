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

*dfp_top routed (runs table run 39, commit f63e29a, after its ECO and pin
stage). The four element areas left and right show the element's abstract
and the top's TopMetal2 straps; the west strip of sample port registers
stands at the west edge, and the channels run between the elements at
mid-height.*

## Targets and results

The figures below come from the runs in [runs/README.rst](runs/README.rst), each
named with its run and the commit whose files made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV) | 118 MHz, slack >= 0 | element +0.752 ns, top +0.991 ns at sign-off; flat +0.654 ns | 39, f63e29a |
| Hold at fast | slack >= 0 | element +0.072 ns, top +0.026 ns at sign-off; flat +0.038 ns | 39, f63e29a |
| Frame time | <= 16,000 cycles | 12,564 cycles (workload run) | 39, f63e29a |
| Stage guards, element | place +0.4, tree +0.2, routed 0 ns | +0.678, +0.324, +0.612 ns | 39, f63e29a |
| Stage guards, top | place +0.4, tree +0.2, routed 0 ns | +0.509, +0.515, +0.729 ns | 39, f63e29a |
| Global route overflow, top | 0 | 0; along the west channel 84 nets against 133 to 151, none detoured | 28, 663b82a; 30, 7d14743 |
| RC correlation, per layer | within 5% | top: R within 0.7%, C within 2.4% on Metal2 to Metal5 (TopMetal1, 9 nets, not judged); element: C +5.1% on Metal2 and +6.6% on Metal4 (missed), the rest within 5% | 39, f63e29a |
| Element utilization at placement | 52% | 52.06% (20,609 cells and 3 SRAMs), at RTL freeze | 17, 3a0e6b4 |
| Outline | 3:2 | 3,293.76 x 2,196.18 um, 1.4998:1 | 19, 59d38b7 |
| Channels between elements | <= 40 um | 39.90 um | 19, 59d38b7 |
| Static IR drop per level | 1.5% | pass at both levels in sign-off (ir) | 39, f63e29a |
| Idle power against full load | <= 15% | element 7.7%; top 12.4%, from RTL activity | 39, f63e29a |
| Sign-off, dfp_element | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 39, f63e29a |
| Sign-off, dfp_top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | 39, f63e29a |
| Bench, coverage, mutants | bars of the sign-off | pass at both levels in run 39's sign-off and in CI | 39, f63e29a |
| Cells, element | 15,000 planned | 19,926 synthesized, 20,609 placed, 21,836 final | 17, 3a0e6b4 |
| Cells, top's own logic | 17,000 planned | 52,404 placed after the RTL cuts; 56,363 after the tree and hold repair; 60,886 after the ECO, 3,025 of them tie cells beside their loads | 7, c48c4b7; 19, 59d38b7; 25, 6952d2b |

## Status

**Both levels are signed off** by `make signoff` of commit f63e29a (run 39
of [runs/README.rst](runs/README.rst), record of the closing runs):
SIGNOFF PASS for dfp_element (29 checks) and for dfp_top (30 checks). The
run's own scripts passed scan shift (11 chains, 15,474 flops), the
four-state simulation, flat timing in both modes at slow and fast, idle
power and both levels' stage guards. The element's RC correlation misses
on Metal2 and Metal4 and stands on signoff/pending. The run was built on
this machine at 8 threads from a clean checkout with an empty build
folder. Its `make signoff` loop was stopped by mistake during detailed
routing; the top's own make ran on to the end, and the remaining steps
were run by the same make targets (record of the closing runs, section
3.2). The element was built from commit b3b60ee, whose element inputs
equal f63e29a's, and came out byte for byte as in run 37.

Closed:
- The specification, the interface, the review table and the integration notes.
- The bit-exact reference model and its generated cases; the RTL of every unit at
  full size; the top-level testbench written from the specification, with twelve
  runs that pass, coverage and mutants above the bars at both levels.
- **RTL freeze** at commit 3a0e6b4 (RTL of commit 42bd4b1): the top's placement
  held its 0.4 ns guard then (+0.771 ns, run 18). The element core at 52.06% and
  the 3:2 outline derived from it are in the specification, section 10. From
  freeze on, CI runs coverage too.
- `dfp_element` and `dfp_top` are routed and signed off (run 39, commit
  f63e29a). The top ends with an ECO on the routed database, a clean stage
  for the router violations it leaves and a pin stage that buffers every
  SRAM pin still over 80% of its slew limit (`make top-eco`, the last step
  of `make top-final`).
- The flow takes the standard cells' Liberty from the kit (revision 0.1.4)
  and runs the top on its own layer RC, which closed the top's stage guards
  (record of the closing runs).
- The west strip (specification, section 10.1, review findings C2 to C7):
  no sample port net leaves its planned route at global route (runs 29 and
  30), against 26 to 37 in runs 27 and 28.
- `make handoff` writes every view per corner from make variables, with a
  manifest, and `make handoff-check` reads them back (110 items on run 28's
  views, two open on signoff/pending).

Open (signoff/pending gives each with its figure):
- The element's RC correlation on Metal2 (C +5.1%) and Metal4 (C +6.6%),
  against 5%: its density factors come from the element's first runs, and
  the element synthesized with the kit's cell Liberty routes differently.
- The hand-off read-back of run 39 (`make handoff-check`): its self-test
  fails (the bad-view case fails more items than it lists), and the
  read-back, run by hand, passed 86 items and failed 24: typical and fast
  timing 19 to 28 ps off sign-off, timing-model arcs up to 5.4% against 3%,
  and the side of clk. Causes not traced; each item is on signoff/pending.
- The clock trees of the clock plan (record of the clock trees) stay out
  of the mainline; on commit bdcd53d (run 36) global routing did not
  converge within 77 extra iterations, cause not traced.
- Release 1.0 (tag, release notes) is not made yet.

## Release 1.0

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

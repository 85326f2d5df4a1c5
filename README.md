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
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV) | 118 MHz, slack >= 0 | element +0.752 ns, signed off; top +0.370 ns at sign-off | 39, f63e29a; 30, 7d14743 |
| Hold at fast | slack >= 0 | element +0.072 ns, signed off; top +0.026 ns at sign-off; flat timing -0.005 ns at one SRAM pin | 39, f63e29a; 30, 7d14743 |
| Frame time | <= 16,000 cycles | 12,564 cycles (workload run) | 17, 3a0e6b4 |
| Stage guards, element | place +0.4, tree +0.2, routed 0 ns | +0.947, +0.803, +0.695 ns | 17, 3a0e6b4 |
| Stage guards, top | place +0.4, tree +0.2, routed 0 ns | +0.509 and +0.515 ns with the kit's cell Liberty and the top's layer RC in the flow; routed +0.163 ns on run 30 | 39, f63e29a; 30, 7d14743 |
| Global route overflow, top | 0 | 0; along the west channel 84 nets against 133 to 151, none detoured | 28, 663b82a; 30, 7d14743 |
| RC correlation, per layer | within 5% | element: R within 0.5%, C within 3.3%; top, with factors from run 28: within 1% on Metal2 to Metal5 (TopMetal1 not judged, under 20 nets) | 17, 3a0e6b4; 30, 7d14743 |
| Element utilization at placement | 52% | 52.06% (20,609 cells and 3 SRAMs), at RTL freeze | 17, 3a0e6b4 |
| Outline | 3:2 | 3,293.76 x 2,196.18 um, 1.4998:1 | 19, 59d38b7 |
| Channels between elements | <= 40 um | 39.90 um | 19, 59d38b7 |
| Static IR drop per level | 1.5% | element 0.09%; top 0.19%, fed at 12 ring points a rail | 17, 3a0e6b4; 30, 7d14743 |
| Idle power against full load | <= 15% | element 7.6%; top 12.2% with the SRAM clocks gated, from RTL activity | 17, 3a0e6b4; 30, 7d14743 |
| Sign-off, dfp_element | SIGNOFF PASS | SIGNOFF PASS, 29 checks, element built with the kit's cell Liberty | 39, f63e29a |
| Sign-off, dfp_top | SIGNOFF PASS | not signed off: run 30's whole sign-off passed 29 checks with electrical open on 10 SRAM input pin slews; the pin stage cleared them and sign-off's electrical check alone passed on run 33; run 39's whole sign-off is running | 30, 7d14743; 33, bdcd53d |
| Bench, coverage, mutants | bars of the sign-off | pass at both levels in run 17 and run 19's sign-off, and in CI | 17, 19 |
| Cells, element | 15,000 planned | 19,926 synthesized, 20,609 placed, 21,836 final | 17, 3a0e6b4 |
| Cells, top's own logic | 17,000 planned | 52,404 placed after the RTL cuts; 56,363 after the tree and hold repair; 60,886 after the ECO, 3,025 of them tie cells beside their loads | 7, c48c4b7; 19, 59d38b7; 25, 6952d2b |

## Status

The closing runs of this machine (runs 33 to 39, record of the closing runs)
brought the kit's own cell Liberty and the top's own layer RC into the flow,
which closed the top's stage guards at placement and tree, and a pin stage
after the ECO, which cleared the SRAM pin slews that left run 30's
electrical check open. Until run 39's sign-off ends, the top's sign-off
figures come from run 30: commit 7d14743, with the ECO of commit
c9b73d2 and the clean stage of commit 84add11, built on this machine in a
build folder of its own with run 17's element. Its floorplan is the west
strip of the specification, section 10.1: the sample port's registers stand
in a strip of rows beside the west edge, and the west channel has no rows
and carries 84 nets, none of them detoured. Run 30 also carries the top's
SRAM clock gates, the renewed layer RC of the top and element views timed on
each corner's parasitics. The runs are named in
[runs/README.rst](runs/README.rst), and the records there give each run's
cause and fix.

Closed:
- The specification, the interface, the review table and the integration notes.
- The bit-exact reference model and its generated cases; the RTL of every unit at
  full size; the top-level testbench written from the specification, with twelve
  runs that pass, coverage and mutants above the bars at both levels.
- **RTL freeze** at commit 3a0e6b4 (RTL of commit 42bd4b1): the top's placement
  held its 0.4 ns guard then (+0.771 ns, run 18). The element core at 52.06% and
  the 3:2 outline derived from it are in the specification, section 10. From
  freeze on, CI runs coverage too.
- `dfp_element` is routed and signed off (SIGNOFF PASS, runs 17 and 23, and
  again in run 30's build folder, 30 checks), with its stage guards, RC
  correlation and idle power met. Rebuilt with the kit's cell Liberty in run
  39, it signed off again (29 checks); its own checks there had not run when
  this was written.
- `make signoff` rebuilt both levels from a clean checkout of commit 5c60ad3
  (run 23, 2 h 50 min at 8 threads): the element's and the top's databases
  came out byte for byte those of runs 17 and 22.
- The top is routed to GDS with no global-route overflow and ends with an ECO
  on the routed database and a clean stage for the router violations it
  leaves (`make top-eco`, the last step of `make top-final`). Run 30's
  sign-off meets setup (+0.370 ns) and hold (+0.026 ns) in every mode and
  corner, and passes drc, lvs, antenna, routing, ir (0.19%), clocks,
  equivalence, gate-level simulation and the rest. Its own checks meet flat
  setup, idle power (12.2%), the RC correlation and the routed stage guard.
  Scan shift passed through all 11 of the top's chains (15,474 flops) on run
  30's final netlist.
- The west strip (specification, section 10.1, review findings C2 to C7):
  no sample port net leaves its planned route at global route (runs 29 and
  30), against 26 to 37 in runs 27 and 28.
- `make handoff` writes every view per corner from make variables, with a
  manifest, and `make handoff-check` reads them back (110 items on run 28's
  views, two open on signoff/pending).

Open (signoff/pending gives each with its figure):
- **The block is not signed off.** The last whole sign-off of the top is
  run 30's: 29 checks passed, electrical open on 10 SRAM input pin slews
  that the ECO's own extraction did not see. The cause was the clean stage,
  which routes nets again after the ECO's last timing; the pin stage
  (`make top-eco-pins`) now times the cleaned database and buffers every
  pin over 80% of its limit. On run 33 it buffered 22 pins, 10 of them over
  the limit itself (worst 1.35 ns against 0.595 ns), and sign-off's
  electrical check alone passed on the result. Run 39 (commit f63e29a), a
  `make signoff` with the kit's cell Liberty and the top's layer RC in the
  flow, met both stage guards (+0.509 and +0.515 ns); its top was in the
  ECO when this was written, and its sign-off, scan, four-state, own checks
  and hand-off had not run.
- The clock trees of the clock plan (record of the clock trees) stay out
  of the mainline. On commit bdcd53d alone (run 36) they made global
  routing run 77 extra iterations of overflow removal without converging,
  against 42 for run 33; the cause is not traced.
- Flat hold on run 39 is not measured yet. Run 30's miss (-0.005 ns) came
  from the cell Liberty revision, which the flow now takes from the kit.
- The element views' read-back rows stay open until run 39's `make
  handoff-check`.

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

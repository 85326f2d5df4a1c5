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

*dfp_top routed (runs table run 22, commit 19c5aee). The four element areas
left and right show the element's abstract and the top's TopMetal2 straps;
the west and east channels run between them at mid-height.*

## Targets and results

The figures below come from the runs in [runs/README.rst](runs/README.rst), each
named with its run and the commit whose files made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV) | 118 MHz, slack >= 0 | element +0.841 ns, signed off; top -0.265 ns at sign-off (sample port input paths, 10 endpoints) | 17, 3a0e6b4; 22, 19c5aee |
| Hold at fast | slack >= 0 | element +0.036 ns; top -0.032 ns (4 scan inputs) | 17, 3a0e6b4; 22, 19c5aee |
| Frame time | <= 16,000 cycles | 12,564 cycles (workload run) | 17, 3a0e6b4 |
| Stage guards, element | place +0.4, tree +0.2, routed 0 ns | +0.947, +0.803, +0.695 ns | 17, 3a0e6b4 |
| Stage guards, top | place +0.4, tree +0.2, routed 0 ns | with the top's layer RC +0.425 ns met, +0.138 and -0.347 ns missed (element RC: +0.771, +0.429) | 22, 19c5aee; 18, 3a0e6b4 |
| Global route overflow, top | 0 | 0 | 22, 19c5aee |
| RC correlation, per layer | within 5% | element: R within 0.5%, C within 3.3%; top, with its own factors: R within 0.2%, C within 4.8% (factors from run 19, checked on run 22, same placement) | 17, 3a0e6b4; 22, 19c5aee |
| Element utilization at placement | 52% | 52.06% (20,609 cells and 3 SRAMs), at RTL freeze | 17, 3a0e6b4 |
| Outline | 3:2 | 3,293.76 x 2,196.18 um, 1.4998:1 | 19, 59d38b7 |
| Channels between elements | <= 40 um | 39.90 um | 19, 59d38b7 |
| Static IR drop per level | 1.5% | element 0.09%; top 0.90%, fed at 12 ring points a rail | 17, 3a0e6b4; 19 with commit aed791a's configuration |
| Idle power against full load | <= 15% | element 7.6%; top 15.4% (missed), estimates from RTL activity | 17, 3a0e6b4; 19, 59d38b7 |
| Sign-off, dfp_element | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 17, 3a0e6b4 |
| Sign-off, dfp_top | SIGNOFF PASS | not signed off: slack (-0.265 ns setup, -0.032 ns hold) and electrical (133 slew, 62 capacitance misses) open on signoff/pending; clocks, lvs, routing, antenna, ir and the rest pass; drc passes (1,828 s) | 22, 19c5aee |
| Bench, coverage, mutants | bars of the sign-off | pass at both levels in run 17 and run 19's sign-off, and in CI | 17, 19 |
| Cells, element | 15,000 planned | 19,926 synthesized, 20,609 placed, 21,836 final | 17, 3a0e6b4 |
| Cells, top's own logic | 17,000 planned | 52,404 placed after the RTL cuts; 56,363 after the tree and hold repair | 7, c48c4b7; 19, 59d38b7 |

## Status

The figures come from commit 19c5aee's checkout and run 22, with the runs
named in [runs/README.rst](runs/README.rst); the records there give each
run's cause and fix.

Closed:
- The specification, the interface, the review table and the integration notes.
- The bit-exact reference model and its generated cases; the RTL of every unit at
  full size; the top-level testbench written from the specification, with twelve
  runs that pass, coverage and mutants above the bars at both levels.
- **RTL freeze** at commit 3a0e6b4 (RTL of commit 42bd4b1): the top's placement
  holds its 0.4 ns guard (+0.771 ns, run 18). The element core at 52.06% and the
  3:2 outline derived from it are in the specification, section 10. From freeze
  on, CI runs coverage too.
- `dfp_element` is routed and signed off (SIGNOFF PASS, run 17), with its stage
  guards, RC correlation and idle power met.
- The top is routed to GDS (run 22) with a repair on the global route's wires
  between global and detailed routing: no overflow, no detailed-route or
  antenna violation. Its sign-off passes clocks, lvs, routing, antenna, IR drop,
  equivalence, gate-level simulation and the rest. The top's per-layer RC now
  correlates within 5% with extraction.

Open (signoff/pending gives each with its figure):
- **The block is not signed off.** The top's sign-off of run 22 leaves slack
  and electrical open: setup -0.265 ns on 10 sample port input paths, hold
  -0.032 ns on 4 scan inputs, 133 slew and 62 capacitance misses at the slow
  corner. Global route takes 286 nets round an element through the die
  margin (the west channel is full), and the repair leaves them alone because
  buffers along them find no row.
- The routed-database ECO stage (`make top-eco`) now converges on run 19's
  database (trial 5 read +0.305 ns setup and -0.001 ns hold at sign-off) but
  was not run on run 22 and is not part of `make signoff`.
- The top misses its tree and routed stage guards with its own layer RC,
  flat timing (setup -0.409 ns, hold -0.070 ns at fast), and idle power
  (15.4% against 15%, run 19, not analysed).
- `make signoff` as a whole has not been run from a clean checkout. Scan shift,
  the four-state check, the clock report, idle power and `make handoff` were
  last run on run 19.
- The stricter antenna deck on the element's GDS did not finish.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with pytest and
docutils. It uses the IHP SG13G2 kit from `PDK_ROOT` and copies none of its
files.

## Build and test

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the model's tests and regenerated cases, the document check, lock,
design, bench, coverage and mutants of both levels, the element through global placement
with its placed-database and floorplan checks and early sign-off, the top's
synthesis with its early sign-off, and the four-state and scan self-tests.

| Target | What it does |
|---|---|
| `make element-final`, then `make element-views` | dfp_element to GDS, then its LEF and Liberty views for the top |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | dfp_top through each stage with the element's views; top-route includes the repair on the global route's wires |
| `make top-route-repair` | reroutes nets that detailed routing left with violations (the flow runs it after detailed routing) |
| `make top-eco` | repair on the routed top (ECO), judged on run 19 only (see Status) |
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

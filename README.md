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

![dfp_top placed: the spine with its seven SRAM rows between the four element areas](doc/images/dfp_top_placed.png)

*dfp_top after global placement (runs table run 5). The four element areas left
and right carry only the top's TopMetal2 straps in this picture.*

## Targets and results

The figures below come from the runs in [runs/README.rst](runs/README.rst), each
named with its run and the commit whose files made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C, 5% OCV) | 118 MHz, slack >= 0 | element +0.841 ns, signed off; top +0.115 ns at placement, +0.38 ns after the clock tree (flow report), not routed | 6, 42de7a2; 14, before 42bd4b1; 16, 42bd4b1 |
| Hold at fast | slack >= 0 | element +0.036 ns; top not routed | 6, 42de7a2 |
| Frame time | <= 16,000 cycles | 12,564 cycles (workload run) | 6, 42de7a2 |
| Stage guards, element | place +0.4, tree +0.2, routed 0 ns | +0.947, +0.803, +0.695 ns | 6, 42de7a2 |
| Stage guard, top placement | +0.4 ns | +0.115 ns, missed (signoff/pending) | 14, before 42bd4b1 |
| RC correlation, per layer | within 5% | element: R within 0.5%, C within 3.3% on Metal2 to Metal5; top not measured | 6, 42de7a2 |
| Element utilization at placement | 52% | 52.1% (20,609 cells and 3 SRAMs) | 6, 42de7a2 |
| Outline | 3:2 | 3,293.76 x 2,196.18 um, 1.4998:1 | 5, 1f8737d |
| Channels between elements | <= 40 um | 39.90 um | 5, 1f8737d |
| Static IR drop per level | 1.5% | element 0.09%; top not measured | 6, 42de7a2 |
| Idle power against full load | <= 15% | element 7.4%, an estimate from RTL activity; top not measured | 3, 8386e97 |
| Sign-off, dfp_element | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 6, 42de7a2 |
| Sign-off, dfp_top | SIGNOFF PASS | not run (lock, design, bench and mutants pass in CI) | |
| Bench, coverage, mutants | bars of the sign-off | top: lines 99.1%, branches 98.3%, mutants 29/30 and control 14/20; element: 100%, 100%, 29/30, 19/20 | e0d18d9 |
| Cells, element | 15,000 planned | 19,926 synthesized, 20,609 placed, 21,836 final | 6, 42de7a2 |
| Cells, top's own logic | 17,000 planned | 45,809 synthesized, 50,794 placed; 52,404 placed after the RTL cuts | 5, 1f8737d; 7, c48c4b7 |

## Status

Closed:
- The specification, the interface, the review table and the integration notes.
- The bit-exact reference model and its generated cases; the RTL of every unit at
  full size; the top-level testbench written from the specification, with twelve
  runs that pass and mutants above both bars at both levels.
- `dfp_element` is routed and signed off (SIGNOFF PASS), with its stage guards and
  RC correlation met.
- Both levels are placed on the floorplan designed from the data flow, within 5%
  of the period (-0.42 ns). `LANES` is set to 1 (the specification, section 2).

Open:
- The top misses its 0.4 ns placement guard. Five rounds of RTL cuts (commit
  42bd4b1) took its worst setup slack at placement from -0.066 to +0.115 ns
  (runs 7 and 14). The last class, the sample port's load enable, was cut in
  42bd4b1 and has not been timed. RTL freeze is not declared.
- The top's global route overflows 49 times (run 16, commit 42bd4b1), so the
  top is not routed and the block is **not signed off**. The top's clock tree
  (trunk down the spine, balanced to the elements' insertion delay) and the
  antenna diodes at the elements' outputs have run; detailed routing, the GDS,
  the top's sign-off, its flat timing, idle power, RC correlation and clock
  report have not. The own checks of the top fail for missing inputs.
- `make handoff` and `make signoff` are written but have not been run, because
  the top has no routed database.
- The stricter antenna deck was not run on the element's GDS.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with pytest and
docutils. It uses the IHP SG13G2 kit from `PDK_ROOT` and copies none of its
files.

## Build and test

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the model's tests and regenerated cases, the document check, lock,
design, bench and mutants of both levels, the element through global placement
with its placed-database and floorplan checks and early sign-off, the top's
synthesis with its early sign-off, and the four-state and scan self-tests.

| Target | What it does |
|---|---|
| `make element-final`, then `make element-views` | dfp_element to GDS, then its LEF and Liberty views for the top |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | dfp_top through each stage with the element's views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make signoff` | both levels to GDS, both sign-off runs and the own checks, with a summary of what passed |
| `make floorplan-check` | floorplan and scan targets of both levels |
| `make own-checks` | flat timing, idle power, RC correlation, stage guards, clock report |
| `signoff run signoff/dfp_element.toml --out build/signoff/dfp_element` | the element's whole sign-off |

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

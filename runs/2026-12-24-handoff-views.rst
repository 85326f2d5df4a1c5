==============================
Run record: the hand-off views
==============================

Run 39's hand-off read-back (``make handoff-check``) failed 24 items. Their
causes were traced on run 39's own databases, in a scratch build folder that
held its element, and the fixes of commits 87df6b7, 4596405, 5acea3c and
198382c went into run 40, ``make signoff`` of commit 35f4011 from a clean
checkout with an empty build folder.

1 Timing at typical and fast
============================

The read-back times each level's netlist with its SPEF and the hand-off's
standalone SDC, and its figures left sign-off's by 19 to 28 ps at typical
and fast at both levels, while slow setup agreed. The standalone SDC writes
each port budget as a value, counted from the clock arrival at a reference
register that the sign-off installation's helper picks near the mean
arrival. make handoff found those arrivals with the kit's standard-cell
Liberty (revision 0.1.4), which the flow uses since commit ef4a354, while
sign-off times the cells by the flow platform's file (revision 0.1.3). The
two revisions differ in the input capacitances only, and that was enough
for the helper to pick another register::

   sign-off, func fast:   set_input_delay ... -reference_pin [get_pins {transpose_index_q[7]$_DFF_PN0_/CLK}]
   hand-off SDC, 0.1.4:   clk u_butterfly.partial_a_im[3]$_DFF_P_/CLK 0.934613 0.807808
   hand-off SDC, 0.1.3:   clk transpose_index_q[7]$_DFF_PN0_/CLK 0.916074 0.828829

The early arrival differs by 21 ps, which is the element's hold offset at
fast. Commit 87df6b7 writes the hand-off's reference arrivals and every
timing view that stands for a signed-off level with sign-off's cell
Liberty. The flow itself keeps the kit's revision.

2 Timing-model arcs
===================

The element's models lay up to 5.4% from its netlist, always at outputs:
each output's slack was 87 to 100 ps lower through the model at slow
(setup) and 74 to 87 ps higher (hold), and 35 to 41 ps either way at fast.
Inputs agreed to 6 fs. With sign-off's Liberty from section 1 the worst
arc was still 4.0% (peak_power[11]). The model's clock-to-output table at
peak_power[11], slow::

   index_1("0.00100,  0.02340,  0.03900, ...");
   values("2.24538,2.34872,2.41673, ...");

The netlist reaches the port at 2.2722 ns with its 20 fF load (26.8 fF on
the net), where the table gives 2.3635 ns. write_timing_model kept the
SDC's set_load on the outputs while it timed the paths, and then added its
own load axis, so the load counted twice. OCV derates were ruled out: the
table did not change with the derates taken out of the SDC, and it fell to
2.25690 ns at 23.4 fF once set_load was taken out. Commit 198382c writes the
views with TIMING_VIEW set, which drops both the port drivers and the
output loads from the constraints.

3 Side of clk and the element's density factors
===============================================

The read-back judged clk against the die's centre line. The specification
puts it on the spine's centre line, which the 72 um west strip moved 36 um
east (x 1,682.88 um, where run 39's pin stands). Commit 5acea3c finds the
spine between the element instances of the GDS. On run 39's views the item
passes with clk at x 1,682.88 um, and fails with clk moved to the die's
centre.

The element's capacitance factors for Metal2 and Metal4 came from its first
two routed runs and missed on run 39 (+5.1% and +6.6%). Commit 4596405
multiplies each factor by extracted over estimated capacitance of run 39
(Table 1).

.. table:: Table 1. Element density factors

   ======  =========  =============  =============  =========
   Layer   Run 39     C est, run 39  C ext, run 39  New
   ======  =========  =============  =============  =========
   Metal2  0.973      2,292 fF       2,181 fF       0.926
   Metal3  1.060      6,008 fF       6,189 fF       1.092
   Metal4  0.912      3,972 fF       3,727 fF       0.856
   Metal5  1.049      4,447 fF       4,237 fF       0.999
   ======  =========  =============  =============  =========

4 Before and after on run 39's element
======================================

With the fixes of sections 1 and 2, the element's views of run 39 were
written again in the scratch folder and read back (Table 2). The top's
read-back needs the top's views on the new element views, so it was left to
run 40.

.. table:: Table 2. Element read-back on run 39's database

   ============================  ==================  ==================  ==========
   Item                          Run 39              Fixed views         Sign-off
   ============================  ==================  ==================  ==========
   Hold, func, fast              +0.0507 ns          +0.0717 ns          +0.0718 ns
   Setup, func, fast             +2.2626 ns          +2.2811 ns          +2.2811 ns
   Hold, func, typical           +0.1257 ns          +0.1442 ns          +0.1442 ns
   Worst model arc, slow         5.2% (-0.117 ns)    0.1% (+0.0035 ns)   3% limit
   Worst model arc, typical      5.4% (-0.0786 ns)   0.2% (+0.0035 ns)   3% limit
   Worst model arc, fast         5.4% (-0.054 ns)    0.3% (+0.0034 ns)   3% limit
   ============================  ==================  ==================  ==========

The views that the top reads change with these fixes. Through the fixed
models every output's setup and hold slack lies within 4 ps of the
netlist's at each corner. Run 39's models made the element's outputs about
90 ps late at slow and 35 ps at fast, so the top's hold from those outputs
read better at sign-off than it was. Flat timing, which reads both
netlists, did not rest on the models and passed with +0.038 ns.

5 Left out of the fix
=====================

The models still carry no OCV derate on their setup and hold arcs, since
write_timing_model takes the derates out while it writes them. The
read-back's note gives that difference for each corner.

6 Run 40
========

Run 40 is ``make signoff`` of commit 35f4011 from a clean checkout with an
empty build folder, at 8 threads, with its make loop left to end. Every
step ran (element 1,177 s, top 10,824 s, sign-off 475 s and 1,930 s)::

   SIGNOFF PASS dfp_element: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dfp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   handoff_check_selftest: 3 passed, 0 failed
   handoff_check: 112 passed, 0 failed
   flat_timing_dfp_top: 11 passed, 1 failed
   stage_guards: 4 passed, 2 failed

Table 3 compares it with run 39.

.. table:: Table 3. Runs 39 and 40

   ==================================  =====================  ====================
   Figure                              Run 39                 Run 40
   ==================================  =====================  ====================
   Setup, sign-off, element and top    +0.752, +0.991 ns      +0.560, +0.075 ns
   Hold, sign-off, element and top     +0.072, +0.026 ns      +0.067, +0.104 ns
   Flat timing, setup and hold         +0.654, +0.038 ns      -0.198, +0.039 ns
   Stage guards, element               +0.678, +0.324,        +0.390, +0.212,
                                       +0.612 ns              +0.402 ns
   Stage guards, top                   +0.509, +0.515,        +0.615, +0.500,
                                       +0.729 ns              -0.107 ns
   RC correlation, element C           +5.1% Metal2,          within 3.8%
                                       +6.6% Metal4
   Hand-off read-back                  86 passed, 24 failed   112 passed
   ==================================  =====================  ====================

The top's setup fell at u_result.res_data[14], from the res_ready input. The
ECO's hold repair found 132 endpoints under its margin at fast (hold -0.138 ns,
where run 39's ECO read +0.032 ns) and inserted five hold buffers, one of them
a sg13g2_dlygate4sd3_1 (hold14876) on res_ready, which costs 0.765 ns at
slow::

   [INFO FLW-0981] After setup repair: setup 0.538 ns at slow, hold -0.138 ns at fast, 3 slew and 0 capacitance misses
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-0981] After hold repair: setup 0.156 ns at slow, hold 0.101 ns at fast, 3 slew and 0 capacitance misses

On sign-off's database and fast SPEF, with the constraints read after the
parasitics as sign-off reads them, res_ready's worst hold slack is +0.444 ns
with that cell (0.283 ns at fast), so sign-off would have met hold without
it. The ECO session reads its SDC before the SPEF, and its port budgets then
count from another reference register. That was already seen in run 39's pin
stage (hold -0.127 ns there, +0.026 ns at sign-off). The element's new views,
with output arcs about 35 ps shorter at fast, tightened the top's hold on
the element's outputs as well, which part of the 132 endpoints may be. The
fix, the ECO reading the constraints after the parasitics, and a run to
prove it, are not made yet.

The element's placement guard fell from +0.678 to +0.390 ns at
u_capture.sample_hold with the density factors of section 3. That cause was
not traced.

7 Trial: the clock trees again
==============================

The clock trees of the clock plan (commit 4a6c7d0) were put on commit
35f4011 in a scratch branch at 4 threads, beside run 40, and judged at the
tree stage and global route. The placement guard read +0.083 ns
(u_fit.sum_index_value_middle[15]), against +0.615 ns on the same path in
run 40, and the tree stage read -32.741 ns at u_element2/scan_in[0],
because the register that the port budgets count from arrived 38.754 ns
after the clock edge. Global routing found 1,922 clock nets (run 40:
1,765) and was still removing overflow after 70 extra iterations, when it
dropped the first non-default rule (GRT-0273) and began again. The trial
was stopped there. The register with that arrival, and the net in front of
it, were not traced.

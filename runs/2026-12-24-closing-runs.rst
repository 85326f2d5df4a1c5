=============================
Run record: the closing runs
=============================

Runs 33 to 39 of the runs table were made on a new machine at 8 threads,
the trials at 6. Runs 33 and 37 are ``make signoff`` of commits bdcd53d and
ef4a354, each from a clean checkout with an empty build folder. Run 38
(commit b3b60ee) was started the same way and stopped after the tree
stage. Run 39 is ``make signoff`` of commit f63e29a in run 38's build
folder with the top's results removed: its element is run 38's, built
from element inputs that f63e29a leaves as they were, and byte for byte
run 37's element (6_final.odb and the three timing views have the same
checksums). Runs 34 to 36 are trials judged at placement, the tree stage or
global route, and stopped there.

1 Electrical: SRAM pin slews
============================

Run 30's ECO met every slew limit on its own extraction, and sign-off then
read 8 SRAM input pins over their limit at slow (u_pw_ram2 A_DIN[63],
0.741 ns against 0.595 ns) and 2 at fast. The clean stage had routed 48
nets again after the ECO's last extraction, and nothing timed them
afterwards. Commit 0b99912 makes two changes:

- The ECO reads the SRAMs' Liberty from run-time copies with every input
  slew limit at 80% (flow/lib/tighten_liberty.py).
- A pin stage (``make top-eco-pins``, eco_pins.tcl) follows the clean
  stage. It extracts the database, reads the violators of
  report_check_types at each corner, gives each load pin over its limit a
  sg13g2_buf_4 beside it, and places and routes again, for up to three
  rounds.

The stage was tried on the element's routed database with its SRAM limits
cut to 25%, as a case that must leave misses::

   [INFO FLW-0953] As cleaned: setup 0.695 ns at slow, hold 0.010 ns at fast, 95 pins over a slew limit, 0 capacitance misses
   [INFO FLW-0953] After round 1: setup 0.693 ns at slow, hold 0.012 ns at fast, 2 pins over a slew limit, 0 capacitance misses
   [INFO FLW-0953] After round 2: setup 0.693 ns at slow, hold 0.012 ns at fast, 0 pins over a slew limit, 0 capacitance misses

On run 33 the ECO's design repair saw 135 slew misses against the tightened
limits before the repair and 1 after it.

2 Stage guards and the cell Liberty
===================================

2.1 The guard paths
-------------------

Run 33 placed the top with the scan chains stitched nearest flop first
(commit ce4efa4). Its guards read +0.120 ns at placement and -0.021 ns at
the tree stage, both at u_fit.weight_index_value[39]. The scan hops were
therefore not the cause on this floorplan. Table 1 lists every endpoint
under the guard at placement.

.. table:: Table 1. Endpoints under 0.4 ns at placement, run 33

   ==========================================  =======  ===============================
   Endpoint                                    Slack    Path
   ==========================================  =======  ===============================
   u_fit.weight_index_value[39]                +0.120   36-bit add, 35 cells
   u_fit.sum_index_value_middle[15]            +0.247   16-bit accumulator slice, from
                                                        a Q at 1.04 ns
   u_fit.weight_value_part[1][23]              +0.253   product digit, from
                                                        line_fit_weight[3] at 1.31 ns
   u_result.res_data[15] and 7 more            +0.287   res_ready to the data enables
   ==========================================  =======  ===============================

The adders are mapped as ripple chains, and many start on a
sg13g2_sdfrbpq_1 with a large load. The flow's own repair after placement
read the same database at +0.37 ns and found only 4 endpoints under its
0.4 ns margin::

   repair_timing -repair_tns 100 -match_cell_footprint -setup -verbose
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   worst slack max 0.37

The flow and the guards differed in two inputs. The guards read the kit's
own cell Liberty (revision 0.1.4), and the flow the technology set-up's
copy of the platform's file (0.1.3), which gives each input pin one
capacitance where 0.1.4 gives a range, so late paths see the higher value.
The second input, the layer RC, is in section 2.3.

2.2 Trials
----------

Two synthesis settings were tried first, at placement and the tree stage
(Table 2). A lower ABC target (ABC_CLOCK_PERIOD_IN_PS of 6,700 ps against
the period's 8,474 ps) gave the same netlist, since the area script that
ABC_AREA = 1 selects has no delay target. The speed script (ABC_AREA = 0)
gave 1.5% more area and missed the placement guard by 1.29 ns on the fit's
intercept divider and the lane's CORDIC. Run 36 put the clock trees of the
clock branch (commit 18de274) on commit bdcd53d, with the element rebuilt.
Its placement guard read -0.055 ns, and its global route was still
removing overflow after 77 extra iterations (run 33 needed 42), so it was
stopped. Its log shows the tree's non-default rules dropped on some nets
to relieve congestion (GRT-0273); the cause was not traced further.

.. table:: Table 2. Stage guards of the runs and trials

   ===  ==================================  ===========  ===========
   Run  Change                              Placement    Tree stage
   ===  ==================================  ===========  ===========
   30   west strip, row serpentine chains   +0.101 ns    -0.095 ns
   33   chains nearest flop first           +0.120 ns    -0.021 ns
   34   ABC target 6,700 ps                 +0.120 ns    -0.021 ns
   35   ABC speed script                    -0.886 ns    -1.043 ns
   36   clock trees of commit 18de274       -0.055 ns    -0.143 ns
   37   the kit's cell Liberty in the flow  +0.416 ns    +0.179 ns
   ===  ==================================  ===========  ===========

2.3 Fix
-------

Commit ef4a354 makes the technology set-up link the standard cells'
Liberty to the kit's own files, so that synthesis, every repair, the ECO,
the views and the own checks read one revision. Run 37 met the placement
guard (+0.416 ns at u_fit.weight_value_part[1][23]) and missed the tree
guard by 21 ps at u_result.res_data[51], a res_ready path.

The tree stage's repair had read the same database at +0.43 ns. The top's
config.mk named the element's platform copy, so placement and the tree
stage estimated the top's wires with the element's layer RC (Metal3 x1.060
and Metal5 x1.049 on the pattern's capacitance, against the top's x1.244
and x1.270). The technology set-up has written the top's own copy since
commit bd41ff8, and the repair on the global route, the ECO and the guards
read the top's RC. A first guess, that the SDC's port reference was taken
before the parasitics were estimated (commit b3b60ee, run 38), changed
nothing: ORFS estimates them before the hook, and the tree databases of
runs 37 and 38 are the same file. Run 38 was stopped there. Commit f63e29a
points the top at its own copy (run 39).

3 Results
=========

3.1 Run 33
----------

Run 33's ECO left 3 slew misses against the tightened limits and the clean
stage routed 2 nets again. The pin stage then found 22 SRAM input pins
over 80% of a limit, 10 of them over the limit itself (u_pw_ram1
A_DIN[34] at 1.35 ns against 0.595 ns at slow), and buffered all of them in
one round::

   [INFO FLW-0953] As cleaned: setup 0.403 ns at slow, hold 0.024 ns at fast, 22 pins over a slew limit, 0 capacitance misses
   [INFO FLW-0953] After round 1: setup 0.405 ns at slow, hold 0.025 ns at fast, 0 pins over a slew limit, 0 capacitance misses

Sign-off's electrical check alone (``--only electrical``) passed on the
final database::

   PASS  electrical   19 of 19 items passed, 100 s

The rest of run 33's sign-off was not run.

3.2 Runs 37 and 39
------------------

The loops of ``make signoff`` in runs 37 and 39 were stopped by mistake
during detailed routing, when run 33's processes were ended. Each level's
make went on with its own step. Run 37 was then stopped. In run 39,
top-final ran to its end, the element's sign-off was run by ``make
signoff-element``, and the remaining steps by ``make signoff`` with
SIGNOFF_STEPS naming them.

The element of runs 37 to 39 (the kit's cell Liberty) signed off::

   SIGNOFF PASS dfp_element: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.752 ns and hold +0.072 ns.

3.3 Run 39
----------

Run 39's ECO left 2 slew misses against the tightened limits, the clean
stage found no router violation, and the pin stage buffered 9 SRAM pins in
one round. Its whole sign-off ended with::

   SIGNOFF PASS dfp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Table 3 gives the main figures of both levels' sign-off, which
runs/signoff.csv records, and Table 4 the project's own checks on the same
databases.

.. table:: Table 3. Sign-off of run 39

   ==============================  =====================  =====================
   Figure                          dfp_element            dfp_top
   ==============================  =====================  =====================
   Verdict                         SIGNOFF PASS, 29       SIGNOFF PASS, 30
   Setup at slow                   +0.752 ns              +0.991 ns
   Hold at fast                    +0.072 ns              +0.026 ns
   Workload power                  7.37 mW                46.82 mW
   Cell area                       330,490 um2            1,011,100 um2
   Wire length                     0.98 m                 4.19 m
   drc, lvs, electrical, ir        pass                   pass
   ==============================  =====================  =====================

.. table:: Table 4. Own checks of run 39

   ===============================  ==============================================
   Check                            Result
   ===============================  ==============================================
   Scan shift                       pass, 11 chains, 15,474 flops
   Four-state simulation            pass
   Flat timing, func and shift      setup +0.654 ns at slow, hold +0.038 ns at
                                    fast (u_sample_in.beat[0])
   Idle against busy power          element 7.7%, top 12.4% (limit 15%)
   Stage guards, element            +0.678, +0.324, +0.612 ns
   Stage guards, top                +0.509, +0.515, +0.729 ns
   RC correlation, top              within 2.4% on Metal2 to Metal5
   RC correlation, element          Metal2 C +5.1% and Metal4 C +6.6% missed,
                                    Metal3 and Metal5 within 5%
   Clock trees, top, slow           mean latency 3.535 ns, skew 0.785 ns
   ===============================  ==============================================

The element's RC correlation misses on Metal2 and Metal4: its density
factors come from its first two routed runs, and the element synthesized
with the kit's cell Liberty routes differently. Both stand on
signoff/pending. The run's ``make own-checks`` step failed on them alone.

3.4 Hand-off of run 39
----------------------

``make handoff`` wrote every view of both levels. ``make handoff-check``
stopped in its self-test: on the bad copies of the element's views the
expected items failed, and with them model_dfp_element_typ and the
element's hold and setup items of every mode and corner, so the self-test's
list no longer matches. The read-back itself was then run by hand with the
same command and no self-test::

   handoff_check: 86 passed, 24 failed

Slow setup agrees with sign-off at both levels, but the typical and fast
corners read 19 to 28 ps off sign-off (top hold at fast -0.002 ns against
sign-off's +0.026 ns), the timing models miss the 3% on some port arcs (up
to 5.4%, element peak_power[11]), and sides_dfp_top names clk. None of these
causes was traced in this session; each failing item stands on
signoff/pending with its figure. The self-test's miss is listed, not
changed.

===========================================
Run record: constraint order in the top ECO
===========================================

Run 40 signed off at both levels but missed three of the project's own
checks. Two of them, flat setup (-0.198 ns) and the top's routed guard
(-0.107 ns), lay on one path into u_result.res_data[14] from the res_ready
input. The third was the element's placement guard (+0.390 ns against
0.4 ns). Commit b52b0f0 fixes both causes. Run 41 tried the ECO fix on run
40's routed top, and run 42 is ``make signoff`` of that commit.

1 Reference registers in the ECO
================================

Every port budget in the SDC counts from a reference register, which the
sign-off installation's helper picks as the register whose clock arrival
lies nearest the mean at the moment the SDC is read. Sign-off reads the
SPEF first and the SDC after it. The ECO stage (eco.tcl) and the pin stage
(eco_pins.tcl) read the SDC right after the database, before any
parasitics, so the helper picked its register on pin loads alone. The hold
repair then timed the res_ready input against another clock arrival than
sign-off does, and put a sg13g2_dlygate4sd3_1 on it::

   [INFO FLW-0981] Before the repair: setup 0.507 ns at slow, hold -0.138 ns at fast, 146 slew and 1 capacitance misses
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-0981] After hold repair: setup 0.156 ns at slow, hold 0.101 ns at fast, 3 slew and 0 capacitance misses

The cell costs 0.765 ns at slow. On run 40's final database, with the SPEF
read first, res_ready's worst hold slack at fast is +0.444 ns with the
cell in place, and its delay there is 0.283 ns, so sign-off would have met
hold without it.

Commit b52b0f0 reads the SDC in both stages after the first extracted SPEF.
The layer RC and the propagated clocks follow it, as before.

2 Run 41: the fixed ECO on run 40's routed top
==============================================

Run 41 ran ``make top-eco`` of commit b52b0f0 on a copy of run 40's routed
top (5_route.odb) and element views, at 4 threads, and then sign-off's
parasitics, slack, electrical and clocks checks on the result. The ECO now
starts from hold -0.065 ns on 71 endpoints, the worst on the sample port
(u_sample_in.beat[21]), and no delay cell lands on res_ready::

   [INFO FLW-0981] Before the repair: setup 0.507 ns at slow, hold -0.065 ns at fast, 146 slew and 1 capacitance misses
   [INFO RSZ-0032] Inserted 17 hold buffers.
   [INFO FLW-0981] After hold repair: setup 0.320 ns at slow, hold 0.101 ns at fast, 3 slew and 0 capacitance misses

Table 1 compares the two ECOs on the same routed database.

.. table:: Table 1. Top ECO on run 40's routed database

   ===================================  ===================  ===================
   Figure                               Run 40 (35f4011)     Run 41 (b52b0f0)
   ===================================  ===================  ===================
   Hold before the repair, fast         -0.138 ns            -0.065 ns
   Hold buffers, delay cells in final   5, 829               17, 778
   Setup after the ECO's route, slow    +0.216 ns            +0.362 ns
   Setup after the pin stage, slow      -0.280 ns            +0.360 ns
   Sign-off setup, func slow            +0.075 ns            +0.753 ns
   Sign-off hold, fast                  +0.104 ns            +0.100 ns
   Flat setup, func slow                -0.198 ns            +0.402 ns
   Flat hold, func fast                 +0.039 ns            +0.039 ns
   ===================================  ===================  ===================

Run 41's sign-off figures come from ``signoff run --only
parasitics,slack,electrical,clocks`` (all four pass). The other sign-off
checks were not run on it. Flat timing (``make flat-timing``) put the
worst setup path inside u_element0, at u_capture.sample_hold. The check itself reported
a failure, as it must, because the trial's checkout still listed
dfp_top_setup_func_slow on signoff/pending.

3 Element placement guard
=========================

The element's placement stage sizes up the drivers of the SRAM inputs and
then runs setup repair to the 0.4 ns guard. In run 40 the repair found no
endpoint under the guard (RSZ-0098), yet the detailed placement after it,
which legalizes the resized drivers and moves their neighbours, left
u_capture.sample_hold at +0.390 ns. The loss is one of legalization, not
of the density factors that changed before run 40.

Commit b52b0f0 legalizes after the size-up and repairs in up to three
rounds, each measured after its own legalization, to 20 ps above the guard.
On run 40's resized placement (3_4_place_resized.odb) the first round
found the +0.390 ns path and the second measured +0.689 ns::

   [INFO FLW-0961] Placement repair round 1: setup 0.390 ns against the guard of 0.400 ns
   [INFO FLW-0961] Placement repair round 2: setup 0.689 ns against the guard of 0.400 ns

4 Run 42
========

Run 42 is ``make signoff`` of commit b52b0f0 from a clean checkout with an
empty build folder, at 8 threads. The element signed off (SIGNOFF PASS, 29
checks, setup +0.707 ns, hold +0.062 ns), and its placement guard read
+0.689 ns, its tree guard +0.511 ns. Its RC correlation missed on Metal4
(capacitance -5.3% over 157 nets, run 40 -3.8%), so the factor that run 39
gave that layer does not hold from one run to the next. It stands on
signoff/pending.

The top's placement guard read +0.531 ns and its tree guard +0.423 ns.
Its ECO now started from hold +0.042 ns, with no endpoint under 0 ns, and
ended at setup +0.510 ns and hold +0.065 ns on its own extraction. The
clean stage after it then stopped, because the router found hclk in pieces
at a clock buffer's input::

   Error: hclk 1 pin not visited #guides = 83
   Error: checkConnectivity break, net hclk
   [ERROR DRT-0206] checkConnectivity error.

The ECO stage meets the same error by routing the input port nets again,
and the clean stage had no such step. Commit 5b1d1ca gave it one. With the
input port nets routed again, the router stopped next on hrdata[3], so
commit d0c8572 routes every port net again (315 nets). The rest of run 42
was run with that commit's scripts on the same database, from the clean
stage on: ``make top-eco-clean``, ``make top-eco-pins``, the final report
and GDS, then the remaining steps of ``make signoff``. The run is therefore
cut, and not a clean ``make signoff`` of one commit.

The clean stage's second route ended with 29 violations (20 shorts and 9
spacing, on Metal1 and Metal2 between x 1,787 and 1,886 um at y 386 to
398 um, among tie cell, clock and signal nets), where run 40's clean stage
had left none::

   [WARNING FLW-0962] DRT-0206 in the clean stage, port nets routed again: 315
   [INFO FLW-0959] Router violations left after cleaning: 29

The pin stage then stopped on hclk too, after its route had reached 0
violations. hclk runs from its port pin in the south-east corner (Metal3)
to a single sg13g2_buf_16 1.1 mm to the west and 550 um to the north, and
the tree builder gave it a non-default rule of double spacing. Commit
187e69d lets the pin stage, after DRT-0206, take that rule off the port
nets that carry one and route them again. In run 42 that was hclk alone,
and the route ended clean::

   [WARNING FLW-0964] DRT-0206 in the pin stage, port nets routed again without a non-default rule: 1
   [INFO FLW-0948] Round 1: router violations left 0
   [INFO FLW-0953] After round 1: setup 0.510 ns at slow, hold 0.065 ns at fast, 0 pins over a slew limit, 0 capacitance misses

Commit 7f80de2 runs the clean stage once more after the pin stage, on the
newest router report, which found nothing to clean here (FLW-0956). The
final report, the GDS and the remaining steps of ``make signoff`` were run
with that commit's files.

The top's sign-off on that database passed 27 checks, among them slack
(setup +0.705 ns, hold +0.094 ns), electrical, clocks, power (47.85 mW),
ir and drc, and failed parasitics, routing and lvs on two nets. Each names the same opens, next to hclk's port pin::

   fail opens: 2 of 59614 signal nets open: haddr[12] (port haddr[12] on Metal3 at 3293.260 23.100 um does not reach port_diode_haddr_12_/A), haddr[10] (port haddr[10] on Metal3 at 3293.260 22.680 um does not reach port_diode_haddr_10_/A)

The pin stage's route reported no violation and no broken net, so the
router left those two short port wires open while it routed hclk again
beside them. That was not traced further, and no fix is made yet.

Table 2 gives run 42's own checks, run after sign-off on the same
databases. scan-check and xstate-check passed, and make handoff-check
passed its self-test and all 112 read-back items.

.. table:: Table 2. Own checks of run 42

   ==============================  ==============================================
   Check                           Result
   ==============================  ==============================================
   Stage guards, element           +0.689, +0.511, +0.549 ns (met)
   Stage guards, top               +0.531, +0.423, +0.510 ns (met)
   Flat timing, func               setup +0.469 ns at slow, hold +0.034 ns at
                                   fast; 2 drivers without parasitics (missed)
   Idle power                      element 7.7%, top 12.3% (limit 15%)
   RC correlation                  within 5% on every layer but the element's
                                   Metal4 capacitance, -5.3% (missed)
   Clock report, top clk slow      mean 3.494 ns, skew 1.010 ns
   ==============================  ==============================================

5 Not checked
=============

The rest of run 41's sign-off and own checks were not run, and its ECO
was made at 4 threads, not at the release's 8. Its figures show the
cause and the fix and are not a sign-off. Why the router breaks hclk with its
rule on, and why hrdata[3] broke once the input port nets had been routed
again, was not traced. The clean stage still routes every port net again
after DRT-0206 (commit d0c8572), which left 29 violations in run 42; the
pin stage's narrower answer is not yet used there.

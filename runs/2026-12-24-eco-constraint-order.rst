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

4 Not checked
=============

The rest of run 41's sign-off and own checks were not run, and its ECO
was made at 4 threads, not at the release's 8. Its figures show the
cause and the fix and are not a sign-off. Run 42 is the test of both fixes.

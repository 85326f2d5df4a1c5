==================================================
Run record: top global route, routing and sign-off
==================================================

1 Rebuild at RTL freeze
=======================

Both levels were rebuilt from commit 3a0e6b4, whose RTL is that of commit
42bd4b1, on an empty build folder:

- Run 17, dfp_element: the whole flow to GDS, its timing views (one openroad
  session a corner) and a whole sign-off run, which ended with
  ``SIGNOFF PASS dfp_element: 28 passed``, with +0.841 ns setup and +0.036 ns
  hold, the figures of run 6. Its placed cells and SRAMs fill 52.06% of the
  core (20,609 cells, 296,820 um2, and three SRAMs, 178,697 um2, over
  913,336 um2).
- Run 18, dfp_top: synthesis, placement, clock tree and global route with the
  configuration of that commit, at 8 threads.

The project's stage-guard script on run 18 read::

   dfp_top      place     0.771         0.4  met
   dfp_top      cts       0.429         0.2  met

so the placement guard (finding R10) holds on the committed RTL, and RTL
freeze is declared at commit 3a0e6b4. The flow's own report after the tree
and its hold repair (488 delay cells) read +0.47 ns setup and +0.05 ns hold.

2 Global route overflow of run 18
=================================

Global route stopped as in run 16::

   [ERROR GRT-0116] Global routing finished with congestion.
   Metal3          454185        222590           49.01%             2 /  0 / 11
   Metal5          847277        218328           25.77%             3 /  0 / 35
   Total          2330712        702056           30.12%             5 /  1 / 49

The congestion report puts every marker on a horizontal edge, in two places:

- The west channel's mouth (x 0 to 80 um, y 1,094 to 1,108 um), 8 markers on
  the sample port's nets. All 130 pins of the port enter the 40 um channel,
  whose horizontal capacity with the flow's margins (Metal3 0.5, Metal5 0.15)
  is about 128 tracks.
- Band C, between the pin edges of the two calibration SRAMs, 41 markers in
  two columns at x 1,390 and 1,925 um, each under a TopMetal1 strap whose via
  stacks drop to every Metal1 rail (capacity 20 to 22 against 24 beside
  them). The nets are the calibration words, the south host read group,
  pw2's data, tie nets and clock leaves, on their way to the corridors at the
  ends of the macros.

3 Trials
========

Each trial routed run 18's tree database, or one placed again, in a flow
variant of its own, and was judged at global route.

.. table:: Table 1. Global route trials

   =====  ========================================================  ========
   Trial  Change against run 18                                     Overflow
   =====  ========================================================  ========
   g1     Region margins in the mouth and band C, Metal3 0.25 and   397
          Metal5 0.05; the router then counted 23 M Metal3 tracks
          in place of 0.45 M, so region margins were dropped
   g2     The same at Metal3 0.35 and Metal5 0.10                   818
   g3     Metal5 margin 0.05 everywhere                             15
   g4     Metal3 0.4, Metal5 0.0 everywhere                         10
   p1     Band C 80 um in place of 60, placed again (margins as     12
          g3); its placement missed the 0.4 ns guard (+0.358 ns)
   g5     p1 with Metal3 0.4 and Metal5 0.0                         17
   g7     Metal3 0.35, Metal5 0.0                                   5
   g8     Metal3 0.4, Metal5 0.0, 100 congestion rounds             0
   =====  ========================================================  ========

Over the whole top, Metal3 was 49% used and Metal5 26% after run 18, so the
lower margins leave the detailed router room. Trial g8 cleared the last
overflows in round 40 of 100. Its settings went into flow/dfp_top
(global_route.tcl and config.mk); the floorplan stays as it was, since p1's
deeper band C did not cure the strap columns and cost the placement guard.

Run 19 is run 18's tree database with g8's global route (same database, same
settings as the commit that records them) taken on to detailed routing.

4 Detailed routing, run 19
==========================

Run 19 routed run 18's tree database with trial g8's global route (0
overflow), at 8 threads. The router kept two to five Metal3 spacing markers at
the hclk port pin (hclk against hrdata[1] and haddr[14], whose pins stand at
the minimum pitch while hclk's root net carries the tree's double-spacing
rule) from round 20 to round 60, and cleared them in round 61::

   [INFO DRT-0195] Start 61st stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

Antenna repair after routing then took five rounds (59 nets and 108 diodes,
then 23, 7 and 4 diodes, each with a detailed route), and ended with
``Found 0 net violations``. Detailed routing with its antenna rounds took
71 minutes. The route repair hook (route_repair.tcl) was added after this run
and, run on its database, found no violation to repair.

5 Whole sign-off of run 19
==========================

The first whole sign-off run of the top (commit 59d38b7 with the route of
run 19) ended with::

   SIGNOFF FAIL dfp_top (not signed off): 23 passed; failed: structure,
   crossings, grid, ir, slack, clocks, electrical

Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
placement, macros, routing, antenna, power, drc (1,601 s), lvs, corners,
parasitics, sdc, constrained, exceptions, levels and goals passed. Of the
failures:

- structure, crossings, grid and ir were the configuration's: htrans[0] was not
  listed as unread, the status synchronisers were named by port and not by
  register, the event acknowledges were not listed, and the ring had no feed
  points. Commit aed791a mends the configuration, and those four checks then
  passed on the same database (IR drop 0.90% against the level's 1.5%).
  A second whole run on the same database with the configuration and
  pending list of commit 362d9b3 (run 20) ended with::

     SIGNOFF OPEN dfp_top (not signed off): 27 passed; open: slack, clocks,
     electrical

  with the same figures (drc took 1,750 s).
- slack: setup -1.127 ns at the slow corner from smp_valid to
  u_sample_in.count_high[0] (27 endpoints), and hold -0.253 ns at the fast
  corner from u_cross_spectrum.write_bin[4] to u_fit.south_word[0][19]
  (73 endpoints).
- electrical: 532 pins over their slew limit and 153 over 300 fF at the slow
  corner; the worst net is broadcast_word[102] (0.78 pF extracted, 894 fF on
  the pin). 349 nets carry more than 0.3 pF: the sample port's nets along the
  west channel and the broadcast words to the elements' pins.
- clocks: four fit registers (u_fit.south_word[0][48] and three more) see a
  clock slew of 587 ps at the typical corner, against 150 ps, behind a leaf
  buffer at the end of a 0.46 pF branch.

The flow repairs design rules at placement and timing after the tree, on
estimated wires, and not at global route (SKIP_INCREMENTAL_REPAIR). The
routed wires along the channels and to the element pins are longer and more
coupled than the estimate, and the sample port's registers were placed along
the whole west channel (beat and upper_half from x 124 to 1,314 um,
count_high at x 1,946 um), far from their pins on the west edge.

6 Routed-database ECO trials
============================

The stage flow/dfp_top/eco.tcl (make top-eco) reads run 19's routed database
before its final report, times it on extracted parasitics at both corners,
repairs, places the new cells, routes the nets whose pins changed and fills.
Six trials were run on the same database, each with the fix the one before
called for; none wrote a database.

.. table:: Table 2. ECO trials on run 19

   =====  ==========================================================  ===========================================
   Trial  Setting                                                     Outcome
   =====  ==========================================================  ===========================================
   1      Extracted parasitics for the repair, hold with delay cells  50 buffers on 306 nets (EST-0027, wire load
                                                                      models for new nets); incremental global
                                                                      route stopped with GRT-0232
   2      Global route wires for the repair (setup -0.944 ns and      220 buffers, setup +0.129 ns, 149 delay
          hold -0.269 ns on them, against -0.995 and -0.253           cells, hold +0.050 ns; detailed placement
          extracted), -allow_congestion                               failed on 9 wire buffers (DPL-0036)
   3      Placement reach of 1 mm                                     detailed route stopped, DRT-1010 (slanted
                                                                      wires on resized cells' nets)
   4, 5   Nets of resized, removed and swapped cells opened too       DRT-1010 on 44 untouched nets that end on
                                                                      an element's, a macro's or a port's pin
   6      Those nets opened too (4,229 in all)                        detailed route at 351,898 violations in
                                                                      round 3; stopped
   =====  ==========================================================  ===========================================

Trial 2 shows that the repair itself closes setup and hold on the global
route's wires; what does not serve is taking a routed top through a partial
detailed route. The next step is to repair on routed wires inside the flow
(global route with SKIP_INCREMENTAL_REPAIR = 0, before detailed routing) and
to correct the top's per-layer capacitance, which the RC correlation below
reads 8 to 18% low on Metal3 to Metal5.

7 Own checks on run 19
======================

``make own-checks``, ``make scan-check-top`` and ``make handoff`` were run on
run 19 with the sign-off run's extraction:

.. table:: Table 3. Own checks, run 19

   ====================================  ==================================================
   Check                                 Result
   ====================================  ==================================================
   Stage guards, top                     place +0.771, tree +0.429, routed -1.283 ns: the
                                         routed guard is missed
   Stage guards, element                 +0.947, +0.803, +0.695 ns, met
   Flat timing, top with four elements   setup -1.364 ns (func, slow), hold -0.298 ns
                                         (slow) and -0.292 ns (fast, 112 endpoints), the
                                         same classes as sign-off's; shift setup met
   Idle against busy power               element 7.6%, met; top 15.4%, missed by 0.4
                                         points (limit 15%), an estimate from RTL activity
   RC correlation, top, capacitance      Metal2 +2.0%; Metal3 -9.2%, Metal4 -8.2%,
                                         Metal5 -17.9% (limit 5%); resistance within 0.2%
   Clock report                          12 passed: top clk skew 1.129 ns at slow over
                                         6,954 registers (mean latency 4.198 ns), element
                                         registers +0.47 to +0.53 ns after the top's mean
   Scan shift simulation, top            11 chains, 15,474 scan flops, all traced, pass
   Four-state simulation                 pass at both levels, RTL and synthesis netlists
   Hand-off views                        written to build/handoff with their manifest
   ====================================  ==================================================

The RC correlation's self-test failed its matched case on this run, because it
held a copy of the first per-layer values, which the technology set-up has
since changed; it now takes the flow's values, and its 10% case still fails
as it should. The stricter antenna deck on the element's GDS did not finish:
it stopped at its one-hour limit in rule Ant.i, and a second try ended
without a report, its log stopped in the same rule.

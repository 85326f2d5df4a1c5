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

==============================================
Run record: top placement in the widened spine
==============================================

1 Result
========

With the element reshaped to 938.88 by 1,016.82 um, the 3:2 rule gives a spine
of 1,296 um and a die of 3,293.76 by 2,196.18 um (1.4998:1). The top placed at
commit 1f8737d with 50,794 cells at 39.1% of its free area (2.09 mm2). Its worst
setup slack at placement is -0.014 ns, inside the RTL exit rule of -0.42 ns but
short of the 0.4 ns placement guard. Global route before any repair reads
-1.66 ns and overflows at two places. The floorplan check passes all 34 items and
early sign-off is PARTIAL with lock, sdc, constrained and exceptions passing.

2 Runs
======

Table 1 gives the runs that led there. Setup is at the slow corner, and global
route timing is before repair, with ideal clocks.

.. table:: Table 1. Top placement runs

   ===  ==============================================  ===============  ===============
   Run  Change                                          Place WNS/TNS    Route WNS/TNS
   ===  ==============================================  ===============  ===============
   1    New outline, corridors open to logic            -0.270 / -0.52   -5.81 / -151.4
   4    Band F widened to 452 um, a placement region    +0.019 / 0       -1.39 / -58.1
        holds the fit's logic, buffer chains removed
   6    Global placement's buffering made virtual       -0.081 / -0.21   -1.43 / -169.5
   7    Run 4's settings on the final files             -0.007 / -0.011  -2.36 / -92.3
   9    Fit-net buffers of global placement removed     -0.014 / -0.042  -1.66 / -60.2
   ===  ==============================================  ===============  ===============

In run 1 the fit straddled the pw1 and twiddle rows, and its nets routed
1,490 um against 281 um of half-perimeter. A placement region for the fit's logic
in a deeper band F fixed that. Buffers that global placement inserts join no
region, so the placer pushed the fit's buffers up to 500 um from their nets; run
9 removes them after global placement and lets repair buffer those nets again.
Runs 4 and 7 used the same settings and differ by about 1 ns at global route, so
one run is not over-read.

3 Worst paths
=============

At placement the worst paths are a test path (scan_en to the elements' scan
enables, held constant in functional mode) and the fit's product pipeline
(u_fit.unwrap_value to u_fit.weight_value_part, -0.010 ns). At global route the
worst is the cross-spectrum's write-data select::

   u_cross_spectrum.tag_slot[2] -> pw_write_data[47]   -1.66 ns

with one nand2_1 driving 0.25 pF in the middle of the cone. Failing endpoints at
global route: fit 110, lanes 53, host read data 6, sample port 3, element scan
enables 4. These path classes are to be cut in the RTL before freeze.

Hold at the fast corner reads -0.35 ns from each element's phase_done to the
sequencer, because the element's fast view gives a clock-to-output of -0.49 ns
against ideal clocks at the top. The top's clock tree, balanced to the elements'
latency, is to take that up.

4 Congestion
============

Total overflow is 2 in every run, both at the west sample-pin column (x 0 to
7.2 um, y 1,080 to 1,109 um), where the 130 sample pins take every Metal3 and
Metal5 track of the 40 um channel. There is no overflow in the corridors or the
channel mouths. Layer use is Metal2 33%, Metal3 45%, Metal4 22%, Metal5 21% and
TopMetal1 2.4%, for 5.44 m of wire.

5 Not run
=========

Repair at global route, the clock tree, detailed routing and extraction were not
run on the top.

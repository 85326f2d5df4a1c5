==============================
Run record: release run of 1.2
==============================

Run 52 signed off both levels with the planned clock trees, but it missed
three of the plan's clock targets (specification, section 7.1.6, Table 16):
the top's clk skew, hclk's mean insertion delay and the top's own busy clock
power. Its RC correlation missed on the element's Metal4. This record traces the
clock misses to one step of the top's global-route stage, gives the new
Metal4 factor, and holds the release run that followed.

1 Clock buffers of the global-route stage
=========================================

1.1 Cause
---------

The routed top of run 52 read a clk skew of 0.628 ns and an hclk mean of
1.758 ns at slow, against targets of 0.40 ns and 1.6 ns, while its tree
stage had given 0.266 ns and 1.557 ns. The register arrivals were measured
on the tree stage's database (4_cts.odb), on the repaired global-route
database (5_1_grt.odb), both with estimated parasitics, and on the routed
database with its extracted SPEF. The sessions used the slow Liberty, the
func SDC and the SDC helper's mean of early and late arrival, as the clock
report does, and each register was traced up to its root stage. They were
one-off OpenSTA sessions and are not kept.

Table 1 gives the mean register latency below each root stage. Every
branch was within 0.14 ns at the tree stage, and every branch was already
0.27 to 0.47 ns later at global route, before any routed parasitics. From
global route to the routed database each branch moved 0.03 to 0.06 ns
earlier.

.. table:: Table 1. Mean clk latency by root stage, slow (ns)

   ================================  =========  ==========  ============  ============  ============
   Root stage                        Registers  Tree stage  Run 52,       Run 52,       Run 53,
                                                            global route  routed        global route
   ================================  =========  ==========  ============  ============  ============
   clk_ungated                       855        2.163       2.430         2.386         2.169
   u_broadcast_clock_gate_root       301        2.175       2.471         2.426         2.181
   u_cross_spectrum_clock_gate_root  2,327      2.167       2.454         2.410         2.173
   u_fit_clock_gate_root             2,468      2.174       2.600         2.542         2.180
   u_result_clock_gate_root          651        2.184       2.503         2.462         2.190
   u_cal0_clock_gate_root            48         2.176       2.480         2.453         2.182
   u_cal1_clock_gate_root            48         2.238       2.651         2.626         2.244
   u_pw0_clock_gate_root             64         2.176       2.599         2.565         2.182
   u_pw1_clock_gate_root             64         2.172       2.645         2.589         2.178
   u_pw2_clock_gate_root             64         2.170       2.568         2.513         2.176
   u_replica_clock_gate_root         32         2.293       2.614         2.577         2.295
   u_twiddle_clock_gate_root         32         2.157       2.460         2.426         2.162
   ================================  =========  ==========  ============  ============  ============

The difference is 35 sg13g2_buf_16 named clkbuf_route, which the step for
clock leaves behind a detour (flow/dfp_top/global_route_repair.tcl) put in
the tree. The step was written for run 19, where one leaf net of the stock
tree hung on a 2 mm wire round two macro rows. It buffers every clock net
with a load pin whose slew at slow is over 0.15 ns, and it took any input
pin as a load. The planned tree has slews over 0.15 ns at slow by design at
the outputs of the gates and on the long trunk and level nets, where the
plan holds sign-off's 150 ps limit at the typical corner. The stage log of
run 52 reads::

   [INFO FLW-0990] After design repair: setup -1.406 ns, hold -0.481 ns, 40 slew and 0 capacitance misses
   [INFO FLW-0991] Clock buffers beside far leaves: 35
   [INFO FLW-0990] After clock leaf repair: setup -0.533 ns, hold -0.147 ns, 40 slew and 0 capacitance misses

Table 2 gives where they stood. Every path to the top's clk registers
crossed the two on the port net and after the trunk buffer, and a branch
took one or two more, so that the branch means moved apart. The nine on
level nets of clk_ungated spread its registers from 2.165 to 2.792 ns routed
(tree stage 2.080 to 2.346 ns). Every hclk path crossed two. None of the 35
drove a register. They drew 0.685 mW busy and 0.482 mW idle at typical in
run 52's power breakdown.

.. table:: Table 2. Buffers of the step in run 52

   ========================================================  =======
   Net                                                       Buffers
   ========================================================  =======
   clk port net and trunk buffer output                      2
   Gate output ahead of the root buffer (all but cal0)       10
   Root buffer output (fit, pw0 to pw2, cal0, cal1)          6
   Level nets of clk_ungated                                 9
   Level net of the fit's tree                               1
   SRAM clock repeater nets of pw0 and pw2                   2
   hclk port net and first level net                         2
   Gate outputs of three AHB register gates (hclk)           3
   ========================================================  =======

The routed figures of run 52 also include the top's ECO, whose own step for
clock leaves looks only at register clock pins and added none.

1.2 Fix and trial
-----------------

Commit aef1c65 makes the step look only at register clock pins, as the
ECO's step does. Run 53 ran the repair session of that commit on run 52's
unrepaired global-route database (5_1_grt_unrepaired.odb), at 4 threads,
with run 52's element views. No buffer was added, and the setup repair that
follows ended better than run 52's::

   [INFO FLW-0991] Clock buffers beside far leaves: 0
   [INFO FLW-0990] After setup repair: setup 0.200 ns, hold -0.481 ns, 40 slew and 0 capacitance misses
   [INFO FLW-0990] After hold repair: setup 0.211 ns, hold 0.100 ns, 40 slew and 0 capacitance misses

Run 52 had reached -0.091 ns after its setup repair at the same point. Table
3 gives the register latency of run 53's repaired database with estimated
parasitics, against the same measure of run 52. Run 53 was not routed.

.. table:: Table 3. Register latency at global route, slow (ns)

   =====  ==========================  ==========================
   Clock  Run 52, min / mean / max    Run 53, min / mean / max
   =====  ==========================  ==========================
   clk    2.250 / 2.515 / 2.733       2.087 / 2.178 / 2.353
   hclk   not measured                1.546 / 1.568 / 1.633
   =====  ==========================  ==========================

Run 52's hclk at the tree stage was 1.536 / 1.557 / 1.623 ns and routed
1.687 / 1.758 / 1.818 ns.

1.3 Clock power of the top
--------------------------

Run 52's power breakdown gave the top's own clock network 12.54 mW busy and
4.83 mW idle at typical, against targets of 11.83 and 5.01 mW. The 35
buffers of section 1.1 drew 0.685 mW of the busy figure, most of it their
own internal power, so taking them out leaves the busy figure near 12.1 mW,
still over. Two more changes were tried at the tree stage (stage 4 only) on
a copy of run 52's placement and element views, at 4 threads: the tree
builder's -tree_buf set to sg13g2_buf_8 (run 56), and the top's largest
cluster diameter raised from 50 to 70 um (run 57), the figure that lets the
fit's and the cross-spectrum's clusters of eight fill up (specification,
section 7.1.3). Table 4 compares them with run 52's tree stage. Power is
the sum over the top's clock buffers from report_power at typical with
estimated parasitics and every gate held open, an upper bound of the busy
window, in a one-off session. Latency is at slow as in section 1.1.

.. table:: Table 4. Tree stage trials on run 52's placement

   ==========================  ======  ======================  =============  =======================  =========
   Tree                        Leaves  Level cells             Clock cells,   Latency (ns),            Skew (ns)
                                                               all open (mW)  min / mean / max
   ==========================  ======  ======================  =============  =======================  =========
   Run 52                      1,071   379 sg13g2_buf_16       28.11          2.080 / 2.172 / 2.346    0.266
   Run 56, tree buffer buf_8   1,071   257 buf_16, 122 buf_8   26.85          2.059 / 2.169 / 2.421    0.362
   Run 57, diameter 70 um      944     379 sg13g2_buf_16       26.79          2.083 / 2.171 / 2.362    0.280
   ==========================  ======  ======================  =============  =======================  =========

Both save about 1.3 mW with every gate open. The weaker level buffers of run
56 spread the branches by another 0.10 ns, which the skew target cannot
spare, while run 57's fuller clusters cost 0.014 ns. The top's flow now takes
run 57's diameter (flow/dfp_top/config.mk).

2 Element Metal4 capacitance
============================

Run 52's RC correlation read the element's Metal4 capacitance at +8.4%
(167 nets, 3,666 fF estimated against 3,381 fF extracted at typical). The
factor 0.884 came from runs 39, 40 and 42, and had read +4.2% on run 43.
Commit dfd6c18 took the factor from run 52 alone, the first element with
the planned tree: 0.884 x 3,381 / 3,666 = 0.815. Run 54, the release run
of that commit, routed its element with it, and the RC correlation of that
element, run at once on its own, read::

   OPEN dfp_element_Metal4: R +0.3%, C -8.6% over 155 nets (25037 um), limit 5%
   pass dfp_element_Metal5: R -0.1%, C -4.7% over 110 nets (24883 um), limit 5%

Run 54 was stopped in the top's tree stage, since its element could not
pass. The element's Metal4-dominant nets are few, and their extracted
capacitance per micron differs from run to run by about as much as the
limit, with no trend that follows the clock tree or the factor (Table 5).
Metal5 shows the same on a smaller scale.

.. table:: Table 5. Element Metal4 and Metal5 nets, extracted capacitance per micron

   ===  ======  ===========  ===============  ======  ======  ===========  ===============  ======
   Run  Metal4  Length (um)  Extracted (fF)   fF/um   Metal5  Length (um)  Extracted (fF)   fF/um
   ===  ======  ===========  ===============  ======  ======  ===========  ===============  ======
   39   157     25,838       3,649            0.1412  111     29,154       4,189            0.1437
   40   156     27,394       4,024            0.1469  108     26,445       3,780            0.1429
   42   156     27,181       4,054            0.1491  107     27,397       4,017            0.1466
   43   159     24,544       3,435            0.1399  93      24,337       3,609            0.1483
   52   167     25,170       3,381            0.1343  97      24,828       3,626            0.1460
   54   155     25,037       3,692            0.1475  110     24,883       3,760            0.1511
   ===  ======  ===========  ===============  ======  ======  ===========  ===============  ======

Table 5 counts the signal nets only. The correlation check also counts a few
clock nets, so its net counts differ by up to four. The figures come from
the RC correlation's DEF and SPEF of each run, split by a one-off script.

The factors of both layers now come from the six runs together, each run's
estimate taken back to a factor of 1: Metal4 0.869 from 950 nets (22,235 fF
extracted against 25,592 fF), Metal5 1.013 from 626 nets (22,981 fF against
22,684 fF). Applied to the six runs, the Metal4 factor reads +1.2%, -2.3%,
-3.8%, +2.3%, +6.6% and -2.5%, and the Metal5 factor +1.8%, +2.3%, -0.2%,
-1.2%, +0.3% and -3.3%. Run 52 would still miss on Metal4. These factors
are the third attempt at that layer. The flow library stays at 4.0.0, which
no hand-off has named yet. Run 55 routed its element with them, and that
element's RC correlation, run on its own, read::

   pass dfp_element_Metal4: R +0.6%, C +3.4% over 150 nets (22902 um), limit 5%
   pass dfp_element_Metal5: R -0.1%, C +1.6% over 123 nets (29367 um), limit 5%

3 Hand-off of run 52
====================

The hand-off of run 52 had been stopped with the session. It was made again
in run 52's build folder with ``make handoff HANDOFF_RUN=52`` and checked
with ``make handoff-check``: the self-test passed and the read-back passed
114 of 114 items.

4 Run 58
========

Run 58 was ``make signoff`` of commit defd9ab from an empty build folder at
11 threads, with the top's cluster diameter of 70 um and the six-run
Metal4 and Metal5 factors. The element passed its sign-off and its views
were written. At the top, the tree stage held its balance, and the
global-route stage put no clock buffer on the tree, so the clock figures on
the estimated wires stayed near the tree stage's (Table 6). The run was lost
when the machine was replaced during the top's detailed routing, and its
build folder with it. The stage logs that had been read before then give
the figures below. The element's own checks were not run.

.. table:: Table 6. Top clock at the global-route stage, slow, estimated wires (ns)

   ========================  ==========  ===========
   Figure                    Run 52      Run 58
   ========================  ==========  ===========
   Far-leaf clock buffers    35          0
   clk mean insertion        2.515       2.189
   clk skew                  0.483       0.315
   hclk mean insertion       n/a         1.587
   hclk skew                 n/a         0.076
   Setup after hold repair   n/a         +0.179
   Hold after hold repair    n/a         -0.036
   ========================  ==========  ===========

Run 52's clock figures are Table 3's, from the one-off session, with skew
as the spread from the first to the last register. Run 58's come from its
stage log. Hold at -0.036 ns after the
stage's repair is left to the ECO stage on the routed top, as in run 52.

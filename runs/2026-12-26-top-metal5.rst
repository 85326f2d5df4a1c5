==========================================
Run record: the top's Metal5 capacitance
==========================================

Run 63 (commit 7637a28) signed off both levels, but its RC correlation read
the top's Metal5 capacitance estimate 5.1% under extraction, against the 5%
limit, where run 59 had read -3.1%. This record traces the miss to the
result bus, gives the factor that followed, and gives run 65, the whole
``make signoff`` that lays the top out with it.

1 Cause
=======

The RC correlation of run 63 read::

   OPEN dfp_top_Metal5: R -0.1%, C -5.1% over 285 nets (192172 um), limit 5%

The correlation's DEF and SPEF of run 63 were split by net and by name
group with a one-off script (not committed). Table 1 gives the groups that
move the figure most.

.. table:: Table 1. Top's Metal5 nets in run 63, by group, factor 1.270

   ================================  =====  ===========  ==========  ==========  =======
   Group                             Nets   Length (um)  C est (fF)  C ext (fF)  C error
   ================================  =====  ===========  ==========  ==========  =======
   res_data, result bus              48     62,795       11,477      14,118      -18.7%
   cal_data0, band C                 8      5,240        952         1,214       -21.5%
   hwdata and hrdata, AHB            3      3,310        604         843         -28.4%
   every other net                   226    120,827      22,081      20,841      +6.0%
   All                               285    192,172      35,114      37,016      -5.1%
   ================================  =====  ===========  ==========  ==========  =======

Of the 64 bits of res_data, 48 run at least 90% of their 1.2 to 1.4 mm on
Metal5, from the hub through the 40 um east channel to the east edge, on
adjacent tracks at the minimum pitch (0.42 um, y 1,087 to 1,114 um). On a
bit with a neighbour on both sides the estimate reads 22 to 30% under
extraction (about 0.255 fF/um extracted against 0.183 fF/um); on a bit at
the edge of the bundle, or with one neighbour, it reads within 5%. The
estimate assumes a neighbour on every second track, scaled by the top's
factor from run 28, and the bundle's inner bits carry about twice that
coupling. Without res_data the layer reads +3.2%.

The bus is about a third of the layer's judged wire, so the layer's figure
follows how many bits lie on Metal5 and how they nest. Run 28's factor read
-3.4% on run 43 and -3.1% on run 59, which suggests the bus on Metal5 there
too; those runs' databases are gone, so their nets were not split. The clock work of run 63 did not cause the miss. The only clock net
that the check gives to Metal5 is the band F tap of the corridor trunk
(clk_trunk_fit_net, 458 um), which reads +77%, so the clock work pushes the
layer the other way. The
element's Metal4 and Metal5 have no such bus (its largest group, peak_power
on Metal4, is 5 nets of 1,239 um).

2 Fix
=====

Commit 3c24ad9 gives the top's Metal5 the factor of run 28 times the mean
ratio of extracted to estimated capacitance of runs 43, 59 and 63::

   1.270 x (1.035 + 1.032 + 1.054) / 3 = 1.270 x 1.040 = 1.321

It raises the estimate, so the set-up still only tightens. On the three
runs it would read +0.5%, +0.8% and -1.3%. The top reads its layer RC from
placement on, so run 65 lays the top out again from synthesis. The factors
of every other layer of both levels are unchanged. Commit 7ecdb1a raises
the flow library to 5.0.0, because the top's database changes with the
same inputs.

3 Run 65
========

Run 65 is ``make signoff`` at 14 threads in run 63's build folder (runs
table, note 44). The top was laid out from an empty folder with the new
factor, and the element's layout and views are run 61's (commit 9824744),
the element of run 59, whose inputs are unchanged. Its summary::

   element-final    PASS     46 s
   element-views    PASS      0 s
   top-final        PASS  10681 s
   signoff-element  PASS    887 s
   signoff-top      PASS   3897 s
   scan-check       PASS    662 s
   xstate-check     PASS     42 s
   own-checks       PASS    690 s
   handoff          PASS    452 s
   handoff-check    PASS    356 s
   SIGNOFF PASS dfp_element: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dfp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The hand-off check passed its self-test and all 114 read-back items, and
the scan shift (2 and 11 chains) and four-state simulations passed. The RC
correlation of the run read::

   pass dfp_top_Metal2: R -0.2%, C +3.6% over 806 nets (37802 um), limit 5%
   pass dfp_top_Metal3: R -0.2%, C +2.2% over 2202 nets (268558 um), limit 5%
   pass dfp_top_Metal4: R +0.6%, C -0.4% over 398 nets (84901 um), limit 5%
   pass dfp_top_Metal5: R -0.1%, C -0.3% over 304 nets (200109 um), limit 5%

The element's four layers read as in run 63 (Metal2 to Metal5 within
+3.4%), and the top's TopMetal1 carries 12 nets and is not judged. Table 2
splits the top's Metal5 of run 65 as Table 1 does for run 63.

.. table:: Table 2. Top's Metal5 nets in run 65, by group, factor 1.321

   ================================  =====  ===========  ==========  ==========  =======
   Group                             Nets   Length (um)  C est (fF)  C ext (fF)  C error
   ================================  =====  ===========  ==========  ==========  =======
   res_data, result bus              47     60,926       11,586      14,020      -17.4%
   cal_data0, band C                 6      4,041        764         895         -14.6%
   hwdata and hrdata, AHB            3      3,304        626         825         -24.1%
   every other net                   248    131,838      25,028      22,374      +11.9%
   All                               304    200,109      38,004      38,113      -0.3%
   ================================  =====  ===========  ==========  ==========  =======

The layer holds because the dense buses and the sparser rest cancel. Without
the result bus it would read +9.7%, so a layout that moved the bus off
Metal5 would miss on that layer. This weakness of the factor is listed as
open in the README.

Table 3 gives the run's main figures against run 63.

.. table:: Table 3. Runs 63 and 65

   ======================================  ==================  ==================
   Figure                                  Run 63              Run 65
   ======================================  ==================  ==================
   Top's Metal5 capacitance error          -5.1% (missed)      -0.3%
   Top setup and hold at sign-off          +0.719, +0.117 ns   +0.844, +0.119 ns
   Top power at sign-off                   37.04 mW            37.07 mW
   Top static drop, VDD and VSS            0.195%, 0.213%      0.196%, 0.206%
   Top stage guards                        +0.447, +0.405,     +0.449, +0.665,
                                           +0.551 ns           +0.667 ns
   Flat setup, slow                        -0.085 ns (missed)  -0.085 ns (missed)
   Top clk mean and skew, slow, routed     2.324, 0.352 ns     2.335, 0.464 ns
                                                               (skew missed)
   hclk mean and skew                      1.367, 0.127 ns     1.571, 0.111 ns
   Top's own busy and idle clock power     11.790, 4.601 mW    11.806, 4.576 mW
   Top placed cells, final                 59,048              59,058
   ======================================  ==================  ==================

4 New miss: the top's clk skew
==============================

The clock report of run 65 read::

   pass dfp_top_clk_slow: 6954 registers, latency 2.258 to 2.722 ns, mean 2.335 ns, skew 0.464 ns
   OPEN target_dfp_top_clk_skew: skew 0.464 ns against at most 0.40 ns

The latest registers are the 96 read registers of cal0 and cal1, at 2.716
and 2.717 ns on average (run 63: 2.514 and 2.606 ns). The tree stage had
balanced both branches to 2.405 and 2.410 ns. The capture clock path of
u_cal_ram0.read_data[8] at the slow corner, timed on the tree stage's
estimate and on the routed extraction (one-off sessions, not committed),
differs at one stage, the cal0 gate's root buffer driving its root net::

   tree stage  2.289 ^ u_cal0_clock_gate_root/X (sg13g2_buf_16)  cap 0.132 pF
               2.503 ^ clkbuf_0_u_cal0_clock_gate_root_net/X      delay 0.214 ns
   routed      2.307 ^ u_cal0_clock_gate_root/X (sg13g2_buf_16)  cap 0.333 pF
               2.719 ^ clkbuf_0_u_cal0_clock_gate_root_net/X      delay 0.412 ns

The root buffer stands in the hub at y 994 um and the branch's first tree
buffer in band C at y 412 um (cal1: 382 um), 0.6 mm apart. The routed root
nets are 1,310 and 1,392 um long, about half on Metal4 and half on Metal5,
because Metal4 cannot cross the replica and cal0 SRAMs and the wire runs
round them. The tree stage estimates the straight distance. Run 63 had the
same root nets (1,319 and 1,252 um), and its cal branches came 0.19 and
0.20 ns later than balanced, inside the skew target. pw2's root net to band
S is 1.7 mm routed in both runs, and its registers arrive at up to 2.56 ns.

Not done in this run: a mend, such as gates for cal0, cal1 and pw2 in their
bands on a trunk tap as band F has, or balancing those branches on a routed
estimate. The skew stands on signoff/pending with this cause.

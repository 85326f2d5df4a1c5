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
global-route stage put no clock buffer on the tree. Its repair ended at
setup +0.179 ns and hold -0.036 ns, the hold being left to the ECO stage on
the routed top. The run was lost when the machine was replaced during the
top's detailed routing, and its build folder with it. Run 59 repeated these
stages to the same figures, and section 5 gives them.

5 Release run, run 59
=====================

Run 59 is ``make signoff`` of commit 9f17c8e from a clean checkout and an
empty build folder, at 11 threads, from 14:19 UTC. Its inputs are those of
run 58 (commit 9f17c8e adds only documents to defd9ab). The element
repeated run 55's exactly, with the same RC correlation on every layer, and
the top repeated run 58's stages as far as run 58 had gone. Both levels
signed off, but the run missed two of the plan's clock targets, the top's
busy clock power by 0.001 mW, flat setup and two stage guards, so release
1.2 is not tagged. Table 7 sums up the run's results.

.. table:: Table 7. Run 59 at a glance

   =====================================  ==================================
   Step                                   Result
   =====================================  ==================================
   element-final, element-views           pass, 1,363 s and 31 s
   top-final                              pass, 10,180 s
   Sign-off, dfp_element                  SIGNOFF PASS, 678 s
   Sign-off, dfp_top                      SIGNOFF PASS, 2,490 s
   Scan shift, four-state simulation      pass
   Own checks                             fail: flat setup, two stage
                                          guards, top clk mean and skew,
                                          top busy clock power
   =====================================  ==================================

5.1 Element
-----------

The element signed off::

   SIGNOFF PASS dfp_element: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 8 gives its sign-off figures against runs 43 and 52.

.. table:: Table 8. dfp_element at sign-off

   ==========================  ==========  ==========  ==========
   Figure                      Run 43      Run 52      Run 59
   ==========================  ==========  ==========  ==========
   Setup at slow (ns)          +0.764      +0.946      +0.076
   Hold at fast (ns)           +0.067      +0.037      +0.042
   Mean clock latency (ns)     2.076       1.344       1.354
   Clock skew (ns)             0.202       0.137       0.129
   Port skew (ns)              0.166       0.078       0.071
   Clock power (mW)            3.770       2.066       2.056
   Power (mW)                  7.375       5.658       5.647
   Static drop, worst (%)      0.091       0.117       0.139
   Placed cells                21,883      21,474      21,468
   ==========================  ==========  ==========  ==========

Run 59's element dropped 0.074% on VDD and 0.139% on VSS, and its top
0.215% on each rail (sign-off's ir check).

The element's setup slack fell from +0.946 to +0.076 ns, while its flow read
+0.45 ns after placement, +0.21 ns after the tree (guard 0.2 ns) and
+0.35 ns at the end. The worst path runs from u_capture.commit_count[0] to
u_capture.sample_hold through 33 cells. The placer split the capture
control of the ungated branch between two places 500 um apart, one near the
capture SRAM at x 320 um and one near the element's east port column at
x 830 um, and the path crosses between them three times. Each crossing
hangs on a weak driver::

   2   146.8970    0.9309    0.9031    2.9763 ^ _22901_/Y (sg13g2_inv_1)
   1   129.7046    1.2406    0.9860    5.1193 v _22920_/Y (sg13g2_o21ai_1)
   7    97.6410    0.6207    0.6020    7.1279 ^ place3385/X (sg13g2_buf_1)

The flow's final report gives these loads as 0.13, 0.12 and 0.09 pF, about
a tenth less than sign-off's extraction, and reads the path with +0.35 ns,
0.27 ns more than sign-off. The tree
picture (doc/images/dfp_element_tree.png) shows the two groups of the orange
clk_ungated branch, in the upper left and at the east edge. Run 52's tree
picture shows the same two groups, so the split is not new, but how run
52's capture path ran could not be compared, since its database went with
the machine. The repair stages leave the path alone because its slack stays
above their margins at every stage. The project's own timing, on the
flow's extraction, reads the same path at -0.085 ns, both in the routed
element's stage guard and in flat timing of both levels, and so fails both
checks (pending list). The same endpoint held the element's placement guard
at +0.390 ns in run 40. No fix was tried in this release.

5.2 Top
-------

The top repeated run 58's global-route stage to the same figures, and its
ECO read setup +0.225 ns at slow and hold -0.025 ns at fast on the
extracted wires before its repair, and +0.236 ns and +0.087 ns after it.
Three rounds of antenna repair followed (52, 9 and 4 nets), each with a
detailed route, which is why top-final took 10,180 s against run 52's
8,487 s. The clean stage found no router violation, and the pin stage
buffered 16 SRAM input pins. The top signed off::

   SIGNOFF PASS dfp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. table:: Table 9. dfp_top at sign-off

   ==========================  ============  ============  ============
   Figure                      Run 43        Run 52        Run 59
   ==========================  ============  ============  ============
   Setup at slow (ns)          +0.780        +0.731        +0.422
   Hold at fast (ns)           +0.079        +0.101        +0.098
   Mean clock latency (ns)     3.488         2.468         2.931
   Clock skew (ns)             0.985         0.628         0.824
   Port skew (ns)              0.411         0.208         0.188
   Clock power (mW)            8.361         5.794         5.407
   Power (mW)                  46.955        37.379        36.980
   Static drop, worst (%)      0.266         0.198         0.215
   Placed cells                60,614        59,165        59,260
   ==========================  ============  ============  ============

The top's hold repair added 246 buffers at the tree stage, 176 at global
route and 37 in the ECO. The element's tree stage added 224. The routed
trees hold 469 tree cells in the element and 1,462 at the top (the tree
pictures' dumps, which count every buffer on a clock net).

5.3 Top clock
-------------

Table 10 gives the routed clock report at slow, with run 52's figures.

.. table:: Table 10. Routed clocks, slow corner (ns)

   ========================================  ===============  ===============
   Figure                                    Run 52           Run 59
   ========================================  ===============  ===============
   Element clk mean, skew                    1.343, 0.137     1.352, 0.129
   Top clk mean, skew                        2.466, 0.628     2.930, 0.827
   Top hclk mean, skew                       1.758, 0.131     1.558, 0.082
   Element registers from the top's mean     -0.030 to        +0.006 to
                                             -0.015           +0.023
   ========================================  ===============  ===============

hclk now meets its target, and its pending row goes. The top's clk missed
both its mean and its skew. Its register arrivals were measured on the
global-route stage's database (5_1_grt.odb) in two ways, with the same
script as the clock report's and the slow Liberty: on placement wires
(estimate_parasitics -placement) the mean was 2.128 ns and the skew
0.310 ns, but on the global route's wires
(estimate_parasitics -global_routing) 3.082 ns and 0.766 ns, close to the
routed 2.930 and 0.827 ns. Table 11 gives the means by root stage.

.. table:: Table 11. Mean clk latency by root stage, run 59, slow (ns)

   ================================  =========  =========  ============  ======
   Root stage                        Registers  Placement  Global route  Routed
   ================================  =========  =========  ============  ======
   clk_ungated                       855        2.098      2.965         2.795
   u_cross_spectrum_clock_gate_root  2,327      2.108      2.941         2.778
   u_fit_clock_gate_root             2,468      2.138      3.273         3.121
   u_result_clock_gate_root          651        2.133      2.962         2.828
   u_broadcast_clock_gate_root       301        2.149      2.994         2.864
   u_pw0_clock_gate_root             64         2.219      3.398         3.297
   u_pw1_clock_gate_root             64         2.207      3.334         3.289
   u_pw2_clock_gate_root             64         2.313      3.328         3.236
   u_cal0_clock_gate_root            48         2.191      3.156         3.077
   u_cal1_clock_gate_root            48         2.151      3.096         3.082
   u_replica_clock_gate_root         32         2.293      3.170         2.997
   u_twiddle_clock_gate_root         32         2.208      3.075         2.888
   ================================  =========  =========  ============  ======

The common part of every path shows the cause. From the clk port to the
output of the hub's trunk buffer, the path to a register of the fit takes
0.640 ns on placement wires, 1.449 ns on the global route's and 1.308 ns
routed. The port net's load is 0.084, 0.223 and 0.187 pF in the same order,
and the trunk net from clk_trunk_fit 0.160, 0.368 and 0.329 pF, so both are
routed at about twice their placement length. The fit's root net and its
sixth level net show the same (0.320 and 0.401 pF on the global route's
wires, each with about 0.5 ns of wire delay). The global-route stage of
commit aef1c65 no longer buffers such nets, and run 53's trial, judged at
global route, read figures close to those of placement wires (Table 3),
where the detours do not show. In
run 52 the stage's 35 buffers stood on nets of this kind (the port net, the
trunk net, root and level nets, Table 2) and split them,
which kept its routed mean at 2.466 ns although they spread the branches.
The port net shows why. The clk port stands on the north edge at x
1,682.88 um, above u_pw_ram0 (x 1,290.72 to 2,075.20 um, y 2,014.74 to
2,133.52 um), and clk_trunk_fit stands below that SRAM at y 1,787.94 um. Its
guides run from the port 390 um east along Metal3, down Metal2 past the
SRAM's east end and back west on Metal5, about 1.2 mm for 408 um. Above an
SRAM only TopMetal1 runs upright, so every upright clock net of the spine
that crosses an SRAM row goes round it in the same way, the trunk from
clk_trunk_fit to the hub across u_pw_ram1 and u_twiddle_ram among them.

Run 60 tried one change at global route on run 59's tree-stage database:
the clock nets given Metal4 to TopMetal1 (set_routing_layers -clock, added
to a copy of the stage's hook, 4 threads, not committed). Measured the same
way before any repair, the mean and skew on the global route's wires were
3.062 and 0.680 ns, against 3.076 and 0.745 ns for run 59's own global
route (5_1_grt_unrepaired.odb). The detours stayed, so the layer range is
not the cause, and TopMetal1 over the SRAM rows does not take the nets as
the stage sets it up. Which of the straps or the layer's margins block it
was not traced. A fix must keep the trunk and the level nets off the SRAM
rows or give them a way over them (the clock port beside a row's end, a
trunk along the rows' ends, or reserved TopMetal1 tracks), and judge the
tree on the global route's wires.

5.4 Power and other own checks
------------------------------

The power breakdown on the final netlists with extracted parasitics at
typical, in the workload's windows, read:

.. table:: Table 12. Clock network power, typical (mW)

   ======================================  ===============  ===============  =============
   Figure                                  Run 52           Run 59           Target
   ======================================  ===============  ===============  =============
   Element, busy and idle                  8.06, 1.20       8.133, 1.184     9.78, 1.62
   Top's own, busy and idle                12.54, 4.83      11.831, 4.488    11.83, 5.01
   Top with elements, busy and idle        44.80, 9.65      44.363, 9.222    50.95, 11.47
   Idle ratio, element and top             6.1%, 10.7%      6.0%, 10.5%      15%
   ======================================  ===============  ===============  =============

The top's own busy clock power misses its target by 0.001 mW. Run 52's
element and top-with-elements figures are the idle-power check's clock
group, run 59's the power breakdown's. The RC correlation passed every
judged layer at both levels (element Metal4 C +3.4%, Metal5 C +1.6%; top
within 3.2%). Flat timing passed hold at both corners and setup in every
mode but func at slow (-0.085 ns, section 5.1). The stage guards passed the
element's placement and tree stages (+0.416, +0.347 ns) and the top's tree
and routed stages (+0.401, +0.247 ns), and failed the routed element
(-0.085 ns) and the top's placement (+0.106 ns against 0.4 ns, at
u_fit.sum_index_value_middle[15], run 52 +0.500 ns). The cause of the top's
placement miss was not traced.

With the six misses on signoff/pending, ``make own-checks`` was run again
in run 59's build folder. Every check passed or left only its pending rows
open, but for the stage guards, whose self-test failed: its case of a
missing routed element read the project's own pending row for that guard
and came out open instead of failed. The self-test cases of the stage
guards and the clock report now take no pending rows (commit 59ace88), and
with them the stage guards read 4 passed and 2 open on run 59. A whole
``make own-checks`` of that commit's scripts on run 59 then passed, with the
six pending items open.

5.5 Hand-off
------------

make signoff's hand-off named an unrecorded run. With run 59 in the runs
table, ``make handoff HANDOFF_RUN=59`` in the same build folder wrote the
manifest again (30 views of run 59, commit 9f17c8e, flow library 4.0.0), and
``make handoff-check`` passed its self-test and all 114 read-back items.

5.6 Not done
------------

- No trial of a fix for the element's capture path or the top's placement
  guard was run, and only run 60's layer range for the top's clock nets.
- Run 52's element database was no longer at hand, so its capture path
  could not be compared with run 59's.
- ``signoff run --release`` was run on the element only, beside the
  release run, where it failed its record check against run 52's figures
  in runs/signoff.csv (setup 0.076 against 0.946 ns); the sign-off runs of
  make signoff then wrote run 59's figures there.

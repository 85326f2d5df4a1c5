======================================
Run record: checks on the release runs
======================================

Four questions about the release runs were answered from the build folders of
runs 39, 40 and 43, with run 42 for one comparison. Nothing was built again
except one global placement trial (section 2.3). Every other figure below was
read from the runs' own reports or measured by scripts/endpoint_slack.tcl and
scripts/net_tree.tcl on the runs' databases, each with the slow or fast
Liberty of the kit's standard cells (revision 0.1.4, as the flow and the own
checks use), the run's element views and the run's extracted SPEF. Sign-off
times the cells by the platform's revision 0.1.3, so its figures differ from
the scripts' by some tens of picoseconds. Every session ran at 2 threads or
fewer.

Table 1 gives the build folder of each run. Each make log names its worktree
in its first lines, and the folder's top results and sign-off report fall
between the run's commit and the commit that recorded it.

.. table:: Table 1. Runs and build folders

   ===  =======  ========  ========================  ===================================
   Run  Commit   Folder    Top results written       Sign-off of dfp_top
   ===  =======  ========  ========================  ===================================
   39   f63e29a  release3  24 Dec 01:25 to 05:04     PASS, setup 0.99143 ns, 05:45
   40   35f4011  release5  24 Dec 06:41 to 09:41     PASS, setup 0.074523 ns, 10:21
   42   b52b0f0  release6  24 Dec 15:01 to 20:12     FAIL (routing, lvs, parasitics),
                                                     setup 0.70453 ns, 20:48
   43   c84e8ff  release7  24 Dec 22:23 to 25 Dec    PASS, setup 0.77987 ns, 01:29
                           00:44
   ===  =======  ========  ========================  ===================================

The make loop of release3 ends in ``top-route ... Terminated``, as run 39's
record describes, and release7's log runs from 22:02 to 01:49 UTC, as run 43's
record gives. The folders fix1 and fix2 are copies of release5 and release6
with later ECO results (16:30 and 23:29), the trials of runs 41 and 44, and
were not used.

1 Static drop, run 43
=====================

Sign-off's ir check passed at both levels. Table 2 gives its worst static drop
per rail, with the place its report names. The element is analysed with ideal
supplies on its 36 TopMetal1 pin shapes, and the top at 12 source points on
its four sides, with each element as a load of 7.38 mW.

.. table:: Table 2. Worst static drop, run 43

   ===========  ====  ========  =======  ==========================================
   Level        Rail  Drop (%)  Drop     Place
   ===========  ====  ========  =======  ==========================================
   dfp_element  VDD   0.0908    1.09 mV  delaybuf_8_clk (382.8, 490.892)
   dfp_element  VSS   0.0914    1.10 mV  clkbuf_1_0_0_clk (417.36, 488.009)
   dfp_top      VDD   0.2663    3.20 mV  hold13935 (76.996, 964.215)
   dfp_top      VSS   0.2348    2.82 mV  clkbuf_route_814405 (123.6, 967.29)
   ===========  ====  ========  =======  ==========================================

The items of both reports read::

   dfp_top      drop/VDD  pass  0.26625 % (at most 1.5), 3.2 mV at hold13935 (76.996, 964.215)
   dfp_top      drop/VSS  pass  0.23475 % (at most 1.5), 2.82 mV at clkbuf_route_814405 (123.6, 967.29)
   dfp_element  drop/VDD  pass  0.09075 % (at most 1.5), 1.09 mV at delaybuf_8_clk (382.8, 490.892)
   dfp_element  drop/VSS  pass  0.091417 % (at most 1.5), 1.1 mV at clkbuf_1_0_0_clk (417.36, 488.009)

The top's worst points lie near the west edge (x 77 and 124 um), not at an
element. The top's voltage files give one node per element, where the drop is
0.82 to 0.96 mV on VDD (u_element1 worst, 1.199037 V) and 0.73 to 0.91 mV on
VSS (u_element1, 0.000910 V). A cell inside an element therefore sees at most
0.96 + 1.09 = 2.05 mV on VDD (0.171%) and 0.91 + 1.10 = 2.01 mV on VSS
(0.168%). Adding the two levels' worst drops wherever they lie bounds the sum
at 4.29 mV (0.357%) on VDD and 3.92 mV (0.326%) on VSS. Either way the rails
stay under an eighth of the specification's 3% per rail (section 9, 36 mV),
and each level under a fifth of its 1.5% share.

2 Setup from run to run
=======================

2.1 Worst paths
---------------

The top's sign-off setup slack at the slow corner read +0.991, +0.075 and
+0.780 ns in runs 39, 40 and 43. Table 3 gives the path behind each figure.
All three are in path group clk, launched and captured by clk.

.. table:: Table 3. Worst setup path at sign-off

   ===  =========  ================================  ================================
   Run  Slack      Startpoint                        Endpoint
   ===  =========  ================================  ================================
   39   +0.991 ns  u_fit.line_fit_weight[0]          u_fit.weight_value_part[0][24]
   40   +0.075 ns  res_ready (input port)            u_result.res_data[14]
   43   +0.780 ns  u_fit.word_data[16]               u_fit.bin_kept
   ===  =========  ================================  ================================

In run 43 the register u_fit.word_data[16] (sg13g2_sdfrbpq_1) drives 242 fF
with a 1.25 ns slew, and the last gate before bin_kept (sg13g2_nand3_1) drives
98.6 fF with a 1.34 ns slew::

   2  242.2973  1.2499  1.2121   5.0760 v u_fit.word_data[16]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1   98.6074  1.3418  1.1485  10.6050 v _138752_/Y (sg13g2_nand3_1)
                                  0.7799   slack (MET)

2.2 Stage by stage
------------------

scripts/endpoint_slack.tcl timed each stage database of the three runs in
functional mode at the slow corner, as the stage guards do. Placement and the
tree stage use the top's layer RC on placement estimates, global route the
estimate on the stored global routes, the routed stage (5_route.odb) the
ECO's own extraction of that database before its repair, and the final
database the own checks' extraction. Table 4 gives the design's worst slack
and its endpoint at each stage.

.. table:: Table 4. Worst setup slack by stage

   ============  ===  ==========  ======================================
   Stage         Run  Slack (ns)  Endpoint
   ============  ===  ==========  ======================================
   Placement     39   +0.509      u_fit.sum_index_value_carry_middle
                 40   +0.615      u_fit.sum_index_value_middle[15]
                 43   +0.606      u_fit.sum_index_value_middle[15]
   Tree stage    39   +0.515      u_result.res_data[11]
                 40   +0.500      u_fit.sum_index_value_middle[15]
                 43   +0.372      u_result.res_data[10]
   Global route  39   +0.205      u_fit.u_slope_divider.low_borrow
                 40   +0.204      u_fit.weight_value_part[1][23]
                 43   +0.217      u_fit.weight_value_part[1][23]
   Routed        39   +0.255      u_result.res_data[41]
                 40   +0.451      u_result.res_data[14]
                 43   +0.215      u_fit.bin_kept
   Final         39   +0.729      u_fit.weight_value_part[0][24]
                 40   -0.108      u_result.res_data[14]
                 43   +0.641      u_cross_spectrum.g_lane[0].part[0][46]
   Sign-off      39   +0.991      u_fit.weight_value_part[0][24]
                 40   +0.075      u_result.res_data[14]
                 43   +0.780      u_fit.bin_kept
   ============  ===  ==========  ======================================

Table 5 follows the three endpoints of Table 3 through the same stages.

.. table:: Table 5. Setup slack of the sign-off endpoints by stage (ns)

   ===============  =========================  =========================  =========================
   Stage            weight_value_part[0][24]   res_data[14]               bin_kept
                    runs 39, 40, 43            runs 39, 40, 43            runs 39, 40, 43
   ===============  =========================  =========================  =========================
   Placement        +1.245 +1.016 +0.982       +0.600 +0.646 +0.668       +1.048 +1.832 +1.216
   Tree stage       +0.948 +0.838 +0.817       +0.527 +0.573 +0.382       +0.977 +1.708 +1.142
   Global route     +0.319 +0.340 +0.254       +0.219 +0.286 +0.260       +0.664 +0.324 +0.470
   Routed           +0.640 +0.712 +0.742       +0.339 +0.451 +0.669       +1.105 +0.513 +0.215
   Final            +0.729 +0.739 +0.781       +0.878 -0.108 +0.686       +1.175 +0.762 +0.721
   Sign-off         +0.991 +1.010 +1.051       +1.055 +0.075 +0.864       +1.237 +0.823 +0.780
   ===============  =========================  =========================  =========================

The flow's own figures for the same stages follow. They differ from Table 4,
because the flow times shift paths too (the test inputs are left free) and,
before commit b52b0f0, read the constraints ahead of the parasitics::

   run 39  [INFO FLW-0990] After hold repair: setup 0.033 ns, hold 0.100 ns, 79 slew and 10 capacitance misses
   run 39  [INFO FLW-0981] On the extracted wires: setup -0.007 ns at slow, hold 0.032 ns at fast, 162 slew and 11 capacitance misses
   run 40  [INFO FLW-0981] On the extracted wires: setup 0.507 ns at slow, hold -0.138 ns at fast, 146 slew and 1 capacitance misses
   run 40  [INFO FLW-0953] After round 1: setup -0.280 ns at slow, hold 0.082 ns at fast, 0 pins over a slew limit, 0 capacitance misses
   run 43  [INFO FLW-0981] On the extracted wires: setup 0.208 ns at slow, hold -0.117 ns at fast, 96 slew and 0 capacitance misses
   run 43  [INFO FLW-0981] After the repair: setup 0.458 ns at slow, hold 0.069 ns at fast, 21 slew and 0 capacitance misses

Three patterns show in Tables 4 and 5.

- weight_value_part[0][24] keeps its slack within 0.27 ns across the runs at
  every stage. It was the worst at sign-off in run 39 only because nothing
  else was lower.
- res_data[14] stays within 0.33 ns of itself up to the routed database. In
  run 40 it then loses 0.56 ns in the ECO, to the sg13g2_dlygate4sd3_1 that
  the hold repair put on res_ready (run record of the constraint order in the
  top ECO). This is the only move at sign-off that follows a change, commit
  b52b0f0.
- bin_kept moves by 0.78 ns between runs at placement and by 0.89 ns on the
  routed database, with the same RTL and no change to the fit. Run 43's
  routed database left it at +0.215 ns, and the ECO's repair raised it to
  +0.721 ns, which left it the worst at sign-off.

The design's worst slack stays in a narrow band wherever a repair works to a
target (0.51 to 0.62 ns at placement against the 0.4 ns guard, 0.204 to
0.217 ns at global route). It spreads by 0.24 ns on the routed database and
is then decided by the ECO.

2.3 Where the spread enters
---------------------------

The four release runs 39, 40, 42 and 43 have the same synthesized database
(1_synth.odb), floorplan and I/O placement (3_2_place_iop.odb), byte for byte,
and the same top platform (the cell lists, Liberty links and layer RC). Their
global placement logs are the same line for line up to iteration 246, where
the first timing-driven step runs repair_design, and part there::

   run 39  [INFO RSZ-0038] Inserted 3502 buffers in 774 nets.
   run 40  [INFO RSZ-0038] Inserted 3501 buffers in 774 nets.
   run 42  [INFO RSZ-0038] Inserted 3502 buffers in 774 nets.
   run 43  [INFO RSZ-0038] Inserted 3503 buffers in 774 nets.

The only input of that step that differs is the element's Liberty view, which
is written anew with each element run (3,098 of the 6,104 numbers of the slow
view differ between runs 40 and 43). Global placement of run 43 was run again
at 2 threads from run 43's 3_2_place_iop.odb, with the stage's own settings,
once with run 43's element views and once with run 40's. The first trial
repeated run 43's log (made at 8 threads) line for line to the end of
global_placement, and the second repeated run 40's::

   run 43 views  [INFO RSZ-0038] Inserted 3503 buffers in 774 nets.   GPL-1014 Final placement area: 952114.19 (+7.67%)
   run 40 views  [INFO RSZ-0038] Inserted 3501 buffers in 774 nets.   GPL-1014 Final placement area: 946969.74 (+7.09%)

Global placement is therefore repeatable for given inputs, and the top's
placement follows the element's timing view. Every element run gives the top
a new placement.

2.4 What this means for closure
-------------------------------

Runs 39 and 43 are both sound and read +0.991 and +0.780 ns at sign-off, at
different endpoints, after changes none of which touched the fit. On this
evidence two sound runs of the top differ by about 0.2 ns in sign-off setup,
and a single endpoint by up to 0.9 ns, whenever the element is rebuilt. A
change between two runs that moves the worst slack by less than that cannot be
credited or blamed from the two figures alone. It has to be traced at the
endpoints, as res_data[14] was in run 40. The placement and tree guards held
in all three runs, but they do not predict which endpoint the routed database
leaves lowest, so the ECO's setup repair remains the step that sets the final
figure.

3 Synchronized core reset, run 43
==================================

3.1 Tree
--------

The second stage of u_core_reset_sync (dfp_reset_sync on rst_n) stands in
the hub at (1,683.8, 718.2) um. Its output passes the test-mode bypass
multiplexer (_139460_, sg13g2_mux2_1) and then 12 levels of buffers built by
the repair steps, to the four element rst_n pins, 1,072 RESET_B pins of the
top's registers and one scan input. scripts/net_tree.tcl walked the tree on
6_final.odb with the own checks' extraction. Four antenna diodes hang on it
as well. Table 6 gives it level by level, with the slews at the slow corner.

.. table:: Table 6. Core reset tree by level, slow corner

   =====  =======  ===============================  =======  =========  ==========
   Level  Drivers  Cells                            Fanout   Wire (um)  Slew (ns)
   =====  =======  ===============================  =======  =========  ==========
   0      1        sg13g2_sdfrbpq_1 (synchronizer)  2        67         0.141
   1      1        sg13g2_mux2_1                    3        507        0.622
   2      3        sg13g2_buf_16, 2 sg13g2_buf_8    5 to 7   3,096      0.212
   3      10       9 sg13g2_buf_2, 1 sg13g2_buf_8   1 to 8   1,645      0.242
   4      19       sg13g2_buf_2                     4 to 8   4,845      0.652
   5      37       sg13g2_buf_2                     4 to 8   4,994      0.487
   6      36       sg13g2_buf_2                     4 to 8   5,099      0.738
   7      41       sg13g2_buf_2                     4 to 8   3,272      0.231
   8      22       sg13g2_buf_2                     4 to 8   1,669      0.208
   9      9        sg13g2_buf_2                     1 to 8   610        0.203
   10     1        sg13g2_buf_2                     4        90         0.109
   11     3        sg13g2_buf_2                     5 to 8   218        0.179
   12     1        sg13g2_buf_2                     8        110        0.201
   13     1        sg13g2_buf_2                     8        57         0.166
   =====  =======  ===============================  =======  =========  ==========

The tree holds 183 buffers (179 sg13g2_buf_2, 3 sg13g2_buf_8, 1
sg13g2_buf_16) and 26.3 mm of wire. The four elements are reached after one
or two buffers (u_element2 and u_element3 at level 3, u_element0 and
u_element1 at level 4), the top's registers after 1 to 12. The slowest slew is
0.738 ns, at place10259 (sg13g2_buf_2 on 1,012 um with a fanout of 8), against
the library's 2.507 ns limit.

3.2 Arrivals and checks
-----------------------

Table 7 gives the arrivals of the rising (deasserting) edge at the tree's
sinks, counted from the clk edge at the port, and the clock arrival at the
same sinks. For the elements the clock arrival is that at the element's clk
pin, and the element's own insertion delay (1.42 to 1.76 ns at slow in its
view) lies inside its setup and hold arcs on rst_n.

.. table:: Table 7. Core reset arrivals and checks (ns)

   ===============  ======  ==============  ==============  ==============  ===============  ==============
   Sinks            Corner  Late arrival    Early arrival   Clock arrival   Late check       Early check
   ===============  ======  ==============  ==============  ==============  ===============  ==============
   4 element rst_n  slow    5.389 to 5.676  4.778 to 5.037  1.908 to 2.375  setup +4.097     hold +1.918
   4 element rst_n  fast    2.283 to 2.411  2.007 to 2.122  0.812 to 0.961  setup +6.578     hold +0.709
   1,072 RESET_B    slow    5.323 to 8.700  4.719 to 7.750  3.288 to 4.122  recovery +2.737  removal +1.353
   1,072 RESET_B    fast    2.230 to 3.519  1.960 to 3.111  1.371 to 1.875  recovery +6.075  removal +0.504
   ===============  ======  ==============  ==============  ==============  ===============  ==============

The synchronizer's clock pin is reached at 3.85 ns at slow, behind the hub's
delay buffers, so the last RESET_B (u_broadcast.broadcast_word0[42], level
14) is reached 4.85 ns after the synchronizer's clock edge. Sign-off's slack
check names the same worst pins, within 0.09 ns of the walk. Its lines at
slow (recovery, setup) and fast (removal, hold) read::

   slack  max  recovery  2.826623  u_broadcast.broadcast_word0[42]$_DFF_PN0_/RESET_B  u_core_reset_sync.second_stage$_DFF_PN0_/Q
   slack  min  removal   0.533050  host_merge$_DFF_PN0_/RESET_B                       u_core_reset_sync.second_stage$_DFF_PN0_/Q
   slack  max  setup     4.144030  u_element0/rst_n                                   u_core_reset_sync.second_stage$_DFF_PN0_/Q
   slack  min  hold      0.741137  u_element3/rst_n                                   u_core_reset_sync.second_stage$_DFF_PN0_/Q

3.3 Judgement
-------------

The specification (section 7) has every element leave reset in the same cycle.
That holds when every receiver of the deasserting edge meets its recovery or
setup check against the next clk edge and its removal or hold check against
the launching edge. Both are met at every sink at both corners, with 2.74 ns
of recovery at slow and 0.50 ns of removal at fast as the least margins, and
4.10 ns of setup and 0.71 ns of hold at the element pins. The four elements
alone lie within 0.29 ns of one another at slow (5.389 to 5.676 ns) and 0.13
ns at fast, under the 0.47 ns spread of their own clock pins.

Across all 1,076 sinks the late arrivals spread by 3.38 ns at slow, 40% of the
8.474 ns period and four times the 0.83 ns clock skew among the same
registers. That spread does not break the requirement, because no sink comes
within 0.5 ns of either check, but it is uncontrolled. The tree is whatever
the repair steps build from sg13g2_buf_2 in each run, it is not balanced, and
only the timing checks watch it. Its weakest stage is the multiplexer, a
sg13g2_mux2_1 that drives 507 um and three buffers at a 0.62 ns slew.

The repair's tree is therefore enough for run 43. A planned tree is not
needed to meet the specification, and none is proposed here. Should a later
run lose the removal margin at fast, the first step is a sg13g2_buf_16 beside
the multiplexer's output, and the next a trunk of sg13g2_buf_16 from the hub
to the bands with sg13g2_buf_8 leaves, as the clock trunks are built.

4 hclk latency, runs 40 and 43
==============================

The mean latency of the hclk registers at slow rose from 1.571 ns in run 40 to
1.852 ns in run 43. scripts/net_tree.tcl walked both trees from the hclk port
to the 316 registers. Table 8 compares them stage by stage at the slow corner.
The sign-off rows come from sign-off's timing report, the rest from the walk.

.. table:: Table 8. hclk tree, runs 40 and 43, slow corner

   =========================================  ===================  ===================
   Item                                       Run 40 (35f4011)     Run 43 (c84e8ff)
   =========================================  ===================  ===================
   Port net rule                              CTS_NDR_20           none
   Port net wire                              1,711 um             1,676 um
   Port net loads                             root buffer          root buffer and
                                                                   ANTENNA_564
   Port net capacitance, extracted, typical   166 fF, all to       259 fF, 130 fF of
                                              ground               it coupling
   Port net load, sign-off                    202.1 fF             307.5 fF
   Port to root buffer, sign-off              0.529 ns             0.768 ns
   Slew at the root buffer, sign-off          0.645 ns             0.980 ns
   Root buffer (sg13g2_buf_16), sign-off      0.326 ns             0.389 ns
   Root buffer output, late and early         0.860, 0.769 ns      1.164, 1.040 ns
   Root output to registers, late and early   0.805, 0.708 ns      0.798, 0.703 ns
   Register latency, mean                     1.571 ns             1.852 ns
   Levels, buffers, clock gates               8, 84, 6             8, 80, 6
   Tree wire, port net included               11,009 um            9,936 um
   =========================================  ===================  ===================

The whole rise, 0.287 ns on the mean of late and early arrival, lies between
the port and the root buffer's output. Below the root buffer the tree is 5 to
7 ps faster in run 43, with four fewer buffers and 1.0 mm less wire. The root
buffer is inserted into hclk's net by the repair on the global route, and its
output net carries CTS_NDR_20 in run 40 and no rule in run 43.

The port net is driven in the constraints by a sg13g2_buf_2, as every input
is, so its delay follows its capacitance closely. In run 40 the net ran with
its double-spacing rule along the south edge on Metal3 at y 23.9 um and up to
the root buffer mostly on Metal2, and extraction kept no coupling on it. In
run 43, without the rule, it runs on Metal3 at y 39.9 um, up Metal4 at
x 2,278.6 um and back on Metal3 to the buffer. Extraction gives 130 fF of
coupling, 114 fF of it to hwdata[31]. The net also carries an antenna diode
(ANTENNA_564) in run 43.

Commit c84e8ff, which takes the rule off the clock port nets after the tree
(clear_clock_port_rules in flow/lib/clock.tcl), explains the rise. Run 42,
whose pin stage took the rule off hclk only in its last route, lies between
the two. Table 9 gives the four release runs, with the mean register latency
from sign-off's own clock arrivals.

.. table:: Table 9. hclk port net at sign-off, slow corner

   ===  =======================================  ==========  ==========  ============
   Run  Rule on the port net                     Load        Delay       Mean latency
   ===  =======================================  ==========  ==========  ============
   39   CTS_NDR_20                               200.1 fF    0.521 ns    1.560 ns
   40   CTS_NDR_20                               202.1 fF    0.529 ns    1.571 ns
   42   taken off in the pin stage               232.1 fF    0.604 ns    1.656 ns
   43   taken off after the tree                 307.5 fF    0.768 ns    1.853 ns
   ===  =======================================  ==========  ==========  ============

The AHB port budgets count from the mean hclk arrival, so they move with it,
and sign-off's slack check passed in every run. The extra 0.28 ns is a cost
of the fix for hclk's broken root wire. It can be won back by placing the root buffer beside the
port pin, so that the long run is driven by a sg13g2_buf_16 and can keep the
rule away from the pin. That was not tried.

5 Scripts and sessions
======================

The following were run, all at 2 threads or fewer.

- scripts/endpoint_slack.tcl on 3_place.odb, 4_cts.odb, 5_1_grt.odb,
  5_route.odb and 6_final.odb of runs 39, 40 and 43 (15 sessions).
- scripts/net_tree.tcl on run 43's 6_final.odb from the synchronizer's Q, at
  slow and fast, and on the 6_final.odb of runs 40 and 43 from the hclk port,
  at slow. scripts/net_tree_summary.py condensed the walks.
- Global placement of the top from run 43's 3_2_place_iop.odb, twice (section
  2.3), with the stage's commands taken from run 43's log.
- Sign-off's own reports (report.json, the ir and timing folders) and the
  flow's logs were read, not run again.

The runs' worktrees are gone, so every session read the constraints of commit
9eab00e. They are those of commit 35f4011, and differ from those of commit
f63e29a only in the switch that writes timing views, which the flow leaves
unset.

6 Not checked
=============

- The global placement trial stopped at the end of global_placement, without
  the stage's own script after it, and was compared up to that point.
- Only global placement was run again. Whether the later stages (tree,
  global and detailed route, ECO) also repeat for given inputs at different
  thread counts was not tried.
- Table 5's routed stage uses the ECO's extraction of 5_route.odb, and the
  step after the ECO is taken from the final database, so the clean and pin
  stages are not separated from the ECO.
- The element's internal reset tree was not walked. Its timing at the
  element's rst_n pin rests on the element's view and its own sign-off.
- The reset tree was timed at slow and fast only, and the hclk trees at slow
  only. Neither the typical corner nor the shift mode was walked.
- The top's drop at an element was read at the one node per element that the
  top's voltage file gives, not over the element's 36 pin shapes.
- The remedy for hclk's port net (root buffer at the pin) and the first steps
  of a planned reset tree were not built or timed.

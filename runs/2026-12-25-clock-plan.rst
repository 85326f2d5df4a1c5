===================================
Run record: clock trees to the plan
===================================

Release 1.1 signed off with the tree builder's stock trees: 3.486 ns of mean
insertion at the top and 2.074 ns in the element, with 0.985 ns of skew over
the top's registers and the element registers 0.39 to 0.83 ns after the top's
mean (run 43, routed, slow corner). Two earlier attempts at planned trees had
failed, run 32 and the trial beside run 40. This record finds the cause of
both, gives the trees of the specification's section 7.1 as they are now
built, and judges them on run 43's placements at the tree stage and at global
route. Runs 45 to 49 are those trials, each in the worktree of the branch
that became commit bb65959, with 3 to 6 threads. Run 45 built the element
from synthesis to its views. Runs 46 to 49 rebuilt the top's tree stage on
run 43's placement with run 45's element views, and runs 46 and 48 went on
to global route. Run 49 is the tree stage of commit bb65959 at both levels.
Run 50, the first release run of bb65959, stopped in the top's global route,
and run 51 tried its fix on run 50's placement.

1 Cause of the trial beside run 40
==================================

That trial's build folder survives. Its top read 36.9 ns of clock latency at
the read registers of u_cal_ram0, as the earlier record gave (38.8 ns with the
flow's own layer RC). Timed again, the path to u_cal_ram0.read_data[47] runs
from the hub buffer through 340 sg13g2_buf_16 named delaybuf_53_clk to
delaybuf_392_clk before it reaches the u_cal0 gate::

   0.663 ^ clk_trunk_hub/X (sg13g2_buf_16)
   0.782 ^ delaybuf_53_clk/X (sg13g2_buf_16)
   ...
  37.918 ^ u_cal0_clock_gate.u_cell/CLK (sg13g2_slgcp_1)

The top's 4_cts.odb holds 387 such buffers. The tree builder put them in to
balance the top's registers against the element's clock pin, whose view gave
a max_clock_tree_path of 34.22 ns (min 0.068 ns). The views had been written
from the element's placed database, because make chose the view's database
when it read the makefile, before the element was routed. At placement the
element's clock is one unbuffered net with about 2,000 loads, and its view
then carries tens of ns of insertion delay. Writing the view again from that
trial's placed element gave 35.53 ns.

The fix is in the flow: the element's view sessions now record the database
and SPEF they were written from and the element's mean register latency at
its clock pin, and scripts/check_views.py refuses, before the top's tree stage
and global route, views that were not written from the routed element with
extracted parasitics or whose clock tree path lies outside one clock period.
Its bad case (tests/cases/views_bad) is the placed view of 35.5 ns, and CI
expects the check to fail on it.

2 Cause of run 32's detours
===========================

Commit 18de274 was built again in a worktree of its own at 6 threads, the
element to its views and the top through global route. Its global route ran
70 extra iterations, dropped a non-default rule (GRT-0273) and ran 72 more,
and left 68 nets more than 1 mm beyond their pins' box (run 32: 61). The tie
net of run 32's record took the same way round the north-western element.

The root stage of that commit put all eleven clk gates in one column beside
the hub, so each SRAM gate's output and the builder's chain of balance
buffers behind it ran north or south across the middle of the SRAM rows.
Those nets carry the tree's double-spaced rule. 17 such clock nets crossed
an SRAM row, against 7 in run 43, and over the rows they need TopMetal1,
where the router finds one or two tracks a cell at the SRAMs' pin edges::

   capacity:1 usage:300 overflow:299 (1922.4, 424.8) - (1929.6, 432.0) net:delaynet_38_clk
   capacity:2 usage:300 overflow:298 (1440.0, 1555.2) - (1447.2, 1562.4) net:u_pw1_clock_gate_root_net

Table 2 gives the global route of that database and of three changes to it,
each run alone at 2 threads. The rule taken off the 17 clock nets over an
SRAM row routes clean with the row straps and the new scan chains kept. The
row straps on run 43's tree route clean, and the mainline grid under the new
trees does not.

.. table:: Table 2. Global route of run 32's database

   ==================================  ======  ======  =========  =======  ========
   Database                            Extra   Detour  Wire (m)   Runtime  TopMetal1
                                       iters   nets               (min)    demand
   ==================================  ======  ======  =========  =======  ========
   Run 43                              18      0       5.512      2.8      3,287
   Commit 18de274                      142     68      5.978      32.0     785
   Run 43's tree with the row straps   19      0       5.563      3.1      3,190
   18de274 with the mainline grid      286     52      5.929      60.7     851
   18de274, rule off the 17 nets       20      0       5.499      2.8      3,249
   ==================================  ======  ======  =========  =======  ========

The row straps, the scan chains and the legalizer's moves after the tree
(4,501 um in all, against 21,164 um in run 43) are therefore not the cause.
The first release run of the planned trees (run 50) met the same fault: its
global route was still removing overflow after 70 extra iterations when it
dropped the rule of u_cal0_clock_gate_root_net, and it was stopped. The SRAM
clock pins now hang on their gates' nets, which run from the hub across the
rows. The top's tree stage therefore takes the non-default rule off every
clock net whose pins span an SRAM (flow/lib/clock.tcl,
clear_macro_crossing_rules, commit 723462e). Run 51 rebuilt run 50's tree
stage with it at 12 threads: 11 clock nets lost the rule, and the global
route converged in 18 extra iterations with no overflow, no net more than
1 mm beyond its pins and 5.404 m of wire.

3 The trees as built
====================

Commit 13400c0's root stage came back (gates beside the root buffer, each with
a buffer after it, the ungated loads and the top's element pins on buffers of
their own, the builder's arguments derived from the Liberty). On it the
following were added, each after a trial showed its cause:

- The SRAM clock pins are held off the tree and put back on their branch's
  head buffer, with a repeater every 400 um. The builder had given them chains
  of up to 26 sg13g2_buf_16 and clocked them up to 0.1 ns after their read
  registers.
- The builder's own balance buffers (11 to 15 at each level) are removed. In
  the element they had put 89 of 292 ungated registers one sg13g2_buf_16 stage
  (0.10 ns) behind the rest.
- A cluster left one level above its branch gets a leaf buffer of its own (23
  registers in the element, 59 at the top). These clusters made the element's
  skew 0.219 ns before.
- Each branch is balanced at its entry by a chain of sg13g2_buf_2 and
  sg13g2_buf_4 chosen from stage delays measured once, and two more rounds
  add or take out stages toward the same target. The first version tried each
  cell in turn and took 4 minutes a branch at the top. A chain behind the gate
  was tried too (run 47) and left branches up to 0.40 ns short, because each
  buffer there also unloads the gate.
- The top's element pins tap the trunk ahead of the hub buffer, and the
  element branch is balanced with the element's recorded mean latency.
- hclk has a root stage at the row nearest its port, with its six gates.

4 Trials
========

Table 1 gives the tree stage of each trial against run 43 (slow corner,
estimated parasitics, after the stage's repair), measured at every register
clock pin as the project's clock report does. The element's figures include
the SDC's driver on its clock port. Tree cells are the buffers on clock nets
without the balance chains, which are counted apart, and without dummy loads
(run 43: 213 in the element and 584 in the top). The last column is the worst
setup slack that the flow reports at the end of the stage, against the guard
of 0.2 ns.

.. table:: Table 1. Tree stage

   ========  ===================  ===  =====  =====  ========  ====  =====
   Level     Trial                Run  Mean   Skew   Tree      Hold  Setup
                                       (ns)   (ns)   cells     bufs  (ns)
   ========  ===================  ===  =====  =====  ========  ====  =====
   Element   stock tree           43   2.141  0.168  508       394   0.53
   Element   first balance        45   1.292  0.059  451+5     149   0.56
   Element   as committed         49   1.296  0.094  455+7     236   0.55
   Top clk   stock tree           43   3.254  0.527  1,731     575   0.40
   Top clk   chains at the gates  46   2.191  0.266  1,514+55  233   0.40
   Top clk   as committed         49   2.192  0.266  1,520+59  238   0.41
   Top hclk  stock tree           43   1.964  0.154
   Top hclk  as committed         49   1.552  0.099
   ========  ===================  ===  =====  =====  ========  ====  =====

In run 49 the element registers stand 0.017 ns before the top's mean (element
pins at 0.967 ns plus 1.208 ns inside), the top's SRAM clock pins 0.2 to
0.3 ns before their read registers and the element's 0.1 to 0.4 ns. Each
branch lies within 0.05 ns of its target (FLW-0936). Run 48 was run 49
without the second and third balance rounds and read the same mean and skew.

Run 45's element was routed (6_final.odb) and its views written. With its
extracted parasitics at slow its registers read 1.307 to 1.394 ns, mean
1.357 ns and skew 0.087 ns, against run 43's 2.074 ns and 0.202 ns.

Table 3 gives the global route of the top's trials against run 43. Detours
count the nets whose guides reach more than 1 mm beyond their pins' box, and
the crossings are the nets across the middle of each channel, both from
flow/dfp_top/detours.tcl.

.. table:: Table 3. Global route of the top

   ======  =========  ==========  ==========  =======  ============  ============
   Run     Overflow   Extra       Wire (m)    Detours  West channel  East channel
                      iterations                       M3 / M5       M3 / M5
   ======  =========  ==========  ==========  =======  ============  ============
   43      0          18          5.512       0        53 / 27       14 / 53
   46      0          21          5.481       3        46 / 34       19 / 48
   48      0          19          5.545       9        48 / 32       20 / 47
   ======  =========  ==========  ==========  =======  ============  ============

The detoured nets of runs 46 and 48 are short logic nets of the spine's east
edge (pins at x 2,195 to 2,282 um, y 1,188 to 1,446 um, beside the east
elements' clock pins) whose guides run 1.0 to 1.05 mm west and back. The clock
guides in that area are as many as in run 43 (Metal2 343 against 352), and the
signal guides on Metal3 and Metal4 rise by about 8%. The cause was not traced
further. Run 49's trees were not routed globally before the release run.

5 Release run
=============

Run 52 is ``make signoff`` of commit 723462e from a clean checkout and an
empty build folder, at 12 threads, from 08:40 UTC. Its tree stage read, by
the method of Table 1, a mean of 1.296 ns and a skew of 0.094 ns in the
element (455 tree cells, 7 in balance chains, 236 hold buffers), and 2.172 ns
and 0.266 ns at the top's clk (1,524 tree cells, 57 in balance chains, 225
hold buffers), with hclk at 1.557 ns and 0.087 ns. The element pins arrived
at 0.963 ns and the element's mean register latency from its pin is
1.197 ns, so the element registers stood 0.012 ns before the top's mean. The
top's tree stage took the rule off 11 clock nets over an SRAM, and its global
route converged in 18 extra iterations.

The element signed off::

   SIGNOFF PASS dfp_element: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 4 gives its sign-off figures against run 43's.

.. table:: Table 4. dfp_element at sign-off

   ==========================  ==========  ==========
   Figure                      Run 43      Run 52
   ==========================  ==========  ==========
   Setup at slow (ns)          +0.764      +0.946
   Hold at fast (ns)           +0.067      +0.037
   Mean clock latency (ns)     2.076       1.344
   Clock skew (ns)             0.202       0.137
   Port skew (ns)              0.166       0.078
   Clock power (mW)            3.770       2.066
   Power (mW)                  7.375       5.658
   Worst static drop (%)       0.091       0.117
   Placed cells                21,883      21,474
   ==========================  ==========  ==========

The pictures doc/images/dfp_element_tree.png and doc/images/dfp_top_tree.png
showed both routed trees of run 52, each clock net drawn from its driver to
its loads and coloured by branch (make element-tree-picture and
top-tree-picture). They now show run 59's (record of the release run of 1.2).

The top passed its flow steps (top-final, 8,487 s). Its ECO read setup
+0.426 ns at slow and hold -0.010 ns at fast on the extracted wires before
its repair and +0.087 ns after it, left no router violation, and every port
net reached its pin (FLW-0966). The top signed off::

   SIGNOFF PASS dfp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Table 5 gives its sign-off figures against run 43's, as sign-off measures
them. Its antenna check no longer notes the element's inputs as unchecked.

.. table:: Table 5. dfp_top at sign-off

   ==========================  ==========  ==========
   Figure                      Run 43      Run 52
   ==========================  ==========  ==========
   Setup at slow (ns)          +0.780      +0.731
   Hold at fast (ns)           +0.079      +0.101
   Mean clock latency (ns)     3.488       2.468
   Clock skew (ns)             0.985       0.628
   Port skew (ns)              0.411       0.208
   Clock power (mW)            8.361       5.794
   Power (mW)                  46.955      37.379
   Worst static drop (%)       0.266       0.198
   Placed cells                60,614      59,165
   ==========================  ==========  ==========

Scan shift through every chain and the four-state simulation passed. Of the
own checks, flat timing (setup +0.444 ns, hold +0.059 ns), idle power, the
stage guards and the clock report passed, and the RC correlation failed on
the element's Metal4::

   FAIL dfp_element_Metal4: R +0.4%, C +8.4% over 167 nets (25170 um), limit 5%

Table 6 gives the routed clock report at the slow corner and the clock power
of the idle-power check (typical corner, the workload's windows), against run
43.

.. table:: Table 6. Routed clocks and clock power

   ========================================  ===============  ===============
   Figure                                    Run 43           Run 52
   ========================================  ===============  ===============
   Element clk mean, skew (ns)               2.074, 0.202     1.343, 0.137
   Top clk mean, skew (ns)                   3.486, 0.985     2.466, 0.628
   Top hclk mean, skew (ns)                  1.852, 0.154     1.758, 0.131
   Element registers from the top's mean     +0.390 to        -0.030 to
   (ns)                                      +0.833           -0.015
   Element clock power, busy, idle (mW)      13.97, 2.31      8.06, 1.20
   Top clock power with elements (mW)        72.79, 16.39     44.80, 9.65
   Idle ratio, element and top               7.6%, 12.3%      6.1%, 10.7%
   ========================================  ===============  ===============

Every target of the plan is met except two. The top's clk skew is 0.628 ns
against 0.40 ns, although the tree stage read 0.266 ns, and where the routed
tree spreads was not traced. The element's Metal4 capacitance factor must be
derived again from run 52's nets, which changes both levels' databases. The
power breakdown by class was not run on run 52, and the hand-off was still
running when this section was written.

6 Not done
==========

- No trial was routed in detail at the top, and neither level's trial was
  signed off. The release run of 1.2 (run 50) is the first to do both.
- The 9 detours of run 48 were not traced to their cause.
- The power of the new trees was not measured on a trial. The tree cells fall
  by about a third and the dummy loads go, but the balance chains ahead of
  the gates run in idle.

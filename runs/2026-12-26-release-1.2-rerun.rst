=====================================
Run record: third release run of 1.2
=====================================

Run 59 signed off both levels, but the top's clk mean and skew missed the
plan's targets (specification, section 7.1.6, Table 16), because the upright
nets of the planned trunk were routed round the spine's SRAM rows. Two RTL
faults of dfp_top were found after it, and the element's tree stage was
found to repair setup to 0 ns where its guard is 0.2 ns. This record gives
the changes that were laid out together, the clock trials that chose the
new trunk, and run 63, the release run that carries them.

1 Changes laid out
==================

Table 1 lists the changes between run 59 (commit 9f17c8e) and run 63
(commit 7637a28) that reach the layout.

.. table:: Table 1. Changes since run 59

   =====================================  ===========  ==================================================
   Change                                 Commit       Effect
   =====================================  ===========  ==================================================
   Element tree-stage repair target       9824744      SETUP_SLACK_MARGIN is the tree stage's guard of
                                                       0.2 ns (CTS_SETUP_GUARD), not 0 ns
   Snapshot applied at the frame's end    479419a      dfp_sequencer applies a pending snapshot in the
                                                       cycle of frame_done as well
   Table macro pins reset at an edge      479419a      the registers that drive the table and
                                                       phase/weight macros' pins and clock gate
                                                       enables take the core reset synchronously
   Trunk in the clock corridor            e73f1ab      clk enters 50 um west of the northern SRAM rows,
                                                       and the trunk runs down the corridor and east in
                                                       the hub
   Band F gates on a trunk tap            7637a28      the fit's, pw0's and pw1's gates stand in band F
                                                       and take clk from a tap on the corridor trunk
   =====================================  ===========  ==================================================

The element's RTL and flow are unchanged apart from the repair target, so run
63 took the element from run 61 (commit 9824744), whose element inputs are
the same. The top's placement of run 61 (commit 8053bf9) was kept as well,
because 7637a28 changes only flow/dfp_top/clock_trunk.tcl, which the flow
reads first at the tree stage. Both levels ran at 11 threads.

The faults have tests that failed before the change and pass after it. The
configuration run of the top-level testbench goes on after its own checks
into five frame-end passes, and failed on the old sequencer at the first
trigger point one edge after the last record (LANES 1 and 2, record 11 with
b0 384 where 388 was written). The four-state check runs a new bench
(tb/xstate/dfp_reset_write_tb.sv) in which rst_n falls 0.5 ns before and
after the edge at which a host write reaches each table macro. On the old
RTL it found A_MEN, A_WEN and A_ADDR of all four table macros moving 0.5 ns
before the edge (12 violations). The bench does not cover frame-time reads,
the phase/weight macros, netlists or a fabric reset at the same instant.

2 Clock trunk
=============

2.1 Cause
---------

In run 59 the trunk ran from the clk pin on the spine's centre line straight
down across pw0, pw1 and twiddle. Only TopMetal1 runs upright over the
macros, and the global router sent the trunk's nets round the rows' ends
(the pin's net took 1.2 mm of guide for 408 um). Trial run 60, which gave the
clock nets Metal4 to TopMetal1, kept the detours. The arrivals below were
measured on the unrepaired global-route database with estimated parasitics
of both kinds, in one-off OpenSTA sessions with the clock report's script
(slow Liberty, func SDC, mean of early and late arrival, registers only).
They are not kept.

2.2 Fix
-------

The pin and the trunk moved into the corridor west of the northern rows
(commit e73f1ab), so that no trunk wire crosses a macro. Run 61 took this
to global route with the routed element. The mean fell, but the fit's
registers in band F were still late, because the fit's tree ran from its
gate at the hub across the twiddle and pw1 rows. The first buffer of that
tree drove 0.21 pF with 0.49 ns of delay on global-route wires. Commit
7637a28 moves the fit's, pw0's and pw1's gates into band F, on a tap of the
corridor trunk beside the band. Run 62 was a trial of both steps on the
placed element's views, whose clock pin carries the unbuilt tree's load, so
its latencies are 1.1 ns high and only its differences count.

.. table:: Table 2. Top clk registers, slow: mean and skew (ns)

   ==============================  ==========  ==========  ============  ============
   Run                             Placement   Placement   Global route  Global route
                                   mean        skew        mean          skew
   ==============================  ==========  ==========  ============  ============
   59, centre-line trunk           2.128       0.310       3.082         0.766
   61, corridor trunk              2.194       0.200       2.365         0.787
   62, corridor trunk (trial)      3.341       0.363       3.564         0.761
   62, band F gates (trial)        3.542       0.276       3.660         0.428
   63, band F gates                2.379       0.200       2.470         0.432
   64, trunk net skipped (trial)   3.428       0.276       3.560         0.503
   ==============================  ==========  ==========  ============  ============

In run 63 the fit's own group spans 2.434 to 2.825 ns on global-route wires,
and the cal1 memory's read registers stand at 2.70 ns. The spread between
the 1st and 99th percentiles is 0.29 ns, so a few registers decide the skew.
The band F gates raised every branch by 0.18 to 0.19 ns on placement wires,
the element pins' branch too, which sets the balance target (2.174 ns in run
61, 2.364 ns in run 63, tree-stage log). With the tap, clk_trunk_top's net has
two loads, and the tree builder put two sg13g2_buf_16 of its own on it
(clkbuf_0_clk_trunk_top_net and clkbuf_1_0__f_clk_trunk_top_net), 0.18 ns
before the turn buffer. The builder's skip list names the nets of the turn
buffer, the hub buffer, the tap and hclk's root, but not this one, which had
one load before the tap. It was found after run 63 had passed global route,
so run 63 carries the two buffers. Trial run 64 added the net to the skip
list in the working tree (not committed) on run 62's placement. The mean
fell by 0.13 ns on placement wires and by 0.10 ns on global-route wires
(3.560 ns), but the skew on global-route wires read 0.503 ns against the
0.428 ns of run 62's band F trial, with another tree below the gates. The
change is therefore left for the next run of the top, to be judged there
with the skew's outliers traced first.

3 Run 63
========

Run 63 is `make signoff` of 7637a28 at 11 threads, from run 61's element and
top placement. Both levels signed off. The element's figures equal run 59's
to the last digit, because its tree-stage repair to 0.2 ns found no path
under the guard (+0.347 ns after the tree) and the flow is otherwise
unchanged. The top's ECO read setup +0.543 ns at slow and hold +0.088 ns at
fast on its own extraction.

.. table:: Table 3. Top clock and sign-off, runs 59 and 63

   ===================================  ============  ============
   Figure                               Run 59        Run 63
   ===================================  ============  ============
   clk mean, slow, routed (ns)          2.930         2.324
   clk skew, slow, routed (ns)          0.827         0.352
   Element registers from the mean      +0.006 to     +0.134 to
   (ns)                                 +0.023        +0.146
   hclk mean and skew, slow (ns)        1.558, 0.082  1.367, 0.127
   Top's own clock power, busy and      11.831,       11.790,
   idle, typical (mW)                   4.488         4.601
   Placement guard, top (ns)            +0.106        +0.447
   Sign-off setup, top (ns)             +0.422        +0.719
   Sign-off hold, top (ns)              +0.098        +0.117
   Sign-off power, top (mW)             36.98         37.04
   Static drop, top, VDD and VSS        0.215%,       0.195%,
                                        0.215%        0.213%
   ===================================  ============  ============

The clock report, stage guards, flat timing, idle power, power breakdown
and RC correlation were run on run 63's databases beside make signoff, in a
work folder of their own, while the top's sign-off ran; scan shift and the
four-state simulation (with the reset-write bench) as well, and both
passed. Those own checks read the pending list of 7637a28, whose rows of
run 59 for the top's clk mean and skew, busy clock power and placement
guard they reported as passing now. The pending list of this record's
commit, which drops those rows, was put into run 63's checkout before make
signoff's own steps began. It leaves two misses open (flat setup and the
routed element's guard, both -0.085 ns at the element's capture path) and
adds one, the top's Metal5 capacitance at -5.1% against 5% (run 59: -3.1%),
whose cause was not traced. The hand-off written beside make signoff passed all 114 read-back items with the check's new rule for the clk pin, which now stands in the clock corridor; the old rule, the spine's centre line, failed on it, and a one-off probe with clk on the centre line failed the new rule. make signoff's own-check and hand-off steps had not ended when this record was written.

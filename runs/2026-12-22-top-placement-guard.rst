====================================================
Run record: top placement guard and the first routes
====================================================

1 Result
========

Five rounds of RTL cuts took the top's worst setup slack at placement from
-0.066 ns (run 7) to +0.115 ns with no negative endpoint (run 14). Slack is from
the project's stage-guard script (functional mode, test inputs held, slow corner,
placement parasitics). Runs 8 to 14 were made from the working tree between
commits e25b929 and 42bd4b1, whose RTL is that of run 14 plus the sample port's
registered load enable. Their files are not committed as such, so these runs
cannot be rebuilt; the runs table gives each one's change.

2 Rounds
========

Table 1 lists the rounds. Every change kept the twelve bench runs bit-exact and
the mutants above both bars.

.. table:: Table 1. Top placement rounds

   ===  ================================================================  ===============
   Run  Change                                                            WNS / TNS (ns)
   ===  ================================================================  ===============
   8    Sign copy for the solve's negation, host read merged in two       -0.343 / -0.512
        registered groups, the fit's word select decoded into a register
   9    Accumulator enables moved ahead of the products, divider start    -0.313 / -1.592
        registered, sg13g2_buf_1 barred from repair at the top
   11   Digit products of f u as selects of 0, v, 2v, 3v; sample port     -0.281 / -1.499
        registers fixed in the west channel mouth
   12   Slope times index as two halves with a line stage; 3v over two    +0.049 / 0
        stages; f i u sum in three parts; result store shifts
   13   Fit word registered before the floor compare; store shift one     +0.068 / 0
        cycle late
   14   Every accumulator split into parts with late carries, and its     +0.115 / 0
        terms zeroed ahead of the sums
   ===  ================================================================  ===============

Every round removed the worst class and uncovered the next one. The classes had
one cause in common: a carry chain of 24 to 40 bits in one cycle, which Yosys and
ABC map as a ripple of nand2 and nand3 gates at about 0.19 ns a bit at the slow
corner. For example, run 13's worst path::

   u_fit.sum_index[2] -> u_fit.sum_index[23]   30 gate levels   +0.068 ns

Run 11 also set ABC's delay target to 5.5 ns. Its cell area moved by 0.2% and
the adders stayed ripple chains, so the setting was taken out again.

After run 14 the only endpoints under the 0.4 ns guard were three of the sample
port's beat registers (+0.115 ns), fed from smp_ready through a nor2 and five
buffers along the channel mouth. The load enable is now its own register.

3 Clock tree and global route trials
====================================

Two trials took a placement on through the clock tree and global route with the
new stage scripts (trunk, tree balanced to the elements' insertion delay, hold
repair with delay cells only, antenna diodes).

Run 10, on run 7's placement: the tree builder skipped the two trunk nets
(CTS-0041, one sink each), built separate macro and register trees below the hub
buffer and balanced them with 88 delay buffers. The elements' clock pins see
2.07 ns and the top's registers about 3.5 ns at the slow corner, against the
element's internal insertion delay of 1.51 ns. Repair after the tree ended at
+0.40 ns setup in the flow's own report, with hold at -0.040 ns on two bit-mask
pins of u_cal_ram0 (RSZ-0064). Global route then failed::

   [ERROR GRT-0116] Global routing finished with congestion.
   Total overflow 988, in the west channel (smp_data and the beat nets)

The beat registers had been placed in the hub, so all 128 sample nets crossed
the 40 um channel.

Run 12 fixed the 130 sample port registers in every other row of the west mouth
for global placement. Global route overflowed 6,896 times, now in the mouth
itself (Metal3 3,691, Metal2 1,305), where the input buffers, muxes and diodes
of the port crowd ten rows. A trial with lower layer margins inside the
channels was worse (12,096) and was dropped.

4 Route runs on the committed RTL
=================================

Runs 15 and 16 took the RTL of commit 42bd4b1 through the clock tree to global
route, with the port registers fixed in the mouth and placed freely. The flow's
report after the tree read +0.38 ns setup for run 16. Both global routes stopped
with GRT-0116:

.. table:: Table 2. Global route overflow

   ===  ==================================  ==================
   Run  Sample port registers               Total overflow
   ===  ==================================  ==================
   15   Fixed in the west mouth             6,725
   16   Placed freely                       49
   ===  ==================================  ==================

The free placement is kept (TOP_PORT_REGISTERS = 0). Its 49 overflows are not
yet diagnosed, and detailed routing, the GDS and the top's sign-off were not run.

5 Not run
=========

The stage-guard script was not run on runs 15 and 16, and no placement after
the registered load enable was timed by it.

===========================
Trancoso-DFP Design Review
===========================

1 Findings
==========

The plan was reviewed before design work against the requirements, by working
concrete cases through it. Table 1 keeps each finding with its failing case, its
fix and the test or run that covers it. Bench runs are named by their plusargs
(for example test=normal), and the model's tests by their names in
model/test_model.py.

.. table:: Table 1. Review findings

   ====  =================================  ========  ======================================  ==================================
   Id    Failing case                       Severity  Fix                                     Covered by
   ====  =================================  ========  ======================================  ==================================
   R1    A DIT IFFT on natural-order input  Serious   IFFT by decimation in frequency with    Bench test=normal (known lag on
         puts a peak at lag 37 at address             the conjugate twiddle after the         each element); model test of the
         332 with 0.37 of its magnitude.              subtract. PEAK reports bitrev9 of the   lag 37 case.
                                                      address as the lag.
   R2    After a core reset alone the core  Serious   The configuration crosses as one        Bench test=core_reset and
         stays stopped with defaults, and             snapshot, sent after every register     test=fabric_reset.
         after a fabric reset alone the               write and once after either reset
         core keeps running.                          ends. The core's copy resets to
                                                      ENABLE low.
   R3    An event toggle cleared by a       Serious   Events cross as request levels held     Bench test=core_reset and
         reset of one side makes a false              until acknowledged, and status is set   test=fabric_reset (no status bit
         interrupt.                                   only on a rising request.               or irq after either reset).
   R4    One zero-weight bin with an        Serious   Bins below the weight floor leave       Bench test=zero_weight; model
         arbitrary phase slips the unwrap             both passes, and only kept bins move    test of the zero-weight bin.
         by one turn (about 12 us).                   the unwrap reference.
   R5    Samples right after the trigger    Serious   A write to a slot that LOAD has not     Bench test=burst.
         overwrite the window before LOAD             read is held with smp_ready low.
         reads it.
   R6    A configuration write takes        Serious   The core applies a snapshot only when   Bench test=config.
         effect in the middle of a frame.             no frame is in process.
   R7    Twiddle and replica side by side   Serious   One macro a row. The twiddle macro      Floorplan check in CI; first global
         leave 13 um halos in the spine.              faces the hub from the north and the    route of the top.
                                                      replica macro from the south.
   R8    130 sample signals do not fit the  Serious   The sample port is registered at the    Bench test=normal (at most one
         40 um west channel.                          west edge and crosses as two 64-bit     transfer every two cycles); global
                                                      beats. The port takes at most one       route of the top; channel-width
                                                      transfer every two cycles.              check.
   R9    The element was sized from         Serious   All counts are placed cells, and the    Floorplan check in CI (utilization);
         synthesized area, so the placed              core is sized so that placed cells      the freeze run record.
         element reads 57 to 58%.                     and SRAMs fill 52%.
   R10   The RTL exit rule (-0.42 ns) lies  Serious   RTL freeze also needs the placement     Stage-margin table of the freeze
         below the placement guard                    guard held, so path classes that        run.
         (+0.4 ns).                                   repair cannot fix are cut in the RTL.
   M1    The frame interval is 120,832      Minor     Corrected in the specification.         None needed.
         cycles, not 120,800.
   M2    W^0 cannot be stored in Q1.15.     Minor     Stored as 0x7FFF, and the model uses    Every bench run (bit-exact records).
                                                      the same table.
   M3    Every LOAD meets sample writes,    Minor     A write delays LOAD by one cycle in     Bench test=normal (the lockstep bit
         so lockstep rests on equal sample            all four elements alike, with equal     of every frame record is 0).
         fanout depth.                                fanout depth to each element.
   ====  =================================  ========  ======================================  ==================================

2 Second review
===============

A second reading of the plan found three more cases, each worked by hand. Table 2
gives them with their outcome on the design.

.. table:: Table 2. Cases of the second review

   ====  =================================  ========  ======================================  ==================================
   Id    Failing case                       Severity  Fix                                     Covered by
   ====  =================================  ========  ======================================  ==================================
   S1    Pass 2 moves the unwrap reference  Serious   Only the weight floor moves the unwrap  Model test of the outlier case;
         only on bins that pass the                   reference, in both passes. Residual     bench test=outlier.
         residual test. Two outliers at               rejection masks the accumulators only.
         bins 10 and 11 then make bins 12
         to 255 unwrap a turn away, so all
         are rejected and the record says
         no fit.
   S2    The first AHB write after hresetn  Serious   The address-phase registers have no     Bench test=fabric_reset, with
         is lost with an OKAY response                reset, hreadyout is low while the       hready driven as if another
         when hready comes from another               slave is in reset and for three hclk    subordinate answered.
         subordinate.                                 cycles after, and the held transfer
                                                      is carried out from the fifth hclk
                                                      edge after hresetn rises.
   S3    A fabric reset during an event     Serious   The fabric side arms each edge          Bench test=fabric_reset (an event
         handshake sets the status again              detector only after its synchronizer    just before hresetn).
         for an event already reported.               has filled and the request has been
                                                      seen low. A request already high is
                                                      acknowledged without setting status.
   ====  =================================  ========  ======================================  ==================================

3 Changes after the review
==========================

The first placement of the top changed the floorplan, and runs 27 and 28 led to
the west strip of section 10.1. Each change was worked through in the same way,
from the requirements and the specification only. Table 3 records them.

.. table:: Table 3. Changes after the review

   ====  =================================  ========  ======================================  ==================================
   Id    Failing case                       Severity  Fix                                     Covered by
   ====  =================================  ========  ======================================  ==================================
   C1    The top's own logic (45,809        Serious   The spine is widened to hold the logic  The top's global placement and
         cells, 0.836 mm2, 6,431 scan                 at about 60% density, and the element   global route; the floorplan check
         flops) is 2.5 times the estimate             keeps its area but becomes narrower     (3:2 outline, orientations,
         and fills 98.7% of the free area             and taller, so the die stays 3:2. The   channels).
         of an 865 um spine, so placement             specification's sizes are corrected.
         stops.
   C2    The west channel's 95 tracks a     Serious   The channel has no rows. The sample     Global route of the top with the
         layer lose two or three beside               port's registers stand in the west      channel crossing count of its run
         each via stack that a TopMetal1              strip, so only the beat word and its    record (Table 11 against the
         strap stands on each of the 11               controls (73 nets, 45%) cross the       routed count), and the sample
         rails, leaving 105 to 124 tracks,            channel, and their repeaters stand at   paths at sign-off.
         so the 73 planned nets fill 59 to            its ends.
         70% of it.
   C3    130 sample pins over 400 um are    Minor     smp_data[i] and smp_data[i+64] share    The floorplan stage: the port
         3.08 um apart, so a beat register            one position on two layers, 65          registers' script stops if two
         and its upper-half register fall             positions 5.9 um apart, one pair to     bits fall in one row.
         in one row for only 12 pairs.                a row.
   C4    A geometric clock tree over sinks  Minor     The strip gets one branch of the        The tree stage's report of the
         from x 60 to 2,295 um puts its               top's tree through the channel,         strip registers' latency and the
         west branch point over the                   balanced to the tree's latency.         port skew check at sign-off.
         western elements, where no buffer
         can stand, so the strip's latency
         is left to the legalizer.
   C5    The strip's rails are fed only if  Minor     The grid is built from the rows it      The floorplan check's strap
         a strap of each net falls inside             must feed, so every row of the strip    coverage of every row, and the
         its 72 um, which a pitch counted             gets straps of both nets.               static drop at sign-off.
         from another origin can miss.
   C6    The reason for one macro a row     Minor     The reason is given as the pin edge     None needed (text).
         (833 um in an 865 um spine) no               that faces a band across the spine.
         longer holds at 1,224 um.
   C7    The outline rule gives a die       Minor     The rounding (height to whole rows,     The floorplan check's outline
         2.5 um lower than Table 10,                  width to sites) is written into the     and the die-area goal.
         because it leaves out the                    rule.
         rounding to rows and sites.
   ====  =================================  ========  ======================================  ==================================

4 Clock trees
=============

The clock trees of section 7.1 of the specification change the clock
architecture of the signed-off design, so they were reviewed from the
requirements and the specification alone before they went in. The cases worked
were the element pins against the top's registers on the transpose and
broadcast paths, the west strip's branch and the port budgets, the root gates'
enables, scan shift on the same tree, hold at the fast corner with less
insertion delay, and the SRAM clock pins on their branch heads. Table 4 gives
the faults found, and Table 5 the cases that held.

The top's cluster diameter was raised from 50 to 70 um after run 52, and that
change was reviewed in the same way, with the leaf buffer's delay and slew at
a full cluster, skew, hold at the fast corner, scan shift, the strip's port
skew and the fanout limit as cases. Rows T8 and T9 and the last two rows of
Table 5 come from that review.

.. table:: Table 4. Faults in the clock-tree plan

   ====  =================================  ========  ======================================  ==================================
   Id    Failing case                       Severity  Fix                                     Covered by
   ====  =================================  ========  ======================================  ==================================
   T1    With the element pins on the hub   Serious   The element pins' buffer taps the       Tree stage of the trial (element
         buffer (1.18 ns) and 1.43 ns                 trunk ahead of the hub buffer, and      registers 0.017 ns before the
         inside the element, the element              every branch is balanced to the         top's mean); the clock report of
         registers arrive at 2.51 to 2.71             element branch with the element's own   the release run.
         ns, so balancing lifts the top               mean register latency.
         past 2.5 ns or leaves them 0.21
         ns late.
   T2    The hub buffer drives 13 loads     Serious   Every clock buffer over the limit is    Fanout of the tree stage's
         against the fanout limit of 8.               split after the tree and after the      database (no clock buffer over 8);
                                                      SRAM pins are back.                     sign-off's fanout check.
   T3    hclk's 1.0 mm port net behind the  Serious   hclk gets a root buffer in the row      Sign-off's slew check; the clock
         inputs' sg13g2_buf_2 reaches 0.39            nearest its port, with its six gates    report's hclk row.
         ns slew at typical against 0.150             beside it.
         ns.
   T4    One buffer drives the four         Serious   None needed. The builder makes the      Sign-off's slew check at the top.
         element pins over 1,990 um (0.157            element pins' net a tree with a buffer
         ns slew at typical).                         every 400 um.
   T5    An SRAM clock pin on its branch    Minor     A macro farther than the buffer         The tree stage's log (FLW-0933);
         head sees up to 1,300 um of                  spacing from its head gets repeaters    sign-off's slew check.
         unrepeated wire (0.178 ns slew at            along the way.
         slow).
   T6    The broadcast word reaches the     Minor     None in the plan. The flow's hold       Hold at the fast corner at sign-
         element input registers over a               repair adds delay cells, and these      off and in the flat timing; the
         short wire, so hold misses by up             paths have about 6 ns of setup.         hold buffer count of the run.
         to 0.09 ns at fast once the
         element registers land late.
   T7    A buffer at a branch entry adds    Minor     Chains of sg13g2_buf_2 and              The tree stage's balance report
         0.12 to 0.14 ns, so a branch 0.03            sg13g2_buf_4 come within about 0.07     (FLW-0936), branches within 0.068
         to 0.09 ns short cannot come                 ns, and the targets allow for it.       ns of the latest.
         within 0.03 ns.
   T8    A 70 um cluster span holds about   Minor     The specification states the            Run 57's tree stage; the power
         7.5 registers at the                         diameter as a span and gives run 57's   breakdown's clock power target
         cross-spectrum's mean density, so            registers per driving buffer (fit 7.3,  on the release run.
         comparing it with a 64 um side               cross-spectrum 6.9).
         overstates how full clusters get.
   T9    The wire share of sg13g2_buf_16    Minor     Table 13 gives 630 and 580 um. The      The routed clock report of the
         leaves out the wire's resistance             flow's 400 um spacing (31 ps) is not    release run.
         into the next pin, so 600 um                 affected, and the insertion estimate
         gives 51 ps against 0.05 ns.                 keeps 600 um, 1 ps over a segment.
   ====  =================================  ========  ======================================  ==================================

.. table:: Table 5. Cases of the clock-tree plan that held

   =========================================  ===================================================
   Case                                       Result
   =========================================  ===================================================
   Transpose across the element boundary      Setup slack 6.2 to 6.6 ns at slow, hold +0.00 to
                                              +0.15 ns at fast with the element at its limits.
   Port skew of the sample and result ports   Strip within about 0.07 ns and result registers
                                              within 0.20 ns of the mean, against 0.5 ns.
   Gate enables with the gates at the root    Every enable positive (least +0.73 ns, twiddle),
                                              hold at fast +0.59 ns or more.
   Scan shift between branches                One delay cell at most on a hop between branches
                                              0.40 ns apart, and no element-to-top hop.
   SRAM paths with the early macro clock      Read setup 1.6 ns or more at slow, read hold at
                                              fast +1.3 ns or more, address and data hold gain.
   Leaf buffer of a full 70 um cluster        Delay rise 29 ps and far-end slew 59 ps at slow,
                                              against 0.05 ns and 150 ps.
   Skew and hold with 70 um clusters          About 6 ps more spread between a cluster of one
                                              and a full one, about 2.5 ps less hold margin at
                                              fast; scan shift, port skew and fanout unchanged.
   =========================================  ===================================================

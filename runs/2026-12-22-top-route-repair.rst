============================================
Run record: top repair on global-route wires
============================================

1 Cause
=======

Run 19's misses at sign-off (setup -1.127 ns, hold -0.253 ns, 532 slew and
153 capacitance misses, 587 ps of clock slew) came from wires that the flow
never timed. Read from run 19's routed database:

.. table:: Table 1. Routed length of three nets of run 19

   ======================  ============  =======================  ===========================================
   Net                     Routed (um)   Pin box half-perimeter   Route
   ======================  ============  =======================  ===========================================
   smp_valid               3,045         1,029                    up the west margin, east along the north
                                                                  margin, down the spine to its input buffer
   fit read mux output     1,514         357                      round the twiddle and pw1 rows
   fit clock branch        2,014         664                      round the same rows to a leaf in the hub
   ======================  ============  =======================  ===========================================

The west channel carries the 130 sample port nets and is full, so global route
sent some of them round the north-west element through the die margin. In the
spine the macro rows block Metal1 to Metal4, and nets between band F and the hub
run round them. Placement estimates none of this, and the flow repaired
nothing after the tree. The top's per-layer capacitance was also read 8 to 18%
low on Metal3 to Metal5 (run 19's RC correlation).

2 Fixes
=======

- The technology set-up writes a second layer RC for the top, with the density
  factors scaled by run 19's correlation (Metal2 0.954, Metal3 1.168, Metal4
  0.994, Metal5 1.278). The top uses it from global route on
  (route_margins.tcl), and its stage guards, RC correlation and views read it.
- A repair on the global route's wires (global_route_repair.tcl), in a session
  of its own between ORFS's global and detailed route steps: design rules with
  a 20% margin, a sg13g2_buf_16 beside each clock leaf whose slew at the slow
  corner exceeds 0.15 ns, setup, then hold with delay cells only, each followed
  by an incremental placement and route.
- Nets that global route takes round an element through the margin are left
  to the router: a buffer along them finds no row within reach.

3 Run 21, control registers in the channel mouth
================================================

Run 21 placed the top again with the top's layer RC from placement on, a 20%
slew and capacitance margin, and the sample port's 17 control registers fixed
in the west mouth (x 60 to 164 um), so that smp_valid would end beside its pin.
Its stage guards read +0.611 ns at placement and +0.430 ns after the tree, and
global route finished with no overflow. On the global route's wires::

   [INFO FLW-0990] Global route: setup -3.017 ns, hold -0.442 ns, 409 slew and 129 capacitance misses

smp_valid now stayed local, but the beat registers' select, formed beside
smp_ready in the mouth, ran round the element to the hub (a nand2_1 driving
0.73 pF at 6.8 ns of slew). The repair trials on this database:

.. table:: Table 2. Repair trials on run 21's global route

   =====  ===================================================  ==========================================
   Trial  Change                                               Outcome
   =====  ===================================================  ==========================================
   1      Clock buffers made in the database, then placed      crash in the router's incremental update
   2      The same inside the incremental route                repair_design stopped, EST-0104
   3      Clock buffers by insert_buffer                       repair_design's own legalizer failed on two
                                                               wire buffers in the north margin (DPL-0036)
   4      Nets round an element driven by a new buffer at      43, 9 and 19 nets in three rounds, then
          their source, repeated                               GRT-0232 (congestion), 28 minutes
   5      Their drivers swapped to a stronger size             EST-0104
   6      Those nets left to the router                        DPL-0036 on a wire buffer of another net
   =====  ===================================================  ==========================================

The mouth placement was given up (TOP_PORT_REGISTERS = 0), and the detection of
nets round an element was widened to any wire in the margin beside an element
away from the net's own pin.

4 Run 22
========

Run 22 is the committed flow of commit 177b80c. Placement and tree use the
element's layer RC as before, and its tree database is identical to run 19's
(same checksum). Inside ORFS's global route step the repair stopped with
EST-0104 after ORFS's own antenna step, so it now runs in its own session::

   [INFO FLW-0990] Global route: setup -1.770 ns, hold -0.609 ns, 449 slew and 139 capacitance misses
   [INFO FLW-0992] Nets round the elements, left to the router: 286
   [INFO FLW-0990] After design repair: setup -1.439 ns, hold -0.609 ns, 102 slew and 57 capacitance misses
   [INFO FLW-0991] Clock buffers beside far leaves: 32
   [INFO FLW-0990] After clock leaf repair: setup -1.477 ns, hold -0.189 ns, 102 slew and 57 capacitance misses
   [INFO FLW-0990] After setup repair: setup -0.166 ns, hold -0.189 ns, 102 slew and 57 capacitance misses
   [INFO FLW-0990] After hold repair: setup -0.164 ns, hold 0.098 ns, 102 slew and 57 capacitance misses

The session took 90 s. The worst path left is smp_data[1] to
u_sample_in.beat[1], whose port net runs round an element and is left alone.

Run 22's first detailed route reached 0 violations in round 53 (38 minutes at
8 threads), and the antenna repair after it then stopped::

   [INFO GRT-0012] Found 128 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net205

The repair had left its dont-touch mark on the nets round the elements.
Commit 19c5aee clears the marks at the end of the repair session, and the
repair and detailed route were run again from the same unrepaired database,
with the same repair figures.

Detailed routing reached 0 violations in round 53 again, and the antenna
rounds after it ended with ``Found 0 net violations``.

5 Sign-off and own checks of run 22
===================================

The whole sign-off run of the top (``make signoff-top``, commit 19c5aee with
run 22's database) ended with::

   SIGNOFF FAIL dfp_top (not signed off): 27 passed; failed: clocks; open: slack, electrical

clocks failed only because its pending row covered nothing any more; the row
is removed. Table 3 compares the figures with run 19's:

.. table:: Table 3. dfp_top sign-off, run 19 against run 22

   ==============================  ===========================  ===========================
   Check                           Run 19 (run 20's sign-off)   Run 22
   ==============================  ===========================  ===========================
   Setup, func, slow               -1.127 ns, 27 endpoints      -0.265 ns, 10 endpoints
                                                                (smp_data[2] to
                                                                u_sample_in.beat[2])
   Hold, fast                      -0.253 ns, 73 endpoints      -0.032 ns, 4 endpoints
   Slew misses, slow               532                          133
   Capacitance misses, slow        153                          62 (worst
                                                                broadcast_word2[36], 910 fF)
   Clock slew, typical             587 ps on 4 registers        none over 150 ps
   Routing, antenna, lvs, ir       pass                         pass
   drc                             pass                         pass
   ==============================  ===========================  ===========================

The remaining setup misses and most of the capacitance misses are on the 286
nets that global route takes round an element, which the repair leaves alone.
The project's own checks on run 22 read:

.. table:: Table 4. Own checks, run 22

   ==============================  ==================================================
   Check                           Result
   ==============================  ==================================================
   Stage guards, top               place +0.425, tree +0.138, routed -0.347 ns, with
                                   the top's layer RC; the tree guard (0.2 ns) and
                                   the routed guard are missed
   RC correlation, top             C: Metal2 -1.6%, Metal3 -4.8%, Metal4 +0.6%,
                                   Metal5 +1.3%; R within 0.2% (limit 5%)
   Flat timing, top                setup -0.409 ns (func, slow, 14 endpoints); hold
                                   +0.113 ns at slow and -0.070 ns at fast (15
                                   endpoints); shift setup met
   ==============================  ==================================================

The top's layer RC was scaled to run 19's extraction, and run 22 shares run
19's placement and tree, so its correlation is a check on the same design and
not an independent one. With the top's values the placement guard is met at
+0.425 ns; under the element's values, with which the flow places, the same
tree read +0.429 ns.

6 Routed-database ECO on run 19
===============================

The ECO stage (eco.tcl) now converges. Two faults had stopped it:
extract_parasitics in the repair session reordered the routed wires, so the
detailed router read slanted wires (DRT-1010), and legalisation moved existing
cells. Extraction now runs in a session of its own (eco_extract.tcl), unchanged
cells are locked around legalisation, and only nets whose pins changed are
routed again. On run 19's database, judged by the sign-off command with the
slack, electrical, clocks, parasitics, antenna and routing checks only:

.. table:: Table 5. ECO trials on run 19 with sign-off figures

   =====  ===========================================  =========  ==========  ====  ===  ===========  ========
   Trial  Change                                       Setup      Hold        Slew  Cap  Clock slew   Antenna
   =====  ===========================================  =========  ==========  ====  ===  ===========  ========
   5      Hold margin 0.05 ns, one antenna round       +0.305 ns  -0.0013 ns  72    13   569 ps       10 nets
   8      Clock leaf buffers, design repair 20%        -1.113 ns  -0.014 ns   68    9    none         1 net
          below the limits, hold margin 0.1 ns,
          three antenna rounds
   =====  ===========================================  =========  ==========  ====  ===  ===========  ========

Trial 8 lost setup on smp_data[93], whose port net read 965 fF after being
routed again; the cause was not confirmed. drc and lvs were not run on either
trial. The ECO stage was not run on run 22 and is not a step of make signoff.

7 Not run
=========

make signoff from a clean checkout, the idle power script, the clock report,
scan-check-top, the four-state check and make handoff were not run on run 22.
Run 19's idle power figure (15.4%) stands unanalysed.

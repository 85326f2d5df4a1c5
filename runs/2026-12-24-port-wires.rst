=======================================
Run record: hclk's root and port wires
=======================================

Run 42 failed the top's parasitics, routing and lvs checks on two AHB
input nets, haddr[10] and haddr[12], each open between its port pin and
its port diode. Commit c84e8ff removes the cause, which lay in hclk's root
net, and gives the ECO stages a check of every port wire. Run 44 tried it
on run 42's routed top, and run 43 is ``make signoff`` of that commit.

1 Cause
=======

hclk enters at the east edge in the south-east corner, at the minimum
pitch of the AHB pin cluster, and its port drives 1.7 mm of wire to one
sg13g2_buf_16 in band S. The tree builder gives that root net a
non-default rule of double spacing. Every detailed route of the ECO's
three stages in run 42 left hclk in pieces on the same stretch, the
vertical run at x 2,164 to 2,167 um between y 254 and 530 um::

   Error: hclk 1 pin not visited #guides = 81
   Error: checkConnectivity break, net hclk
   [ERROR DRT-0206] checkConnectivity error.

Runs 19 and 30 had met the same net at its pin, as spacing markers and as
DRT-0206. After each stop the stage took wires off some port nets and ran
the router again in the same session: the ECO the 34 input port nets held
as routed, the clean stage all 315 port nets, and the pin stage hclk
alone, without its rule. Those routes ended with no open reported.

The DEF of run 42's routed database (5_route.odb) has haddr[10] from its
port diode and input buffer in band S to a via on the port pin at
(3,292.80, 22.68) um. The final database has only the 2.4 um between
diode and buffer, and haddr[12] likewise. Both nets were among those that
lost their wires after a stop, so the router's retry in the same session
left the port end out without reporting it. That retry was not traced
further inside the router.

2 Fix
=====

Commit c84e8ff makes three changes.

- After the tree (clock.tcl at the top), every net that a clock port
  drives loses its non-default rule. That is hclk alone, since clk's port
  net carries none. The ECO stage does the same on a database routed with
  the rule. A 50 MHz root of one buffer gains nothing from double spacing
  that it cannot keep at its pin.
- After its last route, each ECO stage (ECO, clean and pin stage) checks
  that the wire of every port net has a point on its port pin. Nets that
  fail lose their wires, get new guides and are routed again once. A
  second miss stops the stage (FLW-0968).
- The element's Metal4 capacitance factor comes from runs 39, 40 and 42
  together (0.884 for 0.856), as the technology set-up says.

The port wire check was run on run 42's databases before the commit::

   5_route.odb, top          OFF 0
   6_final.odb, top          OFF 2 {haddr[10]} {haddr[12]}
   6_final.odb, dfp_element  OFF 0

It finds both of sign-off's opens on the final top and nothing on the
routed top or the element.

3 Run 44: the fix on run 42's routed top
========================================

Run 44 ran ``make top-eco`` of commit c84e8ff at 4 threads on a copy of
run 42's routed top (5_route.odb, routed with hclk's rule) and element
views, then the final report and GDS with run 42's element layout, and
sign-off's parasitics, routing and lvs checks. The ECO took the rule off
hclk, and none of its routes stopped::

   [INFO FLW-0940] Clock port nets without a non-default rule now: 1 (hclk)
   [INFO FLW-0987] Detailed route violations left: 0
   [INFO FLW-0966] Every port net reaches its port pin.
   [INFO FLW-0981] After the repair: setup 0.511 ns at slow, hold 0.044 ns at fast, 10 slew and 0 capacitance misses
   [INFO FLW-0956] No router violation to clean.
   [INFO FLW-0948] Round 1: router violations left 0

Table 1 compares the top's ECO stages in runs 42 and 44, which start from
the same database.

.. table:: Table 1. Top ECO stages on run 42's routed top

   ==========================  ==========================  ======================
   Item                        Run 42 (b52b0f0)            Run 44 (c84e8ff)
   ==========================  ==========================  ======================
   Routes stopped (DRT-0206)   3 (ECO, clean, pin stage)   0
   Violations after the ECO    101                         0
   Port nets off their pin     2                           0
   Sign-off parasitics         fail (2 nets)               pass
   Sign-off routing            fail (2 opens)              pass
   Sign-off lvs                fail (2 nets split)         13 of 14 items (1)
   ==========================  ==========================  ======================

(1) The item that failed says that nothing shows the element clean
(``inside/dfp_element``), since the trial's folder held no sign-off of the
element. The netlist comparison items passed.

The rest of sign-off and the own checks were not run on run 44. It is a
trial of the fix, not a sign-off.

4 Run 43: make signoff of commit c84e8ff
=========================================

Run 43 is ``make signoff`` of commit c84e8ff from a clean checkout with an
empty build folder, at 8 threads, from 22:02 to 01:49 UTC, with no step run
by hand. The tree stage took the rule off hclk, and no route of the ECO's
stages stopped::

   [INFO FLW-0940] Clock port nets without a non-default rule now: 1 (hclk)
   [INFO FLW-0966] Every port net reaches its port pin.
   [INFO FLW-0981] After the repair: setup 0.458 ns at slow, hold 0.069 ns at fast, 21 slew and 0 capacitance misses
   [INFO FLW-0947] Pin buffers added: 24, pins over a slew limit left: 0

The pin stage took two rounds, each ending with no router violation and
every port net on its pin. make signoff ended with::

   SIGNOFF PASS dfp_element: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dfp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Table 2 compares run 43 with run 42.

.. table:: Table 2. Runs 42 and 43

   ==============================  ========================  ========================
   Item                            Run 42 (b52b0f0, cut)     Run 43 (c84e8ff)
   ==============================  ========================  ========================
   Element sign-off                PASS, +0.707 / +0.062 ns  PASS, +0.764 / +0.067 ns
   Top sign-off                    FAIL, 27 of 30 checks     PASS, 30 checks
   Top setup / hold at sign-off    +0.705 / +0.094 ns        +0.780 / +0.079 ns
   Top power, workload             47.85 mW                  46.95 mW
   ECO routes stopped (DRT-0206)   3                         0
   Stage guards, element           +0.689, +0.511, +0.549    +0.623, +0.525, +0.585
   Stage guards, top               +0.531, +0.423, +0.510    +0.606, +0.372, +0.641
   Flat setup / hold               +0.469 / +0.034 ns (1)    +0.545 / +0.038 ns
   Idle power, element and top     7.7%, 12.3%               7.6%, 12.3%
   Element Metal4 capacitance      -5.3%                     +4.2%
   Hand-off read-back              112 of 112                112 of 112
   ==============================  ========================  ========================

(1) With two drivers unannotated, the open port nets.

Every other layer's R and C lay within 3.4% at both levels. The clock
report gave the top's clk a mean latency of 3.486 ns and a skew of
0.985 ns at the slow corner, and hclk 1.852 ns and 0.154 ns.

5 Not checked
=============

Whether the router's retry in one session is what dropped the port ends in
run 42 was not traced; the port wire check now stops a stage that leaves one
after a second route. The element's Metal4 factor rests on three runs, and
run 43 read +4.2% with it, within the limit but not far inside it. hclk's
mean latency rose from 1.571 ns (run 40) to 1.852 ns at the slow corner,
which was not traced either; the AHB port budgets still pass at sign-off.

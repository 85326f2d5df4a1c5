==========================================================
Run record: antenna diodes and the TopMetal2 ring spacing
==========================================================

A measurement of commit d73f658's layout, made outside the project from a
clean checkout, found two faults of the kit's rules that sign-off does not
show. The antenna ratio was over the kit's limit on 21 nets of the top and
one net of the element, and the top's TopMetal2 ring and strap pairs broke
the kit's recommended wide-line spacing. This record gives the cause of
each, the fix, and runs 66 and 67, which lay both levels out with it.

1 Cause
=======

1.1 Antenna ratio
-----------------

The measurement reads the routed GDS with the metal and gates inside the
elements and the SRAMs, and counts a driver or a diode only from the metal
layer that joins it to the gate. The kit's antenna deck counts any
diffusion on the net, even where only a higher layer joins it, and
OpenROAD's check_antennas sees a macro only through its LEF. The worst
nets of the top were element inputs, for example::

   u_element3/scan_in[1] (net net67): 2023 on Metal4, against 200
   u_element0/forward_shift[6] (net long_net_4614018): 1109 on Metal4, against 200
   u_element1/inverse_shift[2] (net long_net_4714019): 652 on Metal3, against 200

and the one net of the element an SRAM input::

   u_bank_ram0.u_macro/A_REN (net net3501): 221 on Metal3, against 200

Flow library 5.0.0 placed one diode per input port, at the origin of the
first cell input on the port's net, and left it to the legalizer. Where a
top port feeds an element directly, as the scan inputs do, that first input
was the element itself, so the diode stood at the element's corner. No SRAM
input had a diode, although the macro's own wire behind an input pin
already takes up to 36% of the limit by the kit's SRAM LEFs (A_ADDR[3], a
ratio of 72 from its ANTENNAPARTIALMETALAREA and ANTENNAGATEAREA).

1.2 TopMetal2 spacing
---------------------

The top's ring (10 um wide) and its TopMetal2 strap pairs (8 um wide) kept
4 um between VDD and VSS. The kit's rule TM2.bR asks 5 um beside a line
wider than 5 um over a parallel run of more than 50 um, so the measurement
gave 29 markers, one for each strap pair and ring side, each at the die's
centre line (x 1,646.88 um).

2 Fix
=====

Commit c07188a adds diodes at every input pin, beside every gate that an
input pin drives and beside every connected SRAM input, in the first row
beyond the halo on the macro's pin edge, at both levels. The top also keeps
its diode beside every gate that an element output drives. Commit c07188a
also sets both TopMetal2 spacings to 5 um. The VDD ring moves 1 um outward,
and the IR-drop feed points of the top's sign-off configuration follow it.

Run 66 laid the element out with c07188a and left the diodes to the
legalizer. In the element's pin cluster it placed them far from their
targets::

   Port diodes: 289                      (global route log of run 66)
   max displacement          257.3 u
   Macro input diodes: 464
   max displacement           90.6 u

Of the 144 diodes of the input ports' gates, 11 ended within 5 um of their
gate and 49 between 50 and 257 um. Run 66 was stopped during the top's
placement.

Commit 3f04168 places each diode itself (antenna.tcl, protect_antennas). It
holds every gate to be protected, then puts each diode on the nearest legal
site: a free site within 25 um first, else any site clear of fixed cells,
other diodes and the held gates. Diodes and held gates are locked while one
detailed placement moves the cells that the diodes overlap. Table 1 gives
the element's figures in its global route log of run 67.

.. table:: Table 1. Element diodes in run 67 (commit 3f04168)

   ============================  =====  ==================================
   Diodes                        Count  Distance from the target site
   ============================  =====  ==================================
   Beside input ports' gates     144    median 11.34 um, largest 47.52 um
   Beside input pins             145    median 15.15 um, largest 200.49 um
   Beside SRAM inputs            464    median 6.28 um, largest 42.92 um
   ============================  =====  ==================================

The pin diode 200 um off is test_mode's, whose pin lies beside the bank
SRAMs' halo and which drives no gate. The element's pin cluster holds every
port register and hold buffer, so most gate diodes find their site 5 to
50 um away.

Run 67 went on to the top with commit 4234cac. The top's AHB pins on the
east edge's southern end have no row within 600 um, because the AHB port
runs in the south margin to band S, so their 58 pin diodes are left out and
counted, and their gates keep their diodes. The top's hard placement
blockages are taken like fixed cells. The top's global route log gives::

   [INFO FLW-0934] Gate diodes of input ports: 202, distance from the target site median 3.90 um, largest 43.50 um
   [INFO FLW-0934] Input port diodes: 145, distance from the target site median 2.91 um, largest 128.76 um
   [INFO FLW-0936] Input pins without a diode: 58
   [INFO FLW-0934] Partition load diodes: 376, distance from the target site median 3.05 um, largest 15.32 um
   [INFO FLW-0934] Macro input diodes: 1590, distance from the target site median 0.34 um, largest 23.61 um
   max displacement           47.9 u

3 Run 67
========

Run 67 is ``make signoff`` at 12 threads (runs table, note 46). Its
summary::

   element-final    PASS     35 s
   element-views    PASS      0 s
   top-final        PASS   4156 s
   signoff-element  PASS    505 s
   signoff-top      PASS   2251 s
   scan-check       PASS    503 s
   xstate-check     PASS     26 s
   own-checks       FAIL    356 s
   handoff          PASS    325 s
   handoff-check    PASS    211 s
   SIGNOFF PASS dfp_element: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dfp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

3.1 Antenna ratio across the hierarchy
--------------------------------------

The measurement was repeated by hand on each level's final GDS, outside
make signoff, with the kit's antenna deck (KLayout 0.30.8, 3 threads)
changed at run time so that a diode or driver counts only from the metal
that joins it::

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=dfp_top -rd report=antenna.lyrdb -rd threads=3

It flags a ratio of 200 or more. To show that it sees the faults, each
layout was also read with the diode cell (sg13g2_antennanp) emptied of its
shapes. Table 2 gives the markers.

.. table:: Table 2. Antenna markers of the stricter reading

   ====================================  ============  ==========================
   Layout                                Run time      Markers
   ====================================  ============  ==========================
   Element of run 66                     4 min         0
   Element of run 66, diodes emptied     4 min         52 on 14 gates
   Element of run 67                     5 min         0
   Top of run 67, elements and SRAMs     21 min        0
   Top of run 67, diodes emptied         25 min        3,109 on 729 gates
   ====================================  ============  ==========================

Every one of the 31 rule categories of the deck stands in each report.
Sign-off's antenna check passes both levels (0 nets). The top holds 2,603
diodes and the element 778, of which 2,313 and 753 are placed by
protect_antennas and the rest by the flow's antenna repair.

3.2 TopMetal2 spacing
---------------------

The kit's DRC runner, ``run_drc.py --table=topmetal2``, passes run 67's
GDS, but it also passes a test layout of two 8 um TopMetal2 lines 4 um
apart over 100 um. Its form of TM2.bR takes the separation between
TopMetal2 and its own part wider than 5 um, and in KLayout 0.30.8 that
returns no pairs. The rule as the kit states it was therefore measured by
hand with a KLayout space check on the part of TopMetal2 wider than 5 um,
and a separation check from it to the rest, each at 5 um with a projection
of more than 50 um. It gives one pair on the test layout and none on run
67's top (2,433 TopMetal2 polygons, 58 of them wide).

3.3 Sign-off and own checks
---------------------------

Table 3 gives the run's main figures against run 65.

.. table:: Table 3. Runs 65 and 67

   ======================================  ==================  ==================
   Figure                                  Run 65              Run 67
   ======================================  ==================  ==================
   Element setup and hold at sign-off      +0.076, +0.042 ns   +0.884, +0.055 ns
   Top setup and hold at sign-off          +0.844, +0.119 ns   +0.869, +0.015 ns
   Top power at sign-off                   37.07 mW            37.49 mW
   Top static drop, VDD and VSS            0.196%, 0.206%      0.209%, 0.168%
   Element static drop, VDD and VSS        0.074%, 0.139%      0.038%, 0.044%
   Flat setup and hold                     -0.085 (missed),    +0.662,
                                           +0.043 ns           -0.021 ns (missed)
   Element stage guards                    +0.416, +0.347,     +0.416, +0.347,
                                           -0.085 ns (missed)  +0.725 ns
   Top stage guards                        +0.449, +0.665,     +0.733, +0.473,
                                           +0.667 ns           +0.692 ns
   Element Metal5 capacitance error        within 3.4%         -9.9% (missed)
   Top clk mean and skew, slow, routed     2.335, 0.464 ns     2.388, 0.447 ns
                                           (skew missed)       (skew missed)
   hclk mean and skew                      1.571, 0.111 ns     1.771 (missed),
                                                               0.119 ns
   Top's own busy and idle clock power     11.806, 4.576 mW    12.216, 5.054 mW
                                                               (both missed)
   Placed cells, element and top, final    21,468, 59,058      22,078, 61,314
   ======================================  ==================  ==================

The element's capture path (u_capture.commit_count to sample_hold) now
reads +0.884 ns at sign-off and +0.725 ns on the flow's extraction, so flat
setup and the routed element's guard pass and leave the pending list. The
element's placement and tree stage read as in run 65, so the change comes
from its routing, which the diodes changed; it was not traced further.

Six figures of the own checks miss, each with a row on signoff/pending:

- Flat hold at fast reads -0.021 ns at u_cal_ram1.u_macro/A_MEN, where the
  top's sign-off reads +0.015 ns for the same path.
- The element's Metal5 capacitance estimate reads 9.9% under extraction.
  Of its 137 judged nets, 44 buffered port nets of the pin cluster (net2
  to net8, net133 to net143 and others) carry 11,243 um and read -22.2%,
  so the estimate misses their coupling where they run side by side.
- The top's own clock network takes 12.216 mW busy and 5.054 mW idle
  against 11.83 and 5.01 mW, and hclk's mean reads 1.771 ns against
  1.60 ns. The top's tree stage was rebuilt on run 67's element views, and
  the diode legalization moved no clock driver more than 10 um; the cause
  was not traced.
- The top's clk skew reads 0.447 ns against 0.40 ns, as in run 65.

4 Not run
=========

- The kit's full DRC with its recommended rules was not run; of those,
  only TM2.bR was measured, by hand as above.
- The stricter antenna reading and the TM2.bR measurement are not part of
  make signoff or CI.
- Run 67's element was laid out through its tree stage at 14 threads and
  routed at 12, so a rebuild at one thread count may give another element.

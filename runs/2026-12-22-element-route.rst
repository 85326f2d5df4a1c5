================================================
Run record: element reshaped, routed, signed off
================================================

1 Result
========

The element was reshaped for the wider spine, taken through the clock tree and
routing to GDS, and run through the whole sign-off at commit 8386e97. The
sign-off ended OPEN with 28 checks passed, and only the record of its figures in
runs/signoff.csv left open::

   SIGNOFF OPEN

Table 1 gives the figures of each stage.

.. table:: Table 1. Element stages

   ==========================  ======  =====  ================  ===========  ========================
   Stage                       Cells   Util.  Setup slow (ns)   Hold fast    Other
   ==========================  ======  =====  ================  ===========  ========================
   Placed, before reshape      20,602  52.0%  +0.597            -0.168 (1)
   Placed, reshaped            20,614  52.1%  +1.053            -0.178 (1)
   Clock tree                  21,697  55.7%  +0.716            +0.052       343 hold delay cells
   Global route                                +0.304            +0.059       overflow 0
   Routed, sign-off            21,885  55.8%  +0.668            +0.046       0 DRC, IR drop 0.08%
   ==========================  ======  =====  ================  ===========  ========================

(1) With ideal clocks, before hold repair.

2 Reshape
=========

The element keeps its die area (0.955 mm2) as 938.88 by 1,016.82 um, so that a
1,293 um spine keeps the die at 3:2. The narrower core left 4.8 um row pieces east
of bank 1's halo that no TopMetal1 strap crossed, and the grid step stopped::

   [ERROR PDN-0179] Unable to repair all channels.

Row pieces shorter than 20 um are now removed before the grid is built.

3 Slew at the SRAM inputs
=========================

The first sign-off run failed ``electrical`` on four SRAM data and enable inputs,
for example::

   u_bank_ram1.u_macro/A_DIN[7]  0.6494 ns (at most 0.5952)

The drivers were sg13g2_buf_1 and inv_1 cells about 200 um from the macro pins.
Placement estimated 0.41 ns at those pins, but extraction gave 0.48 to 0.61 ns,
because the wire capacitance was 1.3 to 1.6 times the estimate. A 20% slew margin
was tried first and made it worse (5 pins over, worst 0.677 ns), so it was taken
out. The driver of every SRAM signal input is now sized to drive strength 4 (or 2
where the library stops) after placement, which sized up 90 drivers. electrical
then passed all 19 items, and the hold delay cells rose from 291 to 343.

4 Not checked
=============

The stricter antenna deck of the kit was not run on the element's GDS. The RC
correlation of this run missed on Metal3 (-6.2%) and Metal4 (+6.5%), which the
next run addresses.

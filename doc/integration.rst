==============================
Trancoso-DFP Integration Notes
==============================

1 Deliverables
==============

The block is handed to chip integration as the views of Table 1, built from the
routed and signed-off top. The top is placed but not yet routed, so these views
do not exist yet for the block. The element's own views (abstract LEF, Liberty at
the three corners, each written in a session of its own, GDS and SPEF) are built
by ``make element-final`` followed by ``make element-views``, under
build/views/dfp_element/.

.. table:: Table 1. Hand-off views

   ============================  ==========================================================
   View                          Contents
   ============================  ==========================================================
   dfp_top.gds                   Layout of the whole block, elements included
   dfp_top.lef                   Abstract: outline, pins, obstructions up to TopMetal2
   dfp_top_{slow,typ,fast}.lib   Timing models at the kit's three corners
   dfp_top.v                     Final netlist, with dfp_element as a module
   dfp_top.spef                  Extracted parasitics of the top level
   dfp_top.func.sdc, .shift.sdc  Constraints of both modes
   ============================  ==========================================================

2 Placement in the chip
=======================

The outline is a 3:2 rectangle. The samples enter on the west edge from the
front-ends, at mid-height. The result port, irq and the AHB-Lite port are on the
east edge toward the RV32 subsystem, the AHB port at the southern end of that
edge. clk enters on the north edge at the centre line of the spine, and hclk with
the AHB port. Signals use layers up to TopMetal1. The block's supply is on
TopMetal2 straps and a ring, and the chip grid must attach to the ring on all four
sides. The block's static drop limit of 3% per rail, counted from the ring, is
shared as 1.5% in the top level and 1.5% in each element. The chip grid's own
drop up to the ring is outside that budget.

3 Clocks and resets
===================

clk (118 MHz) and hclk (50 MHz) are asynchronous, and the block carries every
crossing between them itself. Neither clock is divided or muxed inside the block.
rst_n and hresetn are asynchronous, active low, and may be asserted and released
independently. Both are synchronized inside the block. The interface, section 6,
gives what a reset of each domain alone does.

Note that hreadyout is low while the AHB slave is in reset, so a transfer that
the manager starts right after hresetn is held in its data phase and carried out.
A fabric whose decoder requires a high hreadyout in reset must take this into
account. The fabric must drive hready to 1 with htrans IDLE for at least
one hclk edge while hresetn is low, as an AHB-Lite fabric in reset does, so that
the slave's address-phase registers hold no transfer when the reset ends.

4 Test
======

The block has 11 scan chains. scan_in[7:0] and scan_out[7:0] run through the four
elements (two chains each, element e on bits 2e and 2e + 1), scan_in[9:8] and
scan_out[9:8] through the top's clk logic, and scan_in[10] and scan_out[10]
through its hclk logic. In shift mode scan_en and test_mode are 1 and both clocks
run at 25 MHz. In functional use both must be held at 0. The SRAM BIST ports are
tied inactive inside the block.

5 Start-up
==========

After both resets, software loads the twiddle, replica and calibration windows
while ENABLE is 0 and STATUS.STOPPED is 1, writes BAND, FFT_SHIFT, WEIGHT and
RESIDUAL, and then sets CONTROL.ENABLE. Frames start at the next trigger point
once 512 samples have been taken. The tables are kept through both resets, so a
reset of either domain does not need them to be loaded again.

6 Timing at the boundary
========================

The port budgets of the specification, section 11, assume that the chip drives
every input with the equivalent of sg13g2_buf_2 and loads every output with
20 fF. The sample and result ports are registered inside the block at the west
and east edges, so the chip's own paths to them start and end at registers next
to the block's pins. The timing models give the arcs of every port against its
clock, and the clock latency of the block's registers.

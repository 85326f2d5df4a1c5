==================================================
Run record: top placement in the 865 um spine
==================================================

1 Result
========

The first placement of ``dfp_top`` stopped in the macro placement step, before
global placement, because the top's own logic did not fit in the spine. The flow
reported::

   [ERROR MPL-0065] Movable cells do not fit.

A global placement run outside the flow, on the same floorplan, asked for a
target density of at least 0.99.

2 Cause
=======

The plan sized the spine from the widest SRAM (the 256x64 macro and its halos,
865 um) and estimated the top's own logic at 17,000 cells. Table 1 compares the
estimate with the synthesized netlist of that run.

.. table:: Table 1. Top logic against the spine

   ===========================================  ==============  ==============
   Figure                                       Plan            Run
   ===========================================  ==============  ==============
   Top's own cells                              17,000          45,809
   Scan flops                                   not estimated   6,431
   Cell area                                    not estimated   0.836 mm2
   Free area in the spine and channels          not estimated   0.847 mm2
   Cell area over free area                                     98.7%
   ===========================================  ==============  ==============

The cross-spectrum unit with its pipelined 36-bit CORDIC and the fit with its
solver make up most of the area, and scan flops are half of it. The synthesized
count (before buffer removal, 94,094 cells including 49,036 buffers from
technology mapping) lies within the sign-off size bar of 1.5 times the locked
34,000 after buffers are set aside, but the plan's estimate was short by a
factor of 2.5.

3 Fix
=====

The spine is widened to hold the logic at a placement density of about 60%,
and the element keeps its area but becomes narrower and taller, so that the die
stays a 3:2 rectangle. With margins of 60 um and channels of 40 um, a 3:2 die
needs W = 1.5 H + 60 - S/2 for element width W, height H and spine width S. For
the element's die area of 0.955 mm2 and S of about 1,300 um this gives an
element of about 938 by 1,018 um. The specification's sizes were corrected to
match, as its rule for a missed estimate requires.

4 Not checked
=============

Timing, congestion and scan of the top could not be measured in this run,
because no placement was reached.

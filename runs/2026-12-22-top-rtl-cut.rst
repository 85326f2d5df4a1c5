========================================
Run record: top placement after RTL cuts
========================================

1 Result
========

The top's long path classes were cut in the RTL at commit c48c4b7 (the
cross-spectrum write-data select, the CORDIC pre-rotation, the fit's products,
solve, divider and unwrap loop, the host read mux and the sample beat select).
The top was then synthesized and placed again in its own flow variant, with the
same floorplan and settings as run 5. Table 1 compares the two runs. Slack is
from the project's stage-guard script (functional mode, test inputs held, slow
corner, placement parasitics), and utilization is the flow's, standard-cell area
over the core less the macros.

.. table:: Table 1. Top placement before and after the RTL cuts

   ===========================  ===============  ===============
   Figure                       Run 5, 1f8737d   Run 7, c48c4b7
   ===========================  ===============  ===============
   Worst setup slack            -0.309 ns        -0.066 ns
   Total negative slack         -7.07 ns         -0.134 ns
   Standard cells               50,794           52,404
   Standard-cell utilization    36.4%            38.3%
   Registers                    6,431            6,921
   ===========================  ===============  ===============

The worst endpoint moved from the fit's product pipeline
(u_fit.weight_index_value_part) to the slope solve
(u_fit.u_slope.negative, -0.070 ns). The 0.4 ns placement guard is still
missed, by 0.47 ns, so RTL freeze is not declared.

2 Function
==========

Every record stays bit-exact. All twelve bench runs pass with a frame of 12,564
cycles, 120 runs from random start states pass, and the mutants stay at 29 of 30
and 14 of 20, with the same survivors as before. The fit now takes 4,612 cycles
against its budget of 4,968.

3 Not run
=========

Global route, the clock tree and routing were not run on this placement. The
slope solve's sign register and the remaining fit and lane paths are the next
classes to cut.

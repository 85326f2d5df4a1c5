===========================================
Run record: per-layer RC against extraction
===========================================

1 Result
========

The first routed element (commit 8386e97) missed the 5% correlation limit on
the capacitance of two layers. The technology set-up had taken each layer's
resistance and capacitance from the kit's extraction rules on a test pattern
with a neighbour on every second track. Runs are numbered as in the runs table. Table 1 gives the figures over the nets
with at least 90% of their wire on one layer (scripts/rc_correlation.py).

.. table:: Table 1. Capacitance error per layer

   =======  =====================  =====================  =====================
   Layer    Run 3, pattern only    Run 4, first factors   Run 6, mean factors
   =======  =====================  =====================  =====================
   Metal2   +2.7%                  +0.5%                  +3.1%
   Metal3   -6.2%                  +0.4%                  -2.4%
   Metal4   +6.5%                  +5.7%                  +2.9%
   Metal5   -3.2%                  -2.6%                  +3.3%
   =======  =====================  =====================  =====================

Resistance agreed within 0.3% on every layer in every run.

2 Cause and fix
===============

The routed element is denser than the pattern on Metal3 and sparser on Metal4,
so one neighbour density for every layer cannot hold 5%. The set-up now scales
each layer's pattern capacitance by a density factor. Run 4 used the ratio of
extracted to estimated capacitance of run 3 alone, and Metal4's extracted
capacitance per micron then moved by 5% between the two runs (0.1534 and
0.1458 fF/um), because a different set of nets lay on that layer. The factors
of run 6 take the mean of the two runs for each layer (Metal2 0.973, Metal3
1.060, Metal4 0.912, Metal5 1.049), which leaves each run within 3%.

Note that the factors were fitted on the element's own routed nets. The top's
routed nets are the independent check of them.

3 Run 6
=======

Run 6 (commit 42de7a2) was routed with the mean factors and passes every layer,
as Table 1 shows. Its whole sign-off run ended with SIGNOFF PASS. Metal1, TopMetal1 and TopMetal2 carry fewer than 20 single-layer nets in the
element and are not judged there. The top's routed nets, which will use
TopMetal1, have not been measured yet.

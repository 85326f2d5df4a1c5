===========================================
Run record: per-layer RC against extraction
===========================================

1 Result
========

The first routed element (commit 8386e97) missed the 5% correlation limit on
the capacitance of two layers. The technology set-up had taken each layer's
resistance and capacitance from the kit's extraction rules on a test pattern
with a neighbour on every second track. Table 1 gives the figures over the nets
with at least 90% of their wire on one layer (scripts/rc_correlation.py).

.. table:: Table 1. Capacitance error per layer

   =======  =====================  =====================  =====================
   Layer    Run 1, pattern only    Run 2, first factors   Run 3, mean factors
   =======  =====================  =====================  =====================
   Metal2   +2.7%                  +0.5%                  see section 3
   Metal3   -6.2%                  +0.4%                  see section 3
   Metal4   +6.5%                  +5.7%                  see section 3
   Metal5   -3.2%                  -2.6%                  see section 3
   =======  =====================  =====================  =====================

Resistance agreed within 0.3% on every layer in every run.

2 Cause and fix
===============

The routed element is denser than the pattern on Metal3 and sparser on Metal4,
so one neighbour density for every layer cannot hold 5%. The set-up now scales
each layer's pattern capacitance by a density factor. Run 2 used the ratio of
extracted to estimated capacitance of run 1 alone, and Metal4's extracted
capacitance per micron then moved by 5% between the two runs (0.1534 and
0.1458 fF/um), because a different set of nets lay on that layer. The factors
of run 3 take the mean of the two runs for each layer (Metal2 0.973, Metal3
1.060, Metal4 0.912, Metal5 1.049), which leaves each run within 3%.

Note that the factors were fitted on the element's own routed nets. The top's
routed nets are the independent check of them.

3 Run 3
=======

Run 3 figures are given in the runs table once its routing and sign-off are
complete.

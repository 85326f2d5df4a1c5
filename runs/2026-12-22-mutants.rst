==================================
Run record: mutants of both levels
==================================

1 Result
========

The sign-off command's mutants check was run on both configurations with
``--only design,bench,coverage,mutants``. The first run on the top caught 13 of
the 20 control mutants, one short of the bar of 14. After the bench was
strengthened, both levels passed. Table 1 gives the figures.

.. table:: Table 1. Mutants and coverage

   =============================  ============  ============  ============  ============
   Figure                         Top, before   Top, after    Element,      Element,
                                                              before        after
   =============================  ============  ============  ============  ============
   All mutants (bar 85%)          28/30         29/30         29/30         29/30
   Control mutants (bar 70%)      13/20         14/20         17/20         19/20
   Line coverage                  not run       99.1%         not run       100%
   Branch coverage                not run       98.3%         not run       100%
   Bench time, 12 runs            6.2 s         7.3 s         not run       7.6 s
   =============================  ============  ============  ============  ============

2 Bench changes
===============

The outlier run now computes the line fit of the specification's section 3.8 in
the bench and reruns its window with two more weight settings. The first gives
small determinants and pass-2 rejections, and the second makes every fit weight
zero. This caught a stuck weight bit in the fit and a divider that never
shifted. The zero_det run adds four frames with a zero replica table and one
negative saturation each, whose records follow by hand, which caught a lost
negative saturation flag in the butterfly. Every run now bounds how long a sample
may be held after a trigger point (64 + 3k cycles for the k-th transfer), which
caught a stuck bit of the capture write counter.

3 Survivors
===========

Table 2 lists the mutants that survive, with the reason that no port shows them.
None was removed by changing the design.

.. table:: Table 2. Surviving mutants

   ===================================  ====================================================
   Place and change                     Why no port shows it
   ===================================  ====================================================
   dfp_reset_sync, test_mode path of    Matters only with test_mode at 1, which functional
   the event synchronizer's reset       use forbids; the scan shift check covers test mode.
   dfp_fft_control, element 1           The peak unit is then cleared at the IFFT command
   peak_start inverted                  instead of at PEAK, and nothing reaches it between.
   dfp_broadcast, read_valid loses      Its input is reset and its clock runs in reset, so
   its reset                            it clears on the first edge of any core reset.
   dfp_sequencer, cross-spectrum        The unit's clock is then never gated off. Power
   linger counter never reaches 0       only; the idle power script measures it.
   dfp_fit, det_zero ignored when       The stray quotient is overwritten before use.
   starting the divider
   dfp_fft_control, element 3           Differs only for command codes 0 and 7, which the
   phase_active on a command            top never sends.
   dfp_butterfly, element 0 MULT tag    The extra data load is overwritten before the bank
   bit stuck at 1                       write.
   dfp_capture, loading loses its       The stray read sweep after a reset writes no bank
   reset (element)                      and ends before any trigger point.
   ===================================  ====================================================

4 Not run
=========

Gate-level simulation was not part of these runs.

=========================
Trancoso-DFP Specification
=========================

1 Design
========

Trancoso-DFP is the direction-finding processor of a USBL positioning head. It takes
complex baseband samples from four hydrophone elements, compresses each element's
512-sample window against the transmitted chirp, reports each element's correlation
peak, and estimates the delay on each of the six element baselines from the phase
slope of their cross-spectra.

3 Processing
============

This section defines every result bit-exactly. The reference model in model/
implements it, and the testbench compares the block's records with the model's.
In the formulas, x >> n is an arithmetic shift (floor division by 2^n),
round15(v) = (v + 2^14) >> 15, sat16 clamps to -32,768 to 32,767, and
bitrev9 reverses the 9 bits of a bin address.

3.1 Bank addressing
-------------------

The spectrum of one element lives in two 256x32 banks. The word at bin address a
(0 to 511) is held in bank parity(a), the XOR of the 9 address bits, at index
a[8:1]. The two operands of every butterfly and every MULT pair then lie in
different banks.

3.2 LOAD
--------

The frame's samples are numbered n = 0 (oldest) to 511 (the trigger sample).
LOAD writes sample n to bin address bitrev9(n), unchanged. A sample write to the
capture SRAM has priority over a LOAD read, so LOAD waits one cycle whenever a
sample is written.

3.3 FFT
-------

The FFT is radix-2 decimation in time over 9 stages, from bit-reversed input to
natural output. The twiddle table holds W^t = exp(-2 pi i t / 512) for t = 0 to 255,
with real part round(32768 cos) and imaginary part round(-32768 sin), each clamped
to 32,767, so W^0 is stored as 0x0000_7FFF.

In stage s (0 to 8), with h = 2^s, butterfly j (0 to 255) has p = j mod h,
g = j div h, operands a = 2hg + p and b = a + h, and twiddle index t = p 2^(8-s).
With W = W^t:

::

   T_re = round15(W_re B_re - W_im B_im)
   T_im = round15(W_re B_im + W_im B_re)
   A'   = scale(A + T)
   B'   = scale(A - T)

where scale(v) is v when bit s of the forward shift schedule is 0 and
(v + 1) >> 1 when it is 1, followed by sat16. Each saturation sets the element's
overflow flag.

3.4 MULT
--------

For each bin k (0 to 511), with i = (k - b0) mod 512:

::

   if i < 256:  Y_re = sat16(round15(X_re R_re + X_im R_im))
                Y_im = sat16(round15(X_im R_re - X_re R_im))
   else:        Y = 0

where R is the replica entry at in-band index i. The product is X(k) conj(R).

3.5 HANDOFF and cross-spectrum
------------------------------

For each in-band index i (0 to 255) at bin k = (b0 + i) mod 512, the top reads
Y(k) from all four elements and forms the cross-spectrum of each baseline m of the
interface's Table 7, C = Y_i conj(Y_j):

::

   C_re = Y_i,re Y_j,re + Y_i,im Y_j,im
   C_im = Y_i,im Y_j,re - Y_i,re Y_j,im

Phase and magnitude come from a vectoring CORDIC of 16 iterations on 36-bit
registers. If C_re < 0, the start is x = -C_re, y = -C_im, z = 0x8000, and
otherwise x = C_re, y = C_im, z = 0. Iteration k (0 to 15) uses the angle
a_k = round(atan(2^-k) 65536 / (2 pi)), which gives 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0:

::

   if y >= 0:  x' = x + (y >> k),  y' = y - (x >> k),  z' = z + a_k
   else:       x' = x - (y >> k),  y' = y + (x >> k),  z' = z - a_k

with z taken modulo 65,536. The stored phase is p = (z - cal_m(i)) mod 65,536 and
the stored weight is w = min(x >> weight_shift, 65,535).

The calibration entry for baseline m at index i is bits 16(m mod 3) + 15 to
16(m mod 3) of calibration memory m div 3. Phase and weight go to phase/weight
memory m div 2, bits 32(m mod 2) + 15 to 32(m mod 2) for the phase and the 16 bits
above them for the weight.

3.6 IFFT
--------

The IFFT is radix-2 decimation in frequency over 9 stages, from natural input to
bit-reversed output, with the conjugate twiddle applied after the subtract. In
stage s (0 to 8), with h = 2^(8-s), butterfly j has p = j mod h, g = j div h,
a = 2hg + p, b = a + h and t = p 2^s:

::

   S    = A + B
   D    = A - B
   A'   = scale(S)
   B'   = scale(round15(D conj(W)))
   (D conj(W))_re = D_re W_re + D_im W_im
   (D conj(W))_im = D_im W_re - D_re W_im

with scale() as in FFT but from the inverse shift schedule. The output for lag n
is at bin address bitrev9(n).

3.7 PEAK
--------

PEAK reads bin addresses a = 0 to 511 in order and computes P(a) = Y_re^2 + Y_im^2
(32 bits unsigned) and the sum of all 512 values (41 bits). The peak is the first
address in that order with the largest P. The peak lag is bitrev9 of that address
and the peak power is its P. The peak-to-mean ratio is
floor(P_peak 2^15 / sum), or 0 when the sum is 0, which is the ratio
512 P_peak / sum in Q10.6.

3.8 Fit
-------

The fit runs once for each baseline m = 0 to 5, over the in-band indices
i = 0 to 255 with the stored phase p(i) and weight w(i).

A bin is kept when w(i) >= weight_floor. The unwrap keeps a reference phase P and
reference unwrapped value U, both 0 at the start of each pass, and for every bin
computes

::

   u(i) = U + sext16(p(i) - P)      (24 bits, modulo 2^24)

and on a kept bin loads U = u(i) and P = p(i). Only the weight floor moves the
reference, in both passes, so both passes unwrap alike.

Each pass accumulates, over the bins that enter it, with the fit weight
f(i) = w(i) >> 8 and u(i) read as signed:

::

   S0 = sum f          S1 = sum f i         S2 = sum f i^2
   T0 = sum f u        T1 = sum f i u       n  = count of bins

Pass 1 takes every kept bin. The solve computes

::

   det = S0 S2 - S1^2
   b   = quot(256 (S0 T1 - S1 T0), det)     saturated to 32 bits signed
   a   = quot(S2 T0 - S1 T1, det)           saturated to 32 bits signed

where quot rounds toward zero. If det is 0 the baseline has no fit, pass 2 is
skipped, and the record gives n of pass 1 with a and b as 0.

Pass 2 takes every kept bin whose residual passes. The residual is

::

   r(i) = u(i) - (a + ((b i) >> 8))      (24 bits, modulo 2^24, read as signed)

and a bin enters pass 2 when |r(i)| <= residual_threshold. Pass 2 is solved in the
same way, and its det, a, b and n give the record. A zero det in pass 2 gives a
no-fit record with n of pass 2 and a and b as 0.

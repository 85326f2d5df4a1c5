==========================
Trancoso-DFP Interface
==========================

1 Ports
=======

The block has two clock domains. The core (clk, 118 MHz) runs the sample port, the
result port and all processing. The fabric clock (hclk, 50 MHz, asynchronous to clk)
runs the AHB-Lite port and the interrupt. hclk may run at any frequency from one
eighth of the clk frequency up to 50 MHz. Table 1 lists the ports of ``dfp_top``.

.. table:: Table 1. Ports of dfp_top

   ==============  =====  ========  ======  ====================================================
   Port            Dir    Width     Clock   Function
   ==============  =====  ========  ======  ====================================================
   clk             in     1                 Core clock
   rst_n           in     1         async   Core reset, active low
   hclk            in     1                 Fabric clock
   hresetn         in     1         async   Fabric reset, active low
   smp_valid       in     1         clk     Sample transfer offered
   smp_ready       out    1         clk     Sample transfer can be accepted
   smp_data        in     128       clk     Four samples, element i in bits 32i+31 to 32i
   res_valid       out    1         clk     Result record offered
   res_ready       in     1         clk     Result record can be taken
   res_data        out    64        clk     Result record
   irq             out    1         hclk    Interrupt, active high
   hsel            in     1         hclk    AHB-Lite select
   haddr           in     16        hclk    AHB-Lite byte address
   htrans          in     2         hclk    AHB-Lite transfer type
   hwrite          in     1         hclk    AHB-Lite write
   hsize           in     3         hclk    AHB-Lite size
   hwdata          in     32        hclk    AHB-Lite write data
   hready          in     1         hclk    AHB-Lite ready from the fabric
   hreadyout       out    1         hclk    AHB-Lite ready of this slave
   hrdata          out    32        hclk    AHB-Lite read data
   hresp           out    1         hclk    AHB-Lite response, 1 for ERROR
   scan_en         in     1                 Scan shift enable
   test_mode       in     1                 Test mode, bypasses the reset synchronizers
   scan_in         in     11                Scan chain inputs
   scan_out        out    11                Scan chain outputs
   ==============  =====  ========  ======  ====================================================

Every output is driven by a register, except the scan outputs in shift mode.
In functional use scan_en and test_mode must be held at 0.

2 Number formats
================

A complex word is 32 bits, with the real part (I) in bits 15 to 0 and the imaginary
part (Q) in bits 31 to 16. Both are 16-bit two's complement. Twiddle and replica
values use the same packing and are read as Q1.15.

Phases are 16-bit binary angles, where 65,536 is one turn. Wrapping is the natural
two's-complement overflow. An unwrapped phase is 24 bits wide and wraps at 256 turns.

3 Sample port
=============

A transfer happens at a rising clk edge where smp_valid and smp_ready are both 1.
One transfer carries one sample for each of the four elements. The port accepts at
most one transfer every two cycles, so smp_ready is 0 in the cycle after an
accepted transfer. smp_ready is also 0 while rst_n is low, for four to eight
cycles after rst_n rises, and while a write would overwrite a sample that the
current frame has not loaded yet (section 6.3). In all other cycles smp_ready is
1, apart from the sample hold of section 6.3. smp_data must be held while
smp_valid is 1 and smp_ready is 0. The port never drops an accepted transfer.

Samples are counted from the first accepted transfer after the core reset, starting
at 1. Every sample whose count n satisfies n >= 512 and n mod 256 = 0 is a trigger
point. Table 2 gives the outcome of a trigger point.

.. table:: Table 2. Trigger points

   =======================  ===================  ============================================
   Applied ENABLE           Frame in process     Outcome
   =======================  ===================  ============================================
   0                        any                  Ignored, no event
   1                        no                   A frame starts on the 512 newest samples
   1                        yes                  Dropped, the dropped count is incremented
                                                 and an OVERRUN event is raised
   =======================  ===================  ============================================

A frame is in process from its trigger point until its last result record has
been taken. A trigger point at the edge where the last record is taken is
dropped. The 512 samples of a frame are the trigger sample and the 511 samples
accepted before it.

4 Result port
=============

A record is taken at a rising clk edge where res_valid and res_ready are both 1.
Once res_valid is 1 it stays 1, and res_data holds its value, until the record is
taken or rst_n falls. A frame gives eleven records in the order of Table 3. Record
bits 63 to 60 give the record type.

.. table:: Table 3. Record order

   ========  ===================  ======================================
   Type      Record               Count
   ========  ===================  ======================================
   0         Frame                1
   1 to 4    Element 0 to 3       4
   5 to 10   Baseline 0 to 5      6
   ========  ===================  ======================================

Back-pressure on the result port stalls the frame in process, and any trigger
point that comes before its last record is taken is dropped as in Table 2.

Table 4 gives the frame record.

.. table:: Table 4. Frame record

   ========  ==========================================================
   Bits      Field
   ========  ==========================================================
   63:60     Type, 0
   59:44     Frame number: frames started since the core reset before
             this one, wrapping
   43:28     Trigger points dropped since the core reset, up to this
             frame's trigger point, saturating at 65,535
   27:19     Band start b0 used by this frame
   18:1      0
   0         Lockstep error in this frame
   ========  ==========================================================

Table 5 gives the element record.

.. table:: Table 5. Element record

   ========  ==========================================================
   Bits      Field
   ========  ==========================================================
   63:60     Type, 1 + element number
   59        Overflow: a result saturated in FFT, MULT or IFFT
   58:50     Peak lag, in samples (0 to 511)
   49:34     Peak-to-mean ratio, unsigned Q10.6
   33:32     0
   31:0      Peak power, the squared magnitude at the peak
   ========  ==========================================================

Table 6 gives the baseline record. Baseline m is the pair of elements (i, j) in
Table 7, and its cross-spectrum is Y_i(k) conj(Y_j(k)), where Y is an element's
compressed spectrum after MULT.

.. table:: Table 6. Baseline record

   ========  ==========================================================
   Bits      Field
   ========  ==========================================================
   63:60     Type, 5 + baseline number
   59        No fit: the determinant of the final pass was zero
   58:50     Bins in the accumulators of the final pass (0 to 256)
   49:34     Intercept, phase LSB, modulo 65,536
   33:32     0
   31:0      Slope, phase LSB per bin with 8 fraction bits, signed, saturating
   ========  ==========================================================

.. table:: Table 7. Baselines

   ========  ======  ======
   Baseline  i       j
   ========  ======  ======
   0         0       1
   1         0       2
   2         0       3
   3         1       2
   4         1       3
   5         2       3
   ========  ======  ======

The slope gives the baseline's delay. A slope of s is s / 2^24 turns per bin,
so the arrival at element j lags that at element i by s / 2^24 x 512 samples
(s x 512 / 2^24 / fs, with fs = 250 kHz). The fit follows the phase over at most
half a turn per bin, so the delay on one baseline must stay within 256 samples.

5 AHB-Lite port
===============

5.1 Transfers
-------------

The slave supports 32-bit transfers (hsize = 2) to word-aligned addresses.
Any other size, an unaligned address, an unmapped address or a write to a
read-only location gives a two-cycle ERROR response with no wait state and
changes nothing. Register accesses complete with no wait state. Memory window
accesses are carried to the core and insert wait states until the core answers,
at most 10 hclk cycles at the rated clocks. IDLE and BUSY transfers get a
zero-wait OKAY response. A transfer that meets the end of a fabric reset waits
longer, as given below.

The address phase is registered whenever hready is 1, also while the slave is in
reset, and those registers have no reset. As in any AHB-Lite system, the fabric
must drive hready to 1 and htrans to IDLE for at least one hclk edge while
hresetn is low, so that these registers hold no transfer when the reset ends.

hreadyout is 0 while the slave's synchronized reset is active and for three hclk
cycles after it ends, while the status synchronizers fill, so it rises at the
fifth hclk edge after hresetn rises at the earliest. A transfer whose address
phase ends before that edge, an IDLE included, is held in its data phase and
carried out from that edge. Its wait states add up: with hready at 1, a transfer
whose address phase ends at the k-th hclk edge after hresetn rises (k = 1 to 4)
waits 5 - k cycles before its own. Note that this differs from the usual AHB
practice of a high hreadyout in reset.

5.2 Address map
---------------

Table 8 gives the address map. Memory entries of 48 and 64 bits take two words:
the word at offset 0 holds bits 31 to 0 and the word at offset 4 holds bits 63 to
32 (for a 48-bit entry, bits 47 to 32 in bits 15 to 0, and bits 31 to 16 read
as 0 and are ignored on a write).

.. table:: Table 8. Address map

   ===============  ==================  ======  =================================
   Address          Name                Access  Contents
   ===============  ==================  ======  =================================
   0x0000           ID                  R       0xDF90_0001
   0x0004           CONTROL             RW      Bit 0 ENABLE
   0x0008           STATUS              R       Table 10
   0x000C           IRQ_STATUS          RW1C    Table 11
   0x0010           IRQ_ENABLE          RW      Table 11
   0x0014           BAND                RW      Bits 8:0 band start b0
   0x0018           FFT_SHIFT           RW      Bits 8:0 forward, bits 24:16 inverse
   0x001C           WEIGHT              RW      Bits 4:0 weight shift, bits 31:16 weight floor
   0x0020           RESIDUAL            RW      Bits 15:0 residual threshold
   0x1000-0x13FF    Twiddle window      RW      256 words, W^k at 0x1000 + 4k
   0x1400-0x17FF    Replica window      RW      256 words, R at in-band index i
   0x2000-0x27FF    Calibration 0       RW      256 entries, baselines 0 to 2
   0x2800-0x2FFF    Calibration 1       RW      256 entries, baselines 3 to 5
   0x3000-0x37FF    Phase/weight 0      R       256 entries, baselines 0 and 1
   0x3800-0x3FFF    Phase/weight 1      R       256 entries, baselines 2 and 3
   0x4000-0x47FF    Phase/weight 2      R       256 entries, baselines 4 and 5
   ===============  ==================  ======  =================================

Unused bits read as 0. Table 9 gives the register defaults, which a fabric reset
restores.

.. table:: Table 9. Register defaults

   ==============  ===========
   Register        Default
   ==============  ===========
   CONTROL         0x0000_0000
   IRQ_ENABLE      0x0000_0000
   BAND            0x0000_0000
   FFT_SHIFT       0x01FF_01FF
   WEIGHT          0x0001_0010
   RESIDUAL        0x0000_2000
   ==============  ===========

.. table:: Table 10. STATUS

   ====  ============  ==========================================================
   Bit   Name          Meaning
   ====  ============  ==========================================================
   0     STOPPED       The core has ENABLE low applied and no frame in process
   1     CORE_READY    The core is out of reset
   2     SENDING       A configuration snapshot is on its way to the core
   ====  ============  ==========================================================

STATUS bits 0 and 1 are synchronized copies of core state and lag it by up to
three hclk cycles.

.. table:: Table 11. IRQ_STATUS and IRQ_ENABLE

   ====  ============  ==========================================================
   Bit   Name          Set when
   ====  ============  ==========================================================
   0     FRAME_DONE    The last record of a frame has been taken
   1     OVERRUN       A trigger point was dropped
   2     LOCKSTEP      The four elements did not finish a phase in the same cycle
   ====  ============  ==========================================================

Writing 1 to an IRQ_STATUS bit clears it. A status bit set in the same cycle as
the write that clears it stays set. irq is 1 while any bit of IRQ_STATUS AND
IRQ_ENABLE is 1, and is driven by an hclk register, so it follows a change one
cycle later.

5.3 Configuration transfer
--------------------------

The register values reach the core as one snapshot. A snapshot is sent after every
write to CONTROL, BAND, FFT_SHIFT, WEIGHT or RESIDUAL, once after the fabric reset ends, and once after the core becomes
ready following a core reset. A write during a transfer marks the snapshot to be
sent again, so the core always ends up with the last values written. A snapshot
arrives in the core within 16 hclk cycles of the last write, also when that write
came during a transfer.

The core applies a received snapshot at once when no frame is in process, and
otherwise when the frame ends. A frame therefore runs entirely on the configuration
that was applied at its trigger point.

5.4 Memory windows
------------------

A memory window access is carried out only while the core reports STOPPED. The
core decides when the access reaches it. While the core is not STOPPED, or while it
is in reset or not yet ready, the access completes with ERROR and changes nothing.
The memory contents are kept through both resets. Software loads the tables with
ENABLE low, waits for STOPPED, and then writes the windows.

5.5 Events and interrupt
------------------------

Frame done, overrun and lockstep error are events of the core. Each event sets its
IRQ_STATUS bit once, within 16 hclk cycles, unless it merges with the previous
one. Events of one kind that occur while the previous one is still being carried
across may merge into one. A reset of either domain alone never sets a status bit:
after a fabric reset, an event that the core had raised before the reset is
acknowledged without setting status.

6 Resets
========

6.1 Core reset alone
--------------------

rst_n low clears the sample count, the capture write pointer, the sequencer, the
elements, the result unit, the frame number and the dropped count, and the core's
copy of the configuration, whose ENABLE resets to 0. smp_ready and res_valid are 0
while the core is in reset and for at least four cycles after rst_n rises. A frame
in process is abandoned and its remaining records are never sent. The AHB
registers keep their values. CORE_READY falls within three hclk cycles of rst_n
falling. Once the core is ready again the registers are sent to it, after which
it runs with the programmed ENABLE.

6.2 Fabric reset alone
----------------------

hresetn low returns the registers to their defaults and clears IRQ_STATUS and
irq. When it ends the defaults are sent to the core, which clears ENABLE, so the
core finishes the frame in process, sends its records and then stops. A memory
access that a reset of either domain cuts short may or may not have been carried
out, and its answer is ERROR or discarded. A transfer held in its data phase over
the reset is carried out from the fifth hclk edge after hresetn rises (section 5.1).

6.3 Sample hold
---------------

From a trigger point that starts a frame until LOAD has read all 512 samples, a
sample write whose slot has not yet been read is held with smp_ready at 0. LOAD
starts within 64 cycles of the trigger point and reads the frame's samples oldest
first, at least one every three cycles, so the k-th transfer offered after the
trigger point is held for at most 64 + 3k cycles and never for more than 1,100.

7 Orders that are left free
===========================

Table 12 lists the cases where requests can meet on one resource, and their
outcome.

.. table:: Table 12. Meeting requests

   ======================================  =====================================================
   Case                                    Outcome
   ======================================  =====================================================
   Sample write against a LOAD read of     The write waits (section 6.3). The frame sees the
   the same slot                           old sample, and the new sample is kept.
   Sample write against any LOAD read      The write goes first, and LOAD waits one cycle.
   Register write during a frame           The frame runs on its old configuration. The new
                                           values apply when the frame ends.
   Memory window access during a frame     ERROR response, nothing changes.
   Trigger point while records wait on     The trigger point is dropped and counted.
   back-pressure
   Two register writes in quick            The core applies the last values. It may also apply
   succession                              the values in between.
   Access in the first four hclk cycles    The transfer is held in its data phase and carried
   after hresetn rises                     out from the fifth hclk edge.
   Sample offered in the first clk cycle   Not accepted until smp_ready is 1.
   after rst_n rises
   Reset during a memory access            An access that a reset of either domain cuts short
                                           may or may not have been carried out, and its
                                           answer is ERROR or discarded.
   Event in the same hclk cycle as the     The bit stays set.
   write that clears its status bit
   ======================================  =====================================================

8 Element boundary
==================

The top drives each ``dfp_element`` through the ports of Table 13. Every element
input is registered at its pin cluster and every output comes from a register.
The four elements receive the same inputs in the same cycle.

.. table:: Table 13. Ports of dfp_element

   ===================  =====  =====  ==========================================================
   Port                 Dir    Width  Function
   ===================  =====  =====  ==========================================================
   clk                  in     1      Core clock
   rst_n                in     1      Synchronized core reset, active low
   scan_en              in     1      Scan shift enable
   test_mode            in     1      Test mode
   scan_in              in     2      Scan chain inputs
   scan_out             out    2      Scan chain outputs
   sample_write         in     1      Write sample_word at the write pointer
   sample_trigger       in     1      With sample_write: this sample starts a frame
   sample_word          in     32     The element's sample
   sample_hold          out    1      A further write could reach an unread slot
   command_valid        in     1      Start the phase in command_op
   command_op           in     3      1 LOAD, 2 FFT, 3 MULT, 4 HANDOFF, 5 IFFT, 6 PEAK
   band_start           in     9      b0, stable during a frame
   forward_shift        in     9      FFT shift schedule, bit s for stage s
   inverse_shift        in     9      IFFT shift schedule, bit s for stage s
   phase_done           out    1      One-cycle pulse at the end of a phase
   broadcast_valid      in     1      broadcast_word holds the next operation's word
   broadcast_word       in     64     Bits 31:0 twiddle, bits 63:32 replica
   transpose_valid      in     1      Read the in-band index transpose_index
   transpose_index      in     8      In-band index i
   transpose_data       out    32     The bin read four edges earlier
   peak_lag             out    9      Peak lag of the last PEAK
   peak_power           out    32     Peak power of the last PEAK
   peak_to_mean         out    16     Peak-to-mean of the last PEAK
   overflow             out    1      Saturation since the last LOAD command
   ===================  =====  =====  ==========================================================

Timing rules at the element boundary, all in clk edges as the element samples its
inputs:

* A sample write with sample_trigger marks the frame's newest sample. sample_hold
  rises two edges after it. Writes that reach a slot not yet read by LOAD wait in
  the element (up to four) until LOAD has read it.
* The top sends no sample write for two edges after sample_hold was seen high at
  the hub, and keeps at most three writes in flight when it rises.
* A command is a one-edge pulse of command_valid. phase_done follows every command
  except HANDOFF, which ends when the next command arrives.
* In FFT and IFFT the top sends the 256 words of stage s at edges c + 520s + 2j,
  j = 0 to 255, where c is at least 4 edges after the command. In MULT it sends 512
  words on consecutive edges, word k for bin k. broadcast_valid is 0 at all other
  edges.
* In HANDOFF a request sampled at edge n gives transpose_data that the hub samples
  at edge n + 4. Requests may come on every edge.
* peak_lag, peak_power and peak_to_mean are stable from PEAK's phase_done until
  the next PEAK. overflow is cleared by the LOAD command and is stable from PEAK's
  phase_done until the next LOAD command.
* The first broadcast word and the first transpose request of a phase come at
  least one edge after the command.

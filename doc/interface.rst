.. ==================================================================
.. interface.rst               Ports, registers, packets and words
.. ==================================================================

=========================
Libbycreek-PM interface
=========================

1 Overview
==========

Libbycreek-PM measures the phase of four heterodyne measurement beats
against one reference beat and reports each axis position on a 64-bit
position bus, four words for every position strobe. It is configured
through a 32-bit packet stream, which carries register and table writes
and reads and returns one response packet for every request packet.
Every port but ``strobe`` and ``rst_n`` is synchronous to the rising
edge of ``clk``.

All counts in this document are in cycles of ``clk`` (7.5 ns in mode
``func``). An *instant* is a 32-bit count in units of 1/256 sample,
referred to the converter's sampling edge (section 6).

2 Top ports
===========

The top level ``phase_meter`` has the ports below.

.. table:: Top-level ports

   ===================  =====  =====  ===============================================
   Port                 Dir    Width  Function
   ===================  =====  =====  ===============================================
   ``clk``              in     1      sample clock, 133.33 MHz
   ``rst_n``            in     1      hardware reset, active low, asynchronous assert
   ``cfg_valid``        in     1      configuration word valid
   ``cfg_ready``        out    1      configuration word accepted
   ``cfg_data``         in     32     configuration word
   ``cfg_last``         in     1      last word of a request packet
   ``rsp_valid``        out    1      response word valid
   ``rsp_ready``        in     1      response word accepted
   ``rsp_data``         out    32     response word
   ``rsp_last``         out    1      last word of a response packet
   ``pos_valid``        out    1      position word valid
   ``pos_ready``        in     1      position word accepted
   ``pos_data``         out    64     position word (section 5)
   ``pos_last``         out    1      fourth word of a group
   ``strobe``           in     1      position strobe, asynchronous, rising edge
   ``scan_en``          in     1      scan shift enable
   ``test_mode``        in     1      test mode, reset bypass
   ``scan_in``          in     4      scan chain inputs
   ``scan_out``         out    4      scan chain outputs
   ``beat_p``           in     5      converter inputs, positive (analog)
   ``beat_n``           in     5      converter inputs, negative (analog)
   ===================  =====  =====  ===============================================

Bit 0 of ``beat_p`` and ``beat_n`` is the reference beat, bits 1 to 4
are the measurement beats of axes 0 to 3.

A word moves on a stream in a cycle in which both valid and ready are
high. A valid word is held, unchanged, until it is accepted.

2.1 Strobe
----------

``strobe`` is sampled by a two-stage synchronizer. Its high and low
times must each be at least 2 cycles, so strobes can come at up to
33 MHz; the specification's rate is 20 MHz. Every rising edge after the
hardware reset has ended gives one group of four position words. Edges
while ``rst_n`` is low, or in the 4 cycles after it rises, are ignored.

3 Partition ports
=================

The partition ``axis`` (instances ``u_axis0`` to ``u_axis3``) has the
ports below, all on its south edge. Every functional input and output is
registered inside the partition next to its pin. ``scan_en`` and
``test_mode`` are not registered.

.. table:: Partition ports

   ========================  =====  =====  =============================================
   Port                      Dir    Width  Function
   ========================  =====  =====  =============================================
   ``clk``                   in     1      sample clock
   ``rst_n``                 in     1      registered reset from the top, active low
   ``sample_valid``          in     1      sample present
   ``sample_data``           in     12     measurement sample, two's complement
   ``ref_valid``             in     1      one cycle for each reference crossing
   ``ref_instant``           in     32     reference crossing instant
   ``ref_count``             in     24     reference fringe count at that crossing
   ``ref_rate``              in     24     reference rate, 2^-32 fringe per instant unit
   ``ref_lost``              in     1      reference beat lost (level)
   ``strobe_valid``          in     1      one cycle for each strobe
   ``strobe_instant``        in     32     strobe instant
   ``strobe_sequence``       in     8      strobe sequence number
   ``reg_valid``             in     1      register request valid
   ``reg_ready``             out    1      register request accepted
   ``reg_write``             in     1      1 for a write, 0 for a read
   ``reg_address``           in     10     register address (section 4.3)
   ``reg_write_data``        in     32     write data
   ``reg_response_valid``    out    1      one cycle for each request, write or read
   ``reg_read_data``         out    32     read data, zero for a write
   ``word_valid``            out    1      one cycle for each strobe
   ``word_data``             out    64     position word (section 5)
   ``scan_en``               in     1      scan shift enable
   ``test_mode``             in     1      test mode, reset bypass
   ``scan_in``               in     4      scan chain inputs
   ``scan_out``              out    4      scan chain outputs
   ========================  =====  =====  =============================================

The top issues at most one register request to a partition at a time
and waits for its response before the next. ``reg_ready`` is low only
while the partition's hardware reset is applied.

Every partition gives exactly one word for every ``strobe_valid``, also
while it is held in soft reset, and all four partitions give it in the
same cycle. The partition leaves the axis and overflow fields of its
word at zero, because the four copies are identical, and the capture
buffer at the top fills them in.

4 Configuration
===============

4.1 Request packets
-------------------

A request packet is a header word, followed by data words for a write.
``cfg_last`` marks its final word.

.. table:: Request header

   =======  ==========  ====================================================
   Bits     Field       Value
   =======  ==========  ====================================================
   31:28    opcode      1 write, 2 read; any other value is unknown
   27:24    target      0 to 3 for axes 0 to 3, 4 for the top registers
   23:12    address     first register address
   11:8     reserved    ignored
   7:0      count       number of words less one (1 to 256 words)
   =======  ==========  ====================================================

A write carries count + 1 data words, written to address, address + 1
and so on. A read is the header alone. Word addresses increment by one
and do not wrap.

4.2 Response packets
--------------------

Every request packet gives exactly one response packet, sent once the
request's last word has been accepted and, for a write, all its writes
are done. Each data word of a read response is read just before it is
sent. The response header repeats the request header with the status
in bits 11:8. A read response follows it with count + 1 data words,
unless the status is 1. ``rsp_last`` marks the final word.

.. table:: Response status

   ======  ===================================================================
   Status  Meaning
   ======  ===================================================================
   0       done
   1       unknown opcode or target; nothing was accessed, no data words
   2       short: ``cfg_last`` came before count + 1 data words; the words
           received were written
   3       long: a write's last data word or a read's header came without
           ``cfg_last``; words up to the next ``cfg_last`` were discarded, and
           the write or read was done
   4       address: one or more words fell on an unmapped address or wrote a
           read-only one; those were ignored and their read data is zero
   ======  ===================================================================

Where several apply, the lowest nonzero status is given.

4.3 Axis registers
------------------

Each axis has the registers below. All are 32 bits, with unused bits
reading zero. Reset values apply after the hardware reset; the soft
reset leaves every register but STATUS, DROPPED and TIMESTAMP_INDEX as
it is.

.. table:: Axis registers (target 0 to 3)

   ===========  ===================  ======  ======  =============================================
   Address      Name                 Access  Reset   Function
   ===========  ===================  ======  ======  =============================================
   0x000        CONTROL              RW      0       bit 0 run: 0 holds the axis in soft reset
   0x001        STATUS               RO      0       section 4.4
   0x002        OFFSET               RW      0       bits 11:0, signed, subtracted from each sample
   0x003        HYSTERESIS           RW      64      bits 10:0, arming threshold, sample units
   0x004-0x007  COEFFICIENT_0..3     RW      [1]     bits 11:0, signed band-pass taps
   0x008        SETTLE_COUNT         RW      64      bits 15:0, updates before words are valid
   0x009        DROPPED              RO      0       bits 15:0, early crossings dropped, saturating
   0x00A        TIMESTAMP_INDEX      RO      0       bits 7:0, next timestamp buffer entry written
   0x100-0x1FF  TIMESTAMP            RO      --      timestamp buffer entry address[7:0]
   0x200-0x3FF  GAIN                 RW      --      gain entry address[8:1], K1 at even, K2 at odd
   ===========  ===================  ======  ======  =============================================

[1] The coefficient reset values, their format and the filter's
structure are given in the specification.

A write of K1 (even address) is held in a holding register and stored
with the next K2 write (odd address), whatever its entry. A burst from
0x200 therefore loads whole entries. K1 is unsigned with 24 fraction bits
(gain = K1 / 2^24). K2 is unsigned in 2^-32 fringe per instant unit for
each fringe of innovation (velocity change = e x K2 / 2^32).

The timestamp buffer holds the instant of every crossing that the axis
accepts, in order, at TIMESTAMP_INDEX, which then advances by one and
wraps at 256. The buffer is not cleared by any reset.

4.4 Axis status
---------------

.. table:: STATUS bits

   ====  =================  =====================================================
   Bit   Name               Set when
   ====  =================  =====================================================
   0     running            CONTROL.run is 1
   1     settled            SETTLE_COUNT updates have been made since the run began
   2     lost_crossing      no crossing for 24 samples (sticky)
   3     lost_fringe        the innovation exceeded half a fringe once settled (sticky)
   4     lost_reference     ``ref_lost`` was high while running (sticky)
   ====  =================  =====================================================

The sticky bits are cleared only by the soft reset or the hardware
reset. The axis is *lost* while any of them is set. A lost axis holds
its filter and saturates its extrapolation interval until a soft reset.
Its words then carry the last state written before the loss,
extrapolated over 65,535 instant units, with age 255. The update whose
innovation sets lost_fringe is not applied.

4.5 Top registers
-----------------

.. table:: Top registers (target 4)

   ===========  ===================  ======  ======  =============================================
   Address      Name                 Access  Reset   Function
   ===========  ===================  ======  ======  =============================================
   0x000        IDENTIFICATION       RO      [2]     design code and FIT_WINDOW
   0x001        CAPTURE_STATUS       RW      0       bits 9:0 FIFO words (RO); bit 16 overflow, write 1 to clear
   0x002        DROPPED_GROUPS       RO      0       bits 15:0, groups dropped, saturating; cleared with bit 16 above
   0x003        REFERENCE_STATUS     RW      0       bit 0 lost (RO, level); bit 1 lost since cleared, write 1 to clear
   0x004        OFFSET               RW      0       reference channel, as the axis register
   0x005        HYSTERESIS           RW      64      reference channel, as the axis register
   0x006-0x009  COEFFICIENT_0..3     RW      [1]     reference channel, as the axis registers
   0x00A        TIMEBASE_LOW         RO      0       timebase bits 31:0; a read latches bits 47:32
   0x00B        TIMEBASE_HIGH        RO      0       bits 15:0, timebase bits 47:32 latched by the last TIMEBASE_LOW read
   0x00C        STROBE_SEQUENCE      RO      0       bits 7:0, sequence number of the next strobe
   ===========  ===================  ======  ======  =============================================

[2] 0x504D0000 plus FIT_WINDOW in bits 3:0.

The reference beat is lost when it has had no crossing for 24 samples.
``ref_lost`` follows that level to every axis.

5 Position words
================

Each strobe gives a group of four words, for axes 0 to 3 in that order,
``pos_last`` on the fourth.

.. table:: Position word

   =======  ================  ===============================================================
   Bits     Field             Value
   =======  ================  ===============================================================
   63:24    position          phase of the axis beat less the reference's, at the strobe
                              instant, in fringes, two's complement, 16 fraction bits, wraps
   23:16    sequence          strobe sequence number, from 0 after the hardware reset, wraps
   15:14    axis              axis number
   13       valid             running, settled and not lost
   12       lost              any sticky bit of STATUS
   11       settling          running and not yet settled, or held in soft reset
   10       dropped           an early crossing was dropped since the axis's last word
   9        overflow          one or more groups were dropped before this group
   8        running           CONTROL.run
   7:0      age               extrapolation interval in whole samples, 0 to 255, saturated
   =======  ================  ===============================================================

6 Timing at the ports
=====================

The converter takes all five samples at the rising edge of ``clk`` at
its clock pin (its sampling edge), and drives them 2 cycles later, valid
2.4 ns after that edge and held 0.7 ns. Every instant counts from the
sampling edge. The strobe instant is the instant of the clock edge that
first samples ``strobe`` high, less half a cycle (128 units).

The latency from the converter's output pins to the fourth word of a
group at ``pos_data`` is at most 32 cycles with ``pos_ready`` high and
the capture FIFO empty. The specification counts it stage by stage.

7 Shared resources
==================

Where two requests meet on one address or resource, the outcome is as
below.

.. table:: Meeting requests

   ==============================================  =============================================================
   Case                                            Outcome
   ==============================================  =============================================================
   timestamp read and crossing write, one entry,   the read returns the value written in that cycle
   one cycle
   gain write against a filter read                the filter read goes first; the write is stored in the next
                                                   free cycle, before the write's response
   gain read against a filter read                 the filter read goes first; the register read waits
   capture bank read against a write               the read goes first; the write waits in its holding register;
                                                   word order on ``pos_`` is unchanged
   configuration access to an axis in soft reset   done as normal; registers, gains and timestamps stay accessible
   channel setting written while the axis runs     taken from the next sample on; the filtered samples whose taps
                                                   span the change mix old and new values; the run goes on
   register write to CONTROL during a burst        takes effect at that word; later words of the burst follow it
   strobe during the hardware reset                ignored; the sequence restarts at 0
   strobe while an axis is in soft reset           its word is given, with valid 0 and settling 1
   response held by ``rsp_ready`` low              the decoder waits; ``cfg_ready`` stays low until the response
                                                   has gone
   capture FIFO without room for four words, or    the whole new group is dropped, CAPTURE_STATUS bit 16 is set,
   its holding registers still busy (groups less   DROPPED_GROUPS counts it and the next group kept has overflow 1
   than 5 cycles apart with ``pos_ready`` low)
   crossing less than 4 cycles after the last      it waits in a one-entry holding register; a second early one is
   update                                          dropped and counted in DROPPED
   ==============================================  =============================================================

8 Resets
========

The hardware reset (``rst_n`` low) clears every register of the block,
with the reset values of section 4. While it is applied and for the
cycles that its synchronizer takes to release it, ``cfg_ready``,
``rsp_valid`` and ``pos_valid`` are low, and no strobe is taken. The
first word accepted after it ends is decoded normally.

After the hardware reset every axis is held in soft reset (CONTROL.run
is 0), because its gain table holds no gains yet. A write of 1 to
CONTROL.run starts the axis. A write of 0 holds it again, which clears
its detector, accumulator, filter, sampler state and STATUS, but not
its registers, tables or its copy of the timebase. The first crossing
after the run begins loads the filter with the measured phase and zero
velocity, with the accumulator set so that this phase lies within half
a fringe of zero. Words stay flagged settling for SETTLE_COUNT updates.

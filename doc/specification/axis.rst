.. ==================================================================
.. axis.rst                    Axis partition units and formats
.. ==================================================================

7.2 Axis partition
------------------

The partition ``axis`` takes the samples of one measurement beat and
gives one position word for every strobe. Its beat channel
(``u_channel``, section 7.1) stamps each rising zero crossing with an
instant. The period accumulator counts fringes and measures the phase
against the reference, the Kalman filter tracks position and velocity,
and the strobe sampler extrapolates the position to each strobe
instant. The axis registers hold the configuration, the status and the
access to both SRAMs.

.. table:: Partition instances

   =====================  ==========================  ======================================
   Instance               Module                      Function
   =====================  ==========================  ======================================
   ``u_channel``          ``beat_channel``            conditioner and crossing detector
   ``u_accumulator``      ``period_accumulator``      fringe count, phase, update schedule
   ``u_filter``           ``kalman_filter``           position and velocity update
   ``u_sampler``          ``strobe_sampler``          extrapolation and position word
   ``u_registers``        ``axis_registers``          registers, table access, status
   ``u_timestamp_ram``    ``timestamp_ram``           timestamp buffer, 256 x 32, two ports
   ``u_gain_ram``         ``gain_ram``                gain table, 256 x 48, one port
   =====================  ==========================  ======================================

7.2.1 Pins, reset and timebase copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every functional input is registered at the pin before any logic sees
it. The outputs ``reg_ready``, ``reg_response_valid``,
``reg_read_data``, ``word_valid`` and ``word_data`` come straight from
the last register of their unit, which is placed at the pin. ``scan_en``
and ``test_mode`` are not registered. ``scan_out`` is tied low until the
chains are stitched.

The ``rst_n`` pin passes one retiming register, asserted asynchronously
and released at the next edge. Its output resets every flip-flop of the
partition. In ``test_mode`` the pin drives the resets directly.

The 24-bit timebase copy counts every cycle and is loaded with
TIMEBASE_PRESET = 2 while the partition is in reset. The top's timebase
leaves reset at the release of its synchronizer, and the partition's
retiming register releases two edges later (one distribution register
at the top, one retiming register here). The copy therefore equals
bits 23:0 of the top's timebase in every cycle. A change in the number
of registers on the reset path must change TIMEBASE_PRESET with it.

7.2.2 Formats
~~~~~~~~~~~~~

The internal formats are listed below. Instants, the reference fields,
K1, K2 and the position are as in section 10.

.. table:: Internal formats of the partition

   ========================  ====  ===================================================
   Quantity                  Bits  Format
   ========================  ====  ===================================================
   fringe count n            24    unsigned fringes, wraps
   reference interval        15    signed instant units, saturated to -16,384 to
                                   16,383
   crossing interval dt      13    unsigned instant units, saturated to 0 to 8,191
   phase z                   40    two's complement fringes, 16 fraction bits, wraps
   fringe offset             24    whole fringes, set by the first update
   velocity v                40    two's complement, 2^-48 fringe per instant unit,
                                   saturated (+-0.5 fringe per sample)
   coarse velocity v_c       24    v / 2^16 rounded down, 2^-32 fringe per unit
   innovation e              24    two's complement fringes, 16 fraction bits,
                                   saturated to +-128 fringes
   extrapolation interval    16    unsigned instant units, saturated to 0 to 65,535
   ========================  ====  ===================================================

A velocity of 12.6 MHz Doppler is 1,585,447 in units of v_c, well inside
its range of +-8,388,607. The crossing interval covers the 24-sample
lost limit with margin, and the reference interval covers a reference
period of 18 samples plus the skew between the two channels.

7.2.3 Period accumulator
~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator keeps the last reference crossing that the ``ref_``
pin register held in an earlier cycle. Every crossing of the axis beat
adds one to the fringe count n, also a crossing that is dropped later.
The phase of a crossing at instant t is computed in two stages.

.. table:: Accumulator stages

   =====  ====================================================================
   Stage  Registered result
   =====  ====================================================================
   1      m = n - ref_count (24 bits), reference interval
          t - ref_instant, crossing interval dt = t - t_prev, t
   2      z = m x 2^16 - floor(reference interval x ref_rate / 2^16), mod 2^40;
          gain index = (dt - 1,024) / 16 rounded down, clamped to 0 to 255
   =====  ====================================================================

t_prev is the instant of the last crossing that was not dropped. Each
accepted crossing is written to the timestamp buffer at TIMESTAMP_INDEX,
through a register after stage 1 and the input register of the buffer
wrapper, and TIMESTAMP_INDEX then advances by one.

7.2.4 Update schedule
~~~~~~~~~~~~~~~~~~~~~

The schedule is decided in the cycle in which a crossing arrives from the
beat channel, and the update starts two cycles later, when stage 2 has
its phase. An update may start when the last one started at least four
cycles before.

.. table:: Schedule of an arriving crossing

   ==========================================  =================================================
   Condition at arrival                        Outcome
   ==========================================  =================================================
   slot free, holding register empty           starts two cycles later
   slot taken, holding register empty          held, with its phase, instant and index
   holding register full, its start decided    the held crossing starts two cycles later, the
   in this cycle                               new one is held
   holding register full, not released         dropped, DROPPED counts it, the next word
                                               has its dropped flag
   ==========================================  =================================================

A held crossing's start is decided two cycles ahead, as soon as it
would come four cycles after the last start. Its interval dt is
measured from the crossing before it, so a dropped crossing lengthens
the next interval. Crossings are ignored while the axis is held in soft
reset.

7.2.5 Kalman filter update
~~~~~~~~~~~~~~~~~~~~~~~~~~

The update closes in four cycles. Each multiply is split into partial
products that are registered unsummed and added in the next cycle, so no
cycle holds both a full multiply and its carry chain.

.. table:: Filter pipeline

   =====  ==============================================================================
   Cycle  Work, registered at its end
   =====  ==============================================================================
   1      difference d = z + offset x 2^16 - p; drift partial products v_c x dt[5:0]
          and v_c x dt[12:6]; gain table read at the index
   2      W = v_c x dt; prediction p_p = p + floor(W / 2^16);
          innovation e = d - floor(W / 2^16), saturated to 24 bits
   3      E x K1[23:12], E x K1[11:0], E x K2[23:12], E x K2[11:0] (E = e x 2^16);
          the gains arrive from the table's output register
   4      p' = p_p + floor(E x K1 / 2^24), mod 2^40; v' = v + E x K2, saturated to
          40 bits; update instant = t
   =====  ==============================================================================

The gain table is read in cycle 1 and its output is registered at the
macro pins at the end of cycle 2, which puts the read two cycles ahead of
the multiply. p and v are read in cycles 1, 2 and 4 of an update and
written at the end of its cycle 4, so the next update, four cycles later,
sees them. By the synthesis estimate of the layout at the slow corner,
the partition meets 7.5 ns and still meets 6.8 ns.

The first update after any reset loads the state without the gains. In
its cycle 2 it sets the fringe offset to -(z[39:16] + z[15]), which
rounds its phase to the nearest whole fringe, and its innovation is
forced to zero. It loads p = z - round(z) (from -0.5 up to 0.5 fringe)
and v = 0. The offset is added to every later phase.

An update whose innovation magnitude exceeds 0.5 fringe (32,768) while
the axis is settled sets lost_fringe at the end of cycle 3. A lost axis
writes no state, so this update and every later one leave p, v and the
update instant as they were until a soft reset.

7.2.6 Gain index and gains
~~~~~~~~~~~~~~~~~~~~~~~~~~

The gain index is (dt - 1,024) / 16 rounded down and clamped to 0 to
255, so entry i serves intervals from 4 + i/16 to 4 + (i + 1)/16
samples. A gain entry holds K1 in bits 23:0 and K2 in bits 47:24.

7.2.7 Settling and lost rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules below set the STATUS bits and the flags of the position word.

.. table:: Status rules

   ===============  ===================================================================
   Bit              Rule
   ===============  ===================================================================
   settled          the count of state writes since the run began (the load counts
                    as one) is nonzero and at least SETTLE_COUNT
   lost_crossing    after the first crossing of a run, 24 cycles pass with no crossing
                    from the beat channel (crossings 24 cycles apart are accepted, 25
                    apart set it)
   lost_fringe      the innovation exceeds 0.5 fringe in magnitude while settled
   lost_reference   ``ref_lost`` is high at the pin register while running
   ===============  ===================================================================

The lost_crossing count starts at the first crossing, because the
detector can take more than 24 samples to arm at 7.4 MHz after a soft
reset. Words of an axis without any crossing stay flagged settling.

7.2.8 Strobe sampler
~~~~~~~~~~~~~~~~~~~~

For every ``strobe_valid`` the sampler gives one word, with
``word_valid`` high 4 cycles after ``strobe_valid`` is high at the pin.

.. table:: Sampler stages

   =====  ==========================================================================
   Stage  Registered result
   =====  ==========================================================================
   1      interval = strobe_instant - update instant, saturated to 0 to 65,535, or
          65,535 before the first update of a run
   2      v_c x interval[7:0], v_c x interval[15:8]; p; flags; the interval is
          forced to 65,535 while the axis is lost
   3      position = p + floor(v_c x interval / 2^16), mod 2^40, with the flags,
          into ``word_data``
   =====  ==========================================================================

Stage 1 takes the update instant from the input of its register, and
stage 2 reads p and v in the next cycle, so an update written at the
same edge as stage 1 is used. The age field is interval bits 15:8. The
dropped flag reports a drop since the previous word, including one in
the cycle of stage 2. The axis bits (15:14) and the overflow bit (9)
leave the partition at 0 and are set by the top's capture buffer.

.. table:: Word flags from the partition

   ==========  =============================================
   Flag        Value
   ==========  =============================================
   valid       CONTROL.run and settled and not lost
   lost        any sticky bit of STATUS
   settling    not CONTROL.run, or not settled
   running     CONTROL.run
   ==========  =============================================

7.2.9 Axis registers and table access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request is taken when ``reg_valid`` was high while ``reg_ready`` was
high at the pin. ``reg_ready`` rises at the second edge after the
partition's ``rst_n`` rises. Writes to unmapped or read-only addresses
are ignored, and reads of unmapped addresses return zero. The response
comes a fixed number of cycles after the request cycle, in which
``reg_valid`` is high at the port while ``reg_ready`` is high, except
where a gain access waits for a filter read.

.. table:: Response timing

   =================================  ==========================
   Request                            ``reg_response_valid``
                                      after the request cycle
   =================================  ==========================
   register, K1 write, any write      2 cycles
   below 0x200
   TIMESTAMP read                     7 cycles
   GAIN K2 write                      3 or 4 cycles
   GAIN read                          5 or 6 cycles
   =================================  ==========================

A K2 write stores the whole entry, K2 with the K1 holding register. The
holding register is cleared to 0 by the hardware reset and kept by the
soft reset. A gain access is made in the first cycle from the second
cycle after the request cycle in which the filter does not read the
table, so it waits at most one cycle. The filter's own read is never
delayed.

A TIMESTAMP read reaches the buffer three cycles after the request
cycle, and an accumulator write reaches it three cycles after the
crossing arrives from the beat channel. A read and a write of the same
entry at the buffer in the same cycle return the written word by a
bypass. The buffer's wrapper holds a register stage on its input side
and its output register, and the axis registers add one on the output
side, so that the buffer's wires can be long.

The soft reset is CONTROL.run at 0. It clears the beat channel, the
accumulator, the filter state and offset, the sampler's dropped flag,
STATUS, DROPPED and TIMESTAMP_INDEX. The pipelines of the sampler and
of the register port keep working, and the timebase copy counts on.
The latest reference crossing (instant, count and rate) is kept,
because the reference runs on at the top while an axis is held, and
only the hardware reset clears it.

7.2.10 Clock gates
~~~~~~~~~~~~~~~~~~

Three clock gates (``clock_gate``, ``sg13g2_slgcp_1``) are placed, each
with ``scan_en`` on its test enable.

.. table:: Clock gates

   ==================================  =====================================  ============================
   Instance                            Registers                              Enable
   ==================================  =====================================  ============================
   ``u_filter.u_pipeline_gate``        filter stages, state, offset           start, any stage valid, clear
   ``u_sampler.u_sampler_gate``        sampler stages, ``word_data``          strobe or any stage valid
   ``u_registers.u_bank_gate``         configuration registers, K1 holding    register write
   ==================================  =====================================  ============================

7.2.11 Latency
~~~~~~~~~~~~~~

The stages of the partition after the beat channel are counted in
edges from the RTL below.

.. table:: Partition latency after the beat channel

   =========================================================  ======
   Stage                                                      Edges
   =========================================================  ======
   accumulator stages 1 and 2, from the crossing register     2
   filter update, cycles 1 to 4                               4
   sampler stages 2 and 3 after the state write, then the     3
   top's holding register
   =========================================================  ======

The samples reach the beat channel's input register 5 edges after the
converter's sampling edge (converter 2, top capture 1, partition pin 1,
channel input 1), which is the channel's INPUT_DELAY. A crossing that is
held adds 1 to 3 cycles.

7.2.12 Size
~~~~~~~~~~~

A trial synthesis of the whole partition at the slow corner, with the
units kept apart, gave the cell counts below before scan and repair.
They are estimates. Synthesized flat, the partition has 25,491 cells and
2,743 registers, and the synthesis estimate of the layout meets 7.5 ns
with 0.09 ns to spare.

.. table:: Trial synthesis by unit (estimate)

   ==========================  ======  =========
   Module                      Cells   Registers
   ==========================  ======  =========
   ``kalman_filter``           10,438  608
   ``period_accumulator``      4,026   469
   ``strobe_sampler``          2,837   206
   ``axis_registers``          1,304   290
   ``timestamp_ram`` wrapper   348     149
   ``gain_ram`` wrapper        185     49
   ``axis`` own                418     197
   ``beat_channel``            6,389   777
   total                       25,945  2,745
   ==========================  ======  =========

The filter's four 24 x 12 gain products and its 24 x 13 drift product
take most of its cells. The size of each unit as built, at
FIT_WINDOW = 2, and the size after scan, clock tree and repair, from
which the outline was derived, are given in section 12.1.

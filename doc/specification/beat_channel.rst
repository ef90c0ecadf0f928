.. ==================================================================
.. beat_channel.rst            Beat conditioner and crossing detector
.. ==================================================================

7.1 Beat channel
----------------

The beat channel ``beat_channel`` takes one 12-bit beat sample per cycle
and gives a one-cycle pulse on ``crossing_valid`` for every rising zero
crossing of the beat, with the crossing's instant on
``crossing_instant``. It trims the sample's offset, filters it with a
symmetric band-pass filter, arms on a negative level, fits a
least-squares line through ``FIT_WINDOW`` filtered samples around the
crossing and divides out the line's zero to 1/256 sample. It is used
twice over: as ``u_reference`` at the top and as ``u_channel`` in every
partition.

The channel contains the instances below.

.. table:: Beat channel instances

   ===========================  =====================  ==============================================
   Instance                     Module                 Function
   ===========================  =====================  ==============================================
   ``u_conditioner``            ``beat_conditioner``   offset trim, band-pass filter, valid count
   ``u_detector``               ``crossing_detector``  arming, crossing detection, span check
   ``u_detector.u_fit``         ``crossing_fit``       window sums, fallback and clamp selection
   ``u_detector.u_divider``     ``crossing_divider``   pipelined divide, rounding, instant
   ===========================  =====================  ==============================================

The parameters are listed below. No other parameter changes the
function.

.. table:: Beat channel parameters

   ===============  =======  ===============================================================
   Parameter        Default  Meaning
   ===============  =======  ===============================================================
   ``FIT_WINDOW``   2        samples in the line fit, 2, 3 or 4
   ``INPUT_DELAY``  2        edges from the converter's sampling edge of a sample to the edge
                             at which the channel's trim register loads it
   ===============  =======  ===============================================================

Each level sets ``INPUT_DELAY`` from its own register stages. The
partition uses 5 and the top's reference channel uses 4.

The ports are listed below. All are synchronous to ``clk``.

.. table:: Beat channel ports

   ======================  ===  =====  ===========================================================
   Port                    Dir  Width  Function
   ======================  ===  =====  ===========================================================
   ``clk``                 in   1      sample clock
   ``rst_n``               in   1      reset, active low, asynchronous assert
   ``clear``               in   1      synchronous soft reset (section 7.1.6)
   ``sample_valid``        in   1      ``sample_data`` holds a sample in this cycle
   ``sample_data``         in   12     beat sample, two's complement
   ``offset``              in   12     OFFSET, two's complement, subtracted from each sample
   ``hysteresis``          in   11     HYSTERESIS, unsigned, arming threshold
   ``coefficient``         in   4x12   COEFFICIENT_0 to COEFFICIENT_3 as h0 to h3
   ``timebase``            in   24     the level's timebase, bits 23:0
   ``crossing_valid``      out  1      one cycle for each reported crossing
   ``crossing_instant``    out  32     instant of that crossing, held until the next one
   ======================  ===  =====  ===========================================================

The settings may change at any time. A coefficient change mixes old and
new taps in the six filtered samples that follow it.

7.1.1 Offset trim and band-pass filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trim register holds x[m] = sample - OFFSET, saturated to -2048 and
2047. The filter is a symmetric 7-tap FIR with the taps
h = (h0, h1, h2, h3, h2, h1, h0), where h3 is the centre tap and hk is
COEFFICIENT_k, a 12-bit two's complement value in units of 2^-11. Its
output, in sample units, is

   y[m] = sat13( floor( (h0 x[m] + h1 x[m-1] + ... + h0 x[m-6] + 1024) / 2048 ) )

where sat13 saturates to -4096 and 4095. The sum is exact in 26 bits
before the shift. The filter is built in transposed form, so each sample
is multiplied only four times. Its group delay is exactly 3 samples for
any coefficients, because the taps are symmetric.

A filtered sample is valid when the seven samples it uses were valid in
seven consecutive cycles with no ``clear`` since the first of them.

The reset coefficients are chosen for a zero at DC, which
h3 = -2 (h0 + h1 + h2) gives exactly, for a gain near 1 at the band
centre and for a stop band of at least 16 dB above 45 MHz. They are
listed below.

.. table:: Reset coefficients

   ===============  ===  =====  ======
   Register         Tap  Value  Field
   ===============  ===  =====  ======
   COEFFICIENT_0    h0   -388   0xE7C
   COEFFICIENT_1    h1   -266   0xEF6
   COEFFICIENT_2    h2   312    0x138
   COEFFICIENT_3    h3   684    0x2AC
   ===============  ===  =====  ======

With seven taps, a band that spans more than two octaves cannot be
flat. The gain of the reset filter at 133.33 MHz sampling is given
below, with the largest magnitude between 45 and 66.7 MHz in the last
row.

.. table:: Gain of the reset filter

   =========  =====  =======
   MHz        Gain   dB
   =========  =====  =======
   0          0      -inf
   7.4        0.231  -12.7
   10         0.394  -8.1
   15         0.723  -2.8
   20         0.954  -0.4
   25         0.984  -0.1
   32.6       0.643  -3.8
   40         0.143  -16.9
   45 to 67   0.150  -16.5
   =========  =====  =======

The magnitudes of the reset taps add up to 2616, so a 12-bit input
gives at most 2616 in magnitude and never saturates the output. A
full-scale beat at 7.4 MHz gives about 470 in filtered units against the
reset HYSTERESIS of 64.

7.1.2 Crossing detection
~~~~~~~~~~~~~~~~~~~~~~~~

The detector watches the valid filtered samples. It arms when a sample
is below -HYSTERESIS, and it fires on the first sample at or above 0
after that, which disarms it. An invalid filtered sample or ``clear``
disarms it too. The samples y[n-1] < 0 <= y[n] of a firing are the
bracketing pair, and the crossing lies between them.

A firing is reported when the four filtered samples y[n-2] to y[n+1]
(the span) are valid, whatever the window, so that every window runs on
one schedule. A firing with an invalid sample in the span is dropped.
Crossings may follow each other every second sample, and every one is
reported, because the channel is fully pipelined.

7.1.3 Line fit and divide
~~~~~~~~~~~~~~~~~~~~~~~~~

The least-squares line through the window crosses zero at the fraction
f = 256 N / M of a sample after y[n-1]. The numerator N and the
divisor M, which is the slope times a positive constant, are the integer
sums below.

.. table:: Window sums

   ==========  ===================  =============================================  ======================================
   FIT_WINDOW  Samples              N                                              M
   ==========  ===================  =============================================  ======================================
   2           y[n-1], y[n]         -y[n-1]                                        y[n] - y[n-1]
   3           y[n-2] to y[n]       -2 (y[n-2] + y[n-1] + y[n])                    3 (y[n] - y[n-2])
   4           y[n-2] to y[n+1]     -(4 y[n-2] + 3 y[n-1] + 2 y[n] + y[n+1])       3 y[n+1] + y[n] - y[n-1] - 3 y[n-2]
   ==========  ===================  =============================================  ======================================

A divisor M <= 0 is a slope that is not positive. The fit then falls
back to the bracketing pair, N = -y[n-1] and M = y[n] - y[n-1], whose
slope is positive by the arming rule. Otherwise N is clamped to 0 to M,
so that the fraction stays within the pair.

The divide gives nine quotient bits, q = floor(512 N / M), by four
radix-4 stages and one radix-2 stage, and q = 511 when N = M. The
fraction is rounded half up to f = floor((q + 1) / 2), from 0 to 256.
These sums fit 18 bits, and M fits 15 bits unsigned, for every
accepted window.

7.1.4 Crossing instant
~~~~~~~~~~~~~~~~~~~~~~

The instant refers to the converter's sampling edge. Let T be the value
that the timebase loads at the edge at which the trim register loads
the sample of y[n-1]. Then

   crossing_instant = 256 (T - INPUT_DELAY - 3) + f, modulo 2^32.

The divider's last stage reads the timebase and subtracts the sum of
the offsets below, which is INPUT_DELAY + 12 cycles.

.. table:: Instant offsets

   ========================================================  ==============
   Offset                                                    Cycles
   ========================================================  ==============
   sampling edge to the trim register                        INPUT_DELAY
   trim register to the filtered sample, y[n-1]              2
   y[n-1] to y[n+1], the newest sample of the span           2
   fit selection register                                    1
   radix-4 stages before the timebase is read                4
   group delay of the filter                                 3
   ========================================================  ==============

7.1.5 Pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline is the same for every window. Its edges are counted below
from edge a, at which the trim register loads the sample of y[n+1].

.. table:: Beat channel pipeline

   =====  =======================================================================
   Edge   Registers loaded
   =====  =======================================================================
   a      trim register x[n+1], valid count
   a+1    four tap products, transposed filter sums
   a+2    filtered sample y[n+1], detection of the firing on y[n]
   a+3    fit selection: dividend, divisor and three times the divisor
   a+4    radix-4 stage 1
   a+5    radix-4 stage 2
   a+6    radix-4 stage 3
   a+7    radix-4 stage 4
   a+8    radix-2 stage, rounding and instant: ``crossing_valid``
   =====  =======================================================================

The latency from ``sample_data`` at the port to ``crossing_valid`` is
8 cycles for FIT_WINDOW = 4, counted from the edge that loads the
newest sample of the span. It is 9 cycles from the sample that fires,
y[n], and INPUT_DELAY + 8 cycles from the converter's sampling edge of
the newest sample. Windows of 2 and 3 keep the same schedule.

The window sums are formed while the samples arrive. Each partial sum
adds one weighted sample per cycle, so the last one is complete one
cycle after the newest sample, at edge a+3.

7.1.6 Clear and reset
~~~~~~~~~~~~~~~~~~~~~

``clear`` is a synchronous soft reset. At every edge at which it is
high, the valid count, the filter's valid stages, the armed state, the
span count, the detection and every divider stage's valid are cleared,
and ``crossing_valid`` is low after that edge. The datapath registers
keep running and are not cleared. The hardware reset ``rst_n`` clears
the same registers asynchronously.

A crossing is therefore reported only if no ``clear`` falls on the
edges from a - 9, which loads the oldest sample that y[n-2] uses,
through a + 8. After ``clear`` is released, the first filtered sample is
valid after seven valid samples, and the detector must then arm before
it can fire.

7.1.7 Fit error
~~~~~~~~~~~~~~~

A least-squares line through a sine is biased by the sine's curvature,
which grows with the window and with the beat frequency. The worst error
over the beat range and over sub-sample phase is given below for every
accepted window, and for windows of 6 and 8 for the record. It comes from
the bit-accurate model with noise-free 12-bit sines of amplitude 2000,
the reset coefficients and HYSTERESIS, 7.4 to 32.6 MHz in steps of
0.1 MHz and 32 phases at each, run as ``python3 model/fit_error.py``.
The model takes windows of 6 and 8 with the same arithmetic, without
width limits. The clamp to the pair bounds every error at one sample.

.. table:: Worst fit error, in samples

   ==========  =======  ======  ===========  ==================
   FIT_WINDOW  Worst    At MHz  At 20 MHz    Fallback from MHz
   ==========  =======  ======  ===========  ==================
   2           0.045    32.6    0.016        none
   3           0.200    32.6    0.104        none
   4           0.458    32.6    0.109        none
   6           1.000    28.2    0.355        32.1
   8           1.000    21.3    1.000        24.0
   ==========  =======  ======  ===========  ==================

At the planned window of 4 the error stays within 0.11 sample up to
20 MHz but reaches 0.46 sample at 32.6 MHz. The error is a fixed
function of frequency and sub-sample phase, which repeats with the beat
phase. Windows of 6 and 8 fall back to the pair above 32.1 and 24.0 MHz.

7.1.8 Size and timing
~~~~~~~~~~~~~~~~~~~~~

The channel was synthesized alone at the slow corner (1.08 V, 125 C)
with a 7.5 ns clock, 0.25 ns setup uncertainty and 5% derate. The
results below are estimates before placement, scan and repair.

.. table:: Trial synthesis of the beat channel

   ==========  =====  =========  ==========  ==========
   FIT_WINDOW  Cells  Registers  Area (um2)  Slack (ns)
   ==========  =====  =========  ==========  ==========
   2           5,076  627        74,041      0.004
   3           5,790  759        86,204      0.07
   4           6,168  773        90,364      0.07
   ==========  =====  =========  ==========  ==========

At FIT_WINDOW = 4 the conditioner takes about 3,150 cells, most of them
in its four 12 x 12 multipliers, the fit about 1,440 and the divider
about 1,400. Synthesis trades the spare time of the balanced build for
area, so its slack is small by design. A build for speed closes at a
period of 3.88 ns, set by the tap product stage, and every other stage
is shorter. With every register kept, as the flow synthesizes, the
channel at FIT_WINDOW = 4 has 6,230 cells and 777 registers.

7.1.9 Verification
~~~~~~~~~~~~~~~~~~

The unit testbench runs three channels, one for each accepted window,
against the model's vectors cycle by cycle, and checks every
``crossing_valid`` and every instant. The vectors hold 23,412 edges for
each window and cover the beat range, offsets, trim and filter
saturation, noise with fallback and clamping on both sides, white noise
with crossings two samples apart, valid gaps, ``clear`` pulses with
crossings in flight and settings changed in flight. The model writes
them with ``python3 model/beat_channel.py --write-cases
tests/cases/beat_channel``, and ``tests/unit/beat_channel/run.py`` runs
the testbench in Verilator and in the simulator. It also checks that the
committed vectors match the model and that the testbench fails on a
vector with one instant changed. ``make unit-channel`` runs it, and the
test command of continuous integration includes that rule. It is the
only test of the fit selection of FIT_WINDOW = 3 and 4, which the
partition, built at 2, does not contain.

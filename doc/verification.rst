.. ==================================================================
.. verification.rst            Testbench runs, checks and results
.. ==================================================================

===========================
Libbycreek-PM testbench
===========================

1 Testbench
===========

The top-level testbench ``phase_meter_tb`` drives ``phase_meter`` at its
ports only. It was written from the interface document, the
specification and the plan, and it tests the four ``axis`` partitions
where they stand. Every run plays a stimulus file cycle by cycle,
executes a list of configuration actions and judges every response and
every position word against expected results that the reference model
wrote beforehand. A run ends with ``BENCH PASS`` or ``BENCH FAIL`` as
its last line.

The files are listed below.

.. table:: Testbench files

   =================================  ==========================================================
   File                               Content
   =================================  ==========================================================
   ``tb/phase_meter_tb.sv``           bench top, drivers, monitors and checks
   ``tb/beat_stimulus_pkg.sv``        ``converter_input``, the five samples for the next edge
   ``tb/beat_converter_model.sv``     behavioral ``beat_converter``, RTL and gate-level runs
   ``model/stimulus.py``              beat phases, samples and true crossing instants
   ``model/phase_meter.py``           whole-block model, gain table, fit error report
   ``model/gen_cases.py``             the runs: stimulus, actions and expected words
   ``tests/cases/bench/``             generated case files, four for each run, and ``gains.txt``
   ``tb/pending``                     known misses
   =================================  ==========================================================

The converter model samples ``converter_input`` at every rising edge of
its ``clk`` pin and drives that sample on ``sample_data`` after the
second edge that follows, as the converter data sheet states. It names
no module of the bench, so the same model serves the RTL and the
netlists. The bench writes ``converter_input`` between edges.

The bench takes the plusargs below. The period is applied as given.

.. table:: Plusargs

   ================  ===============================================================
   Plusarg           Use
   ================  ===============================================================
   ``+test=NAME``    run NAME of section 2, reading ``tests/cases/bench/NAME.*``
   ``+period_ns=P``  clock period in ns (7.5 if absent)
   ``+errors=N``     print the first N errors (40 if absent)
   ``+trace``        print each action as it starts, and matched timestamps
   ================  ===============================================================

The case files are regenerated with ``python3 model/gen_cases.py`` from
the project's root. They are committed with their generator. A change
of the design's FIT_WINDOW needs new case files, and the IDENTIFICATION
read at the start of every run fails until they are made.

2 Runs
======

There are twelve runs. Each starts with ``rst_n`` low for 10 cycles,
loads the gain entries that its beats need, writes SETTLE_COUNT and sets
CONTROL.run. Strobes run at 20 MHz from the release of the reset
(5 MHz in ``config``), so every run also sees words of axes held in
soft reset. The runs are listed below with the findings of the design
review (R1 to R9, S1 to S4) that they cover.

.. table:: Runs

   ==================  ======  ===========================================================  ========
   Run                 Cycles  Content                                                      Covers
   ==================  ======  ===========================================================  ========
   ``workload``        5,224   beats at 32.6 (+12.6 MHz Doppler), 7.4 (-12.6), 26.3 and     R7
                               14.0 MHz, ``pos_ready`` high, default SETTLE_COUNT of 64;
                               prints the latency and strobe-rate figures; the activity
                               for power
   ``hard_reset``      5,600   ``rst_n`` low for 7 cycles in mid-traffic with a 40-word     S4
                               read response and words in flight; a read presented in
                               the first cycle after the reset; reset values; axes held
                               until CONTROL.run is written again
   ``soft_reset``      5,000   axis 2 held for 400 cycles and configured meanwhile; axis    R3
                               1 stopped and restarted back to back, then read in the
                               first cycle after
   ``config``          7,482   every request kind, reset values, unused bits, K1 held       --
                               for the next K2, malformed packets of every status, a
                               256-word write, a CONTROL write inside a burst, responses
                               held by ``rsp_ready``, timebase and strobe counters,
                               timestamps
   ``backpressure``    5,600   ``pos_ready`` low for 1,100 cycles, then 92%; capture FIFO   R7, S3
                               overflow, DROPPED_GROUPS and its clear, ``rsp_ready`` at
                               25% during a read
   ``fit_sweep``       11,660  the four beats swept over 7.4 to 32.6 MHz in four bands;     R1
                               timestamps against the true crossings and the fit bound
   ``common_beat``     9,212   one beat on the reference and axis 0, stepped from 7.4 to   R2
                               32.6 MHz in nine steps, constant phase; timestamps
   ``doppler``         4,400   +12.6 and -12.6 MHz Doppler on two axes each, words          R2
                               against the model's phase at each strobe; timestamps
   ``beat_lost``       5,000   axis 2 beat silent for 400 cycles, lost until a soft reset,  R5
                               then recovery
   ``early_crossing``  5,000   axis 3 at 32.6 MHz with single crossings moved 0.9 sample    R6
                               late, so the next follows 3 cycles after; axis 2 at 40 MHz
                               for 100 cycles while settling, which drops crossings
   ``reference_lost``  5,200   reference silent for 67 samples (10 periods at 20 MHz)       S1
   ``dropout``         5,000   axis 1 at 20 MHz loses 2 crossings, axis 3 at 32.6 MHz       S2
                               loses 4, both gaps under 24 samples
   ==================  ======  ===========================================================  ========

Finding S4 (words valid with unwritten gains) is judged in every run,
because every word before CONTROL.run is set must be flagged settling
and not valid, with the beats present from the first cycle.

3 Stimulus and expected results
===============================

3.1 Beats
---------

Every beat is a sine of amplitude 1000 converter units, well above the
reset HYSTERESIS of 64 even after the filter's gain of 0.231 at 7.4 MHz.
Its phase in fringes is a piecewise quadratic function of time, with
frequency ramps, holds and raised-cosine phase bumps, so the model knows
it exactly at any instant. Silences are made by ramping the amplitude to
zero in one sample. Their edges are placed with the channel model so
that exactly the crossings meant are lost, because the filter's taps
reach three samples either side.

The sample taken at bench edge n is round(A sin(2 pi phase(n))). A strobe
is driven high between edges, so the edge E that first samples it is
known, and its instant is E - 0.5 sample.

3.2 Reference model
-------------------

The model reports every crossing of each beat through the beat channel
unit model (``beat_channel.conditioned`` and ``beat_channel.crossings``),
which is bit-accurate for the filter, the detector, the fit and the
divide. It matches each report to the true fringe it belongs to. It then
runs the accumulator and the position-velocity filter of the
specification in floating point, with the reference rate taken over
eight reference periods as the top's divider forms it, and the gains of
the committed gain table.

The gain table holds alpha-beta gains for the centre of each entry's
interval T = 4 + (i + 0.5) / 16 samples. The tracking index is
proportional to T squared and set so that alpha is 0.35 at 20 MHz
(6.67 samples). K1 = alpha x 2^24 and K2 = beta x 2^24 / T.

3.3 Case files
--------------

Each run has four files, written as hexadecimal words with the word
count first. Their formats are given below.

.. table:: Case file formats

   ===============  ======  ===================================================================
   File             Word    Fields
   ===============  ======  ===================================================================
   ``.stim``        64 bit  one per cycle: [59:0] samples, [60] strobe, [61] rst_n,
                            [62] pos_ready, [63] rsp_ready
   ``.actions``     64 bit  action header {kind, flags, length, cycle}, then request words
                            {last, data}, the response length, and {mask, value} per word
   ``.strobes``     64 bit  eleven per strobe taken: edge, sequence and check bits per axis,
                            true phase difference per axis (16 fraction bits), tolerance,
                            fringe-offset range, model error and age range
   ``.crossings``   64 bit  per reported crossing: axis, fit bound, newest sample, true instant
   ===============  ======  ===================================================================

Actions are pinned to a cycle where the expected words depend on when
they happen (CONTROL writes, reads in the first cycle after a reset).
The bench fails a pinned action that starts more than 40 cycles late.

4 Checks
========

4.1 Streams
-----------

From the second edge on, ``cfg_ready``, ``rsp_valid`` and ``pos_valid``
must be known, and low while ``rst_n`` is low and at the first two
edges that see it high. A valid word must be held unchanged until it is
accepted. No configuration word may be accepted while a response word is
held. Every request gets exactly one response, whose header repeats the
request with the status in bits 11:8. Every response word is compared
under a mask, and a read of an unmapped address must return zero.
``pos_last`` must mark exactly every fourth word.

4.2 Position words
------------------

Each group is matched to its strobe by its sequence number. Strobes
passed over were dropped. Each word of the group must carry its axis
number and the group's sequence, and the overflow flag must be set on a
group exactly when groups before it were dropped. A dropped strobe must
have met between 126 and 134 groups waiting, which is the 128 groups of
the banks with the holding and output registers. DROPPED_GROUPS must
equal the count of missing sequence numbers.

The flags must agree among themselves (valid only while running,
settled and not lost, settling whenever not running). Against the run,
a word must be not valid until SETTLE_COUNT - 2 updates can have been
made, and valid after SETTLE_COUNT + 2 updates. The uncertainty of two
updates covers the latency of the CONTROL write. An axis held in soft
reset or lost must report age 255.

4.3 Position tolerance
----------------------

A position is compared with the true phase difference at the strobe
instant, after the whole-fringe offset of the run is removed. The offset
is taken from the first valid word after any invalid one and must lie
within the range that the first crossings of the run give, because the
first update rounds the phase to within half a fringe of zero.

The tolerance of each word is the model's largest error over every
filter update that the word may use (those whose newest sample lies 10
to 24 cycles before the strobe edge), plus 0.02 fringe. Of that, 0.006
fringe covers the rounding of the fixed-point filter, and 0.014 fringe
covers the model's floating-point filter and its approximate reference
rate timing. The largest tolerance of a run is 0.03 fringe in
``workload`` and 0.19 fringe in ``early_crossing``, where the phase
bumps move single crossings by 0.9 sample.

Because one word can hide a small systematic error, the mean of
(word - model) over each axis and run must stay within 0.02 fringe. One
cycle of uncompensated delay on the strobe path moves this mean by
0.095 fringe at 12.6 MHz Doppler, and half a cycle moves it by 0.047.

4.4 Timestamps
--------------

A TIMESTAMPS action reads TIMESTAMP_INDEX and the entries just before
it, and aligns them with the run's reported crossings. The timebase
loads 1 at the second edge after the one that first sees ``rst_n``
high, so the offset between a stamp and the bench's instant of the same
sample is fixed. Every stamp must then lie within the fit bound of its
true crossing plus 0.03 sample. The bound is the model's worst fit error
at the beat frequency.

4.5 Counters
------------

TIMEBASE_LOW must count the cycles since the reset release to within
the read latency, TIMEBASE_HIGH must be 0, two reads must differ by the
cycles between them to within 4, and STROBE_SEQUENCE must equal the
strobes taken so far. DROPPED must lie within the range the model gives
for its holding-register rule, under either reading of a crossing that
arrives in the cycle a held one starts.

4.6 Latency and rate figures
----------------------------

The workload prints ``FIGURE latency_cycles`` as the sum of two parts,
as the specification counts it. The first is the largest number of
edges from the strobe's sampling edge to the edge before the fourth
word of its group is first seen on ``pos_data``. The second is the
smallest lead of the newest sample of a used crossing, at the
converter's pins, over the strobe's sampling edge. The crossing that a
word used is found from its age field (the interval to the update in
whole samples), as the reported crossing nearest to the strobe instant
less the age. Its newest sample is the last one that enters the fit.
The smallest lead is the case of a strobe that catches the update as it
is written. The age's rounding makes the figure exact to one cycle.

``FIGURE strobe_mhz`` is 20 MHz times the complete groups delivered
over the strobes taken.

5 Results
=========

The results below were taken with the RTL of the repository at the time
of writing, in the project's compiled simulator (Verilator 5.046), with
the PDK's SRAM models and a behavioral stand-in for ``sg13g2_slgcp_1``
in the bench's own build folder.

.. table:: Results in the compiled simulator

   ==================  =======  ==================================================================
   Run                 Result   Figures
   ==================  =======  ==================================================================
   ``workload``        pass     latency 25 cycles (limit 32), strobe rate 20.00 MHz, 2,084
                                positions checked
   ``hard_reset``      pass     815 groups of 816 strobes, one lost in the reset as allowed
   ``soft_reset``      pass     2,003 positions checked
   ``config``          pass     76 requests, 3 timestamp checks
   ``backpressure``    pass     37 groups dropped, DROPPED_GROUPS 37
   ``fit_sweep``       pass     8 timestamp checks, 3,446 positions checked
   ``common_beat``     pass     207 positions checked, mean error 0.0002 fringe
   ``doppler``         pass     1,803 positions checked
   ``beat_lost``       pass     --
   ``early_crossing``  pass     DROPPED 5 of 5 expected on axis 2, 0 on axis 3
   ``reference_lost``  pass     --
   ``dropout``         pass     --
   ==================  =======  ==================================================================

All twelve runs take about 1 s together after a build of about 10 s.
The latency is one cycle above the specification's count of 24, because
at a window of 2 the newest sample that enters the fit is y[n], one
sample before the newest sample of the span.

The bench was seen to fail on real faults while the RTL was written: a
missing axis number in bits 15:14, IDENTIFICATION reporting a window of
2 against cases made for 4, and a strobe instant moved by one cycle and
by half a cycle in a copy of the strobe synchronizer (``doppler`` and
``workload`` fail on the mean check, ``common_beat`` rightly passes,
since its phase does not move).

In the four-state simulator every run fails (``tb/pending``). From the
first valid word the position is unknown, because the first update of a
run reads gain entry 255, which no run loads, and multiplies its unknown
gains by the innovation that it has forced to zero. With entries 248 to
255 loaded the workload passes there.

6 Open items
============

The items below are known and not yet covered.

* The model's filter is floating point, so positions are compared with a
  tolerance and not bit for bit. The unit models' fixed-point filter and
  sampler can replace it, and the tolerance can then shrink.
* A reference beat that is swept continuously makes the reference rate
  lag by its eight-period span and its divider. ``common_beat`` therefore
  steps the frequency and judges positions only from 300 cycles after
  each step.
* The mutant check and the gate-level runs have not been run on this
  bench yet.
* Offset trim and coefficient changes are written and read back, but
  their effect on crossings is not judged.

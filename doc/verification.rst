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

Position words are judged twice. Each word is compared with the true
phase of the beats within a tolerance, which checks what the design is
for. Each word of a running axis is also compared bit for bit with an
exact model of the partition arithmetic, which checks how the design
computes it (section 4.3).

The files are listed below.

.. table:: Testbench files

   =================================  ==========================================================
   File                               Content
   =================================  ==========================================================
   ``tb/phase_meter_tb.sv``           bench top, drivers, monitors, checks and the exact model
   ``tb/beat_stimulus_pkg.sv``        ``converter_input``, the five samples for the next edge
   ``tb/beat_converter_model.sv``     behavioral ``beat_converter``, RTL and gate-level runs
   ``model/stimulus.py``              beat phases, samples and true crossing instants
   ``model/phase_meter.py``           whole-block model, gain table, fit error report
   ``model/gen_cases.py``             the runs: stimulus, actions and expected results
   ``tests/cases/bench/``             generated case files, five for each run, and ``gains.txt``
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
   ``+trace``        print each action as it starts
   ================  ===============================================================

The case files are regenerated with ``python3 model/gen_cases.py`` from
the project's root, which takes about 45 s. They are committed with
their generator. A change of the design's FIT_WINDOW needs new case
files, and the IDENTIFICATION read at the start of every run fails until
they are made.

2 Runs
======

There are twelve runs, the most that the sign-off command takes. Each
starts with ``rst_n`` low for 10 cycles, loads the gain entries that its
beats need, writes SETTLE_COUNT and sets CONTROL.run. Strobes run at
20 MHz from the release of the reset (5 MHz in ``config``), so every run
also sees words of axes held in soft reset. The runs are listed below
with the findings of the design review (R1 to R9, S1 to S4) that they
cover.

.. table:: Runs

   ==================  ======  =====================================================================  ========
   Run                 Cycles  Content                                                                Covers
   ==================  ======  =====================================================================  ========
   ``workload``        5,224   beats at 32.6 (+12.6 MHz Doppler), 7.4 (-12.6), 26.3 and 14.0 MHz,     R7
                               ``pos_ready`` high, default SETTLE_COUNT of 64; two bursts of 48
                               TIMESTAMP reads that overtake the writes of axis 3, one read in the
                               cycle of its entry's write; prints the latency and strobe-rate
                               figures; the activity for power
   ``hard_reset``      6,000   ``rst_n`` low for 7 cycles in mid-traffic with a 40-word read          S4
                               response and words in flight; a read presented in the first cycle
                               after the reset; reset values; timestamps kept through the reset;
                               a K2 write that takes the cleared K1 holding register; axes held
                               until CONTROL.run is written again; a third reset with the reference
                               silent across it, after which axis 2 starts at once and crosses
                               before the first reference crossing
   ``soft_reset``      5,400   axis 2 held for 400 cycles, its timestamps read meanwhile, then        R3
                               restarted with OFFSET trimming a DC level of 300, HYSTERESIS 96 and
                               taps that pass DC; axis 1 stopped and restarted back to back, then
                               read in the first cycle after; five settings of axis 3 changed one
                               at a time while it runs, each followed by its timestamps
   ``config``          12,598  every request kind, reset values, every writable register and 16       none
                               gain entries of each axis written with distinct values and read
                               back, the top's channel registers, K1 held across another write
                               and for a K2 of another entry, malformed packets of every status,
                               a 256-word write, a CONTROL write inside a burst, slow requests,
                               responses held by ``rsp_ready``, timebase and strobe counters,
                               timestamps; gain bursts, single K2 writes and read-backs on axes 1
                               and 2 while their filters read the table
   ``backpressure``    5,600   ``pos_ready`` low for 1,100 cycles, then 92%; capture FIFO overflow,   R7, S3
                               DROPPED_GROUPS and its clear, ``rsp_ready`` at 25% during a read
   ``fit_sweep``       11,660  the four beats swept over 7.4 to 32.6 MHz in four bands; timestamps    R1
   ``common_beat``     9,212   one beat on the reference and axis 0, stepped from 7.4 to 32.6 MHz     R2
                               in nine steps, constant phase; timestamps
   ``doppler``         4,400   +12.6 and -12.6 MHz Doppler on two axes each, words against the        R2
                               model's phase at each strobe; timestamps
   ``beat_lost``       5,000   axis 0 beat silent for 120 cycles and axis 2 for 400, each lost        R5
                               until a soft reset, then recovery; crossings 24 cycles apart on
                               axis 3, which is kept, and 25 apart on axis 0, which is lost, both
                               axes unsettled
   ``early_crossing``  6,000   axis 3 at 32.6 MHz with single crossings moved 0.9 sample late, so     R6
                               the next follows 3 cycles after; axes 2 and 1 at 40 MHz for 100
                               cycles each while settling, which holds and drops crossings
   ``reference_lost``  5,200   reference silent for 67 samples (10 periods at 20 MHz), axes left      S1
                               lost for 1,400 cycles before their soft reset
   ``dropout``         5,000   axis 1 at 20 MHz loses 2 crossings, axis 3 at 32.6 MHz loses 4,        S2
                               both gaps under 24 samples; axis 0 runs with K1 above one half and
                               the largest K2, which drives its velocity into saturation
   ==================  ======  =====================================================================  ========

Finding S4 (words valid with unwritten gains) is judged in every run,
because every word before CONTROL.run is set must be flagged settling
and not valid, with the beats present from the first cycle.

A reference beat that is swept continuously makes the reference rate
lag by its eight-period span and its divider. ``common_beat`` therefore
steps the frequency and judges positions against the true phase only
from 300 cycles after each step. The exact comparison covers every word.

The four-state runs of section 5.2 use the RTL only. The netlists run in
two states, in the gate-level check of sign-off.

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
reach three samples either side. For the gaps of ``beat_lost`` the
placement is also searched until the arrivals on either side lie 24 or
25 edges apart in the exact model.

The sample taken at bench edge n is round(A sin(2 pi phase(n)) + D),
where the DC level D is 0 except on axis 2 of ``soft_reset``. A strobe
is driven high between edges, so the edge E that first samples it is
known, and its instant is E - 0.5 sample.

3.2 Tolerance model
-------------------

For the comparison with the true phase, the model reports every crossing
of each beat through the sample-level beat channel model
(``beat_channel.conditioned`` and ``beat_channel.crossings``), with the
last channel settings that the run writes to each axis, and matches each
report to the true fringe it belongs to. Positions are not judged for
80 cycles after a setting changes while its axis runs, nor in the first
run of axis 2 of ``soft_reset``, whose reset taps differ widely from the
last ones. It then runs the
accumulator and the position-velocity filter of the specification in
floating point, with the reference rate taken over eight reference
periods, and the gains of the committed gain table.

The gain table holds alpha-beta gains for the centre of each entry's
interval T = 4 + (i + 0.5) / 16 samples. The tracking index is
proportional to T squared and set so that alpha is 0.35 at 20 MHz
(6.67 samples). K1 = alpha x 2^24 and K2 = beta x 2^24 / T.

3.3 Exact model
---------------

The exact model is split between the generator and the bench. The
generator runs the bit-accurate cycle models of the beat channel
(``beat_channel.run``) and of the reference accumulator
(``top.ReferenceAccumulator``) over the whole stimulus, once for every
hardware reset. It writes every crossing that each axis channel would
report if it were never cleared, with the edge at which the crossing
arrives from the channel, its instant, its phase z and the latest
release of a soft reset after which the channel still reports it. The
channel takes the settings that the run writes one word at a time, from
the edge that loads each of them. The bench then runs the update
schedule, the filter and the sampler of the specification (sections
7.2.3 to 7.2.8) for each run of an axis, with the gains, SETTLE_COUNT and
settings that its own requests wrote.

The edges are taken from the specification's stated offsets. Counted
from R0, the first edge that samples ``rst_n`` high, the offsets are
as below.

.. table:: Edges used by the exact model

   ===============================================  ==========================================
   Item                                             Value
   ===============================================  ==========================================
   reference channel                                first edge R2, INPUT_DELAY 4, timebase 1
                                                    after R2
   partition channel                                first edge R4, INPUT_DELAY 5, timebase
                                                    copy 3 after R4
   reference crossing at the partition pins         2 edges after its ``crossing_valid``
   reference used by an axis crossing               the last one held at the pins in an
                                                    earlier cycle
   update start                                     2 edges after the crossing arrives, or 4
                                                    after the last start for a held one
   state written                                    4 edges after the start
   sampler stage 1 of a strobe first sampled at E   E + 4, which sees a state written at E + 4
   strobe instant                                   256 (E - R0 - 1) - 128
   register loaded by a one-word axis write         4 edges before the bench first sees the
                                                    response header
   setting or ``clear`` taken by the channel        from the edge after the load
   first valid filtered sample after a release      7 samples after the release edge
   crossing written to the timestamp buffer         3 edges after it arrives
   TIMESTAMP read at the buffer                     7 edges before the bench first sees the
                                                    word
   ===============================================  ==========================================

The register of a one-word write loads at the edge that raises the
partition's ``reg_response_valid``. The top registers that response,
the decoder passes through STATUS and registers ``rsp_valid``, so the
bench first sees the header 4 edges after the load. A one-word CONTROL
write of 1 therefore gives the exact edge U that releases the soft
reset. Counting each sample by the edge at which the trim register
loads it, a crossing with firing sample n whose detector was armed by
sample a is reported after that release if U <= min(n - 2, a) - 7,
because the whole span and the arming sample must be valid (section
7.1 of the specification). The first crossing of the run is the first
one that arrives after U and meets this bound. A CONTROL write inside a
burst gives no such edge, and its run's first crossing is found by
trial: every crossing that arrives up to 150 cycles after the write is
tried, and the one whose words match longest is kept.

The generator pins each one-word setting write to a cycle at which the
decoder is idle and takes its load 5 edges later. The bench checks every
such load against the write's response and fails any that differs. A
run whose channel settings were moved by writes that the model does not
follow, such as a burst or a write of the reference channel's settings,
is not compared. The model takes SETTLE_COUNT at the start of each run,
so no run writes it while its axis runs. The model stops at an update
that reads a gain entry that the run never wrote.

3.4 Case files
--------------

Each run has five files, written as hexadecimal words with the word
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
   ``.channel``     64 bit  records by kind in bits 63:60: 3 hardware reset {R0, end},
                            2 reference loss at the pins {first, last edge}, 4 setting write
                            {axis, index, value, load edge}, 1 axis crossing {axis, reset,
                            arrival edge, instant} followed by {latest release, z}
   ===============  ======  ===================================================================

Actions are pinned to a cycle where the expected words depend on when
they happen (CONTROL writes, setting writes, reads in the first cycle
after a reset). The bench fails a pinned action that starts more than
40 cycles late.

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

The decoder holds one data word in its input register while it writes
the one before, and takes the next only once the partition has answered
that write. Where the bench drives an axis write without gaps, a data
word must therefore be taken at least 5 cycles after the one before it
whenever the word two before it was issued to the partition. This is
the lower of the specification's figures of 5 to 6 cycles for each axis
word (section 7.3.5).

The K1 holding register is taken as cleared by the hardware reset,
because the interface's reset rule clears every register of the block.

4.2 Position flags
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
reset or lost must report age 255, and an axis held for two strobes in a
row must report position 0.

4.3 Exact positions
-------------------

Every word of a running axis is compared with the exact model of
section 3.3. Its position field, its age, its dropped flag and its
valid, lost and settling flags must be equal. A word before the first
update of its run must carry position 0 and age 255. The settled state
follows the count of state writes up to the sampler's stage 1 against
SETTLE_COUNT.

The model makes the axis lost at the edges below, and a word is flagged
lost when that edge is at or before its sampler stage 1. From then on no
state is written, and the word carries the last state written,
extrapolated over the saturated interval of 65,535 units, with age 255.

.. table:: Loss edges of the exact model

   ==================  ==================================================================
   Cause               Edge at which the axis is lost
   ==================  ==================================================================
   crossing gap        26 edges after the last arrival, when the next crossing arrives
                       25 edges or more after it (crossings 24 apart are accepted)
   reference loss      1 edge after ``ref_lost`` is first held at the pins while
                       running, or after the release if it is held then
   innovation          3 edges after the start of the update that exceeds half a fringe
                       once settled; that update is not applied
   ==================  ==================================================================

4.4 Position tolerance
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
``workload`` and 0.18 fringe in ``early_crossing``, where the phase
bumps move single crossings by 0.9 sample.

Because one word can hide a small systematic error, the mean of
(word - model) over each axis and run must stay within 0.02 fringe. One
cycle of uncompensated delay on the strobe path moves this mean by
0.095 fringe at 12.6 MHz Doppler, and half a cycle moves it by 0.047.

4.5 Timestamps
--------------

A TIMESTAMPS action reads TIMESTAMP_INDEX and the entries just before
it, or, for an axis held in soft reset, entries from 0 on with
TIMESTAMP_INDEX at 0. The entries must equal the exact instants of
consecutive crossings of the axis. Where a run drops crossings, later
crossings may be skipped. The newest entry before TIMESTAMP_INDEX must
belong to a crossing that arrived at most 120 cycles before the index
was read. The generator checks that every instant of the exact model
lies within the fit bound of its true crossing plus 0.03 sample, which
is the bound that the specification states for the window built. It
leaves out crossings within 8 samples of an amplitude change, a
frequency breakpoint, a phase bump or the load of a channel setting,
where the beat is not a sine or the taps are mixed. The largest excess
over the bound is 0.022 sample, in ``common_beat``.

A TIMESTAMP_RACE action reads TIMESTAMP_INDEX and then a burst of
entries from two past it, so that the reads, one every 10 cycles,
overtake the writes of a beat that crosses every 9.5 cycles. The edge at
which each read met the buffer is taken from the edge at which the bench
first sees its word. At the end of the run the word must equal the
instant of the last crossing written to its entry at or before that
edge, counting the accepted crossings of the run from entry 0. A read
that meets the write of its entry in the same cycle must return the
written instant, as the interface states, and every such action must
make at least one of them. Words of entries that the run has not yet
written are not judged.

4.6 Counters
------------

TIMEBASE_LOW must count the cycles since the reset release to within
the read latency, TIMEBASE_HIGH must be 0, two reads must differ by the
cycles between them to within 4, and STROBE_SEQUENCE must equal the
strobes taken so far. DROPPED must equal the count of the schedule rule
of the specification, in which a crossing that arrives as the held one
starts is held.

4.7 Latency and rate figures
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

5.1 Compiled simulator
----------------------

The results below were taken with the RTL of the repository at the time
of writing, in the project's compiled simulator (Verilator 5.046), with
the PDK's SRAM models and the zero-delay stand-in for ``sg13g2_slgcp_1``
of the scan tests, in the bench's own build folder.

.. table:: Results in the compiled simulator

   ==================  =======  ===================================================================
   Run                 Result   Figures
   ==================  =======  ===================================================================
   ``workload``        pass     latency 25 cycles (limit 32), strobe rate 20.00 MHz, 2,492 words
                                exact; 96 timed timestamp reads, 4 of them in the cycle of their
                                write
   ``hard_reset``      pass     871 groups of 874 strobes; 994 words exact
   ``soft_reset``      pass     2,469 words exact, with offset trim, hysteresis and taps changed
                                and five settings moved on a running axis
   ``config``          pass     162 requests; 112 words exact
   ``backpressure``    pass     37 groups dropped, DROPPED_GROUPS 37; 2,204 words exact
   ``fit_sweep``       pass     3,600 words exact
   ``common_beat``     pass     657 words exact
   ``doppler``         pass     1,968 words exact
   ``beat_lost``       pass     1,941 words exact, 201 of them flagged lost
   ``early_crossing``  pass     DROPPED 5 on axis 2 and 4 on axis 1 as the schedule gives,
                                0 on axis 3; 1,400 words exact
   ``reference_lost``  pass     2,378 words exact, 948 of them flagged lost
   ``dropout``         pass     1,422 words exact, 184 of them flagged lost
   ==================  =======  ===================================================================

All twelve runs take about 1.4 s together after a build of about 10 s.
The latency of 25 cycles equals the specification's count at
FIT_WINDOW = 2.

The sign-off runs signoff-axis-1 and signoff-top-4 ran the twelve runs
on the frozen RTL in the same simulator, and every run passed in both.
Their gate-level check also passed all twelve runs on the synthesized
and the final netlists of each level, from three random start states
and from all ones.

The bench was seen to fail on real faults while the RTL was written: a
missing axis number in bits 15:14, IDENTIFICATION reporting a window of
2 against cases made for 4, and a strobe instant moved by one cycle and
by half a cycle in a copy of the strobe synchronizer (``doppler`` and
``workload`` fail on the mean check, ``common_beat`` rightly passes,
since its phase does not move). A copy of the axis registers in which
a write to another register inverts bit 23 of the K1 holding register
fails ``config`` on four gain read-backs.

5.2 Four-state simulator
------------------------

All twelve runs were also made on the frozen RTL in the project's
four-state simulator, with the same SRAM and clock gate models and
seed 1 (``make bench-four-state``). All twelve pass there, with the
same figures as in section 5.1, and no compared position, flag or
control output is unknown. The runs had all failed before the first
update of a run was made to load the state without the gains, because
that update read an unwritten gain entry and carried its unknown gains
into the position. The bench therefore has no known misses.

5.3 Mutants
-----------

The mutant check of each sign-off run draws 30 mutants from all modules
and 20 from the control logic of its level. Mutants proved equivalent
to the design are replaced, and so are those that the command sets
aside by rule because they change only idle RAM pins, unused reads or
scan mode. The results are given below.

.. table:: Mutant check

   =========  ==============  =============  ============  ==========  =====  =====
   Level      Run             Draw           Caught        Equivalent  Set    Bar
                                                                       aside
   =========  ==============  =============  ============  ==========  =====  =====
   partition  signoff-axis-1  all modules    28/30 (93%)   6           0      85%
   partition  signoff-axis-1  control logic  18/20 (90%)   6           1      70%
   partition  release-1.0     all modules    28/30 (93%)   5           0      85%
   partition  release-1.0     control logic  20/20 (100%)  6           1      70%
   top        signoff-top-4   all modules    27/30 (90%)   1           1      85%
   top        signoff-top-4   control logic  19/20 (95%)   2           1      70%
   top        release-1.0     all modules    27/30 (90%)   1           1      85%
   top        release-1.0     control logic  19/20 (95%)   2           1      70%
   =========  ==============  =============  ============  ==========  =====  =====

Release-1.0 ran the bench with the cases added for the survivors of
signoff-axis-1 and signoff-top-4, which the rest of this section
describes. Its draws are the same as those of the earlier runs, and
its survivors are the two shown equivalent in the partition's tables
below and the four of the top's table.

The partition is tested where it stands, so its draw is judged by the
top-level bench through all four ``axis`` instances. Before the exact
comparison of section 4.3 was added, an earlier draw of the top caught
18 of 30 from all modules and 18 of 20 from the control logic.

The exact comparison caught the small position and instant errors that
the tolerance hid, in bits of the filter's drift and velocity
saturation, of the strobe instant, of the sampler's interval and of a
divider remainder. The register sweep of ``config`` caught a decode
that also wrote the reference HYSTERESIS on a coefficient write, and
the K2 write after the reset of ``hard_reset`` caught a K1 holding
register that did not keep its cleared value. The second silent axis of
``beat_lost`` and the second burst of ``early_crossing`` caught faults
in the lost-crossing count and in the release of the holding register
of axes 0 and 1. The survivors of the top's draw are listed below with
the reason that no test of the bench sees them.

.. table:: Surviving mutants, signoff-top-4

   ===============================  ===================================================================
   Mutant                           Reason
   ===============================  ===================================================================
   ``phase_meter.sv:73``,           The converter model takes its samples from the bench and not from
   ``beat_p[0]`` inverted           the analog pins, so no bench of the digital design can see them.
   ``kalman_filter.sv:146``,        The low 16 bits of ``{position, 16'd0}`` are zero, so a drift bit
   drift bit 11 stuck at 1 in the   set to 1 never carries into bit 16 and changes only bits of the sum
   prediction sum                   that are dropped.
   ``timestamp_ram.sv:92``,         The bypass then also acts on a read of the entry last written
   read and write stuck at 1 in     while no write is made. The write data register still holds
   the same-entry bypass            exactly the word of that entry, so the read returns the same word.
   ``period_accumulator.sv:50``,    The pin register changes only with ``ref_valid``, so the mutant
   ``ref_valid`` stuck at 1 in the  differs only after a hardware reset and before the first reference
   load of ``reference_instant``    crossing, while the top's ``ref_instant``, which has no reset, still
   (control)                        holds the instant from before it. ``reference_rate`` is then 0,
                                    cleared by the same reset, and the instant enters the phase only
                                    multiplied by the rate.
   ===============================  ===================================================================

The third reset of ``hard_reset`` makes the case that the last of them
needs, with axis 2 crossing before the first reference crossing. It
passes on a copy with that mutant and fails on copies in which the same
load of ``reference_count`` or of ``reference_rate`` is stuck, so the
bench does judge the cleared reference fields that the case uses.

The survivors of the partition's draw are listed below with the run
that now kills each, or the reason that none can. Each kill was seen on
a copy of the RTL with the mutant made by hand. ``crossing_detector``
and ``crossing_divider`` are also used by the top's reference channel,
which the partition's draw leaves as it is, so those copies mutate only
the partition's instances.

.. table:: Surviving mutants, signoff-axis-1

   ================================  ====================================================================
   Mutant                            Outcome
   ================================  ====================================================================
   ``crossing_divider.sv:71``,       Equivalent. The partition is built with FIT_WINDOW = 2, so every
   bit 14 of a stage's divisor       divisor loaded at a start is the bracketing pair's
   register stuck at 0               M = y[n] - y[n-1]. The detector fires only on y[n] >= 0 after
                                     y[n-1] < 0, and both are 13-bit samples, so 1 <= M <= 8,191 and
                                     bits 13 and 14 are 0. The stage registers carry that divisor with
                                     the valid bits of its start, and the instant and
                                     ``crossing_valid`` load only when those bits reach the last stage,
                                     so a divisor that no start loaded reaches no output.
   ``axis_registers.sv:242``,        Killed by every run. A K2 write then also sends a read response
   ``gain_pending_write`` stuck at   two cycles after its write response, and the decoder takes it as
   0 where it sets                   the answer to the next data word. The next words of a gain burst
   ``gain_read_sent``                are taken 2 to 4 cycles apart, against the 5 that section 4.1
                                     requires.
   ``axis_registers.sv:238``,        Killed by ``config``. A gain read that meets a filter read waits a
   ``gain_pending_write`` stuck at   cycle, in which its pending access turns into a write. The read
   1 in its own register (control)   returns 0, and the entry is overwritten with the K1 holding
                                     register. The gain traffic on the running axes 1 and 2 reads
                                     back 0 for 3 words of a burst.
   ``crossing_detector.sv:55``,      Killed by ``hard_reset``, ``soft_reset``, ``fit_sweep``,
   bit 1 of ``window_count`` stuck   ``common_beat``, ``beat_lost`` and ``reference_lost``. The count
   at 1 when a clear or an invalid   restarts at 2, so a crossing whose bracketing pair holds the first
   sample restarts the count         valid filtered sample after a release is reported although its
   (control)                         span is not valid. The first crossing of a run now follows from
                                     the release edge (section 3.3), so the extra crossing moves the
                                     run's first update, and the words differ.
   ================================  ====================================================================

The partition's mutant check, run alone on this bench with the same
seed, caught all three that the table shows as killed, each in one of
the runs named there. Its draw held one more survivor, which is
equivalent for the reason below.

.. table:: Further survivor of the partition's draw

   ================================  ====================================================================
   Mutant                            Reason
   ================================  ====================================================================
   ``period_accumulator.sv:215``,    The product P enters the phase as {m, 32'd0} + 0xFFFF - P, of which
   bit 7 of ``reference_product``    bits 55:16 are kept. Where bit 7 of P is 0, its low 16 bits are at
   stuck at 1                        most 0xFF7F, so those of the sum are at least 0x80. Setting the bit
                                     lowers them by 128 without a borrow into bit 16, and the phase is
                                     unchanged.
   ================================  ====================================================================

The new checks were seen to fail on bad inputs: a copy of the timestamp
buffer whose bypass never acts fails ``workload`` on the reads that meet
their writes, a copy of the conditioner that subtracts half of
OFFSET fails ``soft_reset``, and setting writes that started late in a
draft of ``soft_reset`` failed on their load edges.

The mutant checks draw from each level as it is built, at
FIT_WINDOW = 2, where ``crossing_fit`` takes the bracketing pair and its
fit selection for windows 3 and 4 is not elaborated. No run of this
bench can show a fault in that selection. It shows at the ports of a
partition built at 3 or 4, and the channel's unit bench (specification,
section 7.1.9) tests it: that bench runs a channel at each window
against the model, and ``make ci`` runs it in both simulators
(``make unit-channel``). Each one-line fault of the selection below
was made on a copy of the RTL of commit 914c2d4 and run in that bench
in the four-state simulator. The figures are the edges, of 23,412 at
each window, whose output differed from the model. Every fault fails
the bench. The fault at line 220 was also run in Verilator, with the
same counts.

.. table:: Faults of the fit selection in the channel's unit bench

   =============================================================  ==========  ==========
   Fault in ``crossing_fit.sv``                                   Window 3    Window 4
   =============================================================  ==========  ==========
   213: a slope of zero taken as positive (``!= '0`` term at 1)   340         0
   213: a negative slope taken as positive (sign term at 1)       1,516       2,520
   214: ``fit_below`` inverted                                    21,485      20,841
   215: ``fit_above`` inverted                                    16,835      19,034
   218: ``if (!fit_positive)`` made ``if (fit_positive)``         22,950      23,248
   220: ``else if (fit_below)`` made ``else if (!(fit_below))``   21,485      20,841
   221: all ones, not 0, for a crossing before the span           2,200       1,271
   222: ``else if (fit_above)`` made ``else if (!(fit_above))``   16,835      19,034
   229: divisor selection inverted                                18,518      21,479
   230: triple divisor selection inverted                         18,402      20,467
   =============================================================  ==========  ==========

The first fault is caught at window 3 only; section 7 lists the case
that window 4 lacks.

5.4 Coverage
------------

The coverage check of each sign-off run gives the figures below, against
a bar of 90% for lines and for branches.

.. table:: Coverage

   =========  ==============  =======================  =====================
   Level      Run             Lines                    Branches
   =========  ==============  =======================  =====================
   partition  signoff-axis-1  589 of 592 (99.5%)       233 of 237 (98.3%)
   partition  release-1.0     589 of 592 (99.5%)       234 of 237 (98.7%)
   top        signoff-top-4   1,045 of 1,054 (99.1%)   467 of 477 (97.9%)
   top        release-1.0     1,045 of 1,054 (99.1%)   468 of 477 (98.1%)
   =========  ==============  =======================  =====================

The points that release-1.0 did not reach at the top are listed below.
The partition's lie in ``axis.sv``, ``axis_registers.sv`` and
``period_accumulator.sv``, where its own run also counts line 156, the
body of the branch at line 155. The same-entry
bypass of ``timestamp_ram.sv``, which signoff-top-4 did not reach, is
now reached by the timed reads of ``workload``.

.. table:: Points not reached

   ====================================  ==================================================================
   Point                                 Reason
   ====================================  ==================================================================
   ``axis.sv:70`` and                    The functional bench holds ``test_mode`` low, so the selects of
   ``reset_synchronizer.sv:45`` to 47,   the reset bypass never take ``rst_n``. The scan shift check drives
   resets in ``test_mode``               them.
   ``axis_registers.sv:146``, default    The decoder issues no write to a read-only or unmapped address.
   of the register write
   ``config_decoder.sv:221``, default    No state code lies outside the ten decoder states.
   state
   ``period_accumulator.sv:155``,        Crossings arrive in time order, so the interval from the last
   negative crossing interval            accepted crossing is never negative.
   ``reference_accumulator.sv:121``,     A span of eight reference periods of 8 samples or less needs a
   saturated rate                        reference above the sample rate.
   ``timebase.sv:22``, carry into the    It needs 2^24 cycles (125.8 ms). It was checked in a separate run
   high half                             of 50 million cycles.
   ====================================  ==================================================================

5.5 Project checks
------------------

The project's own checks cover the requirements that the sign-off
command does not judge. Each is run by the make rule below, and
``make check-bad`` runs each one on a bad input, where it must fail.
Every check was seen to fail there. Their results on the final layouts
are given in the specification, section 15.4.

.. table:: Project checks

   =======================  ===============================================  ============================  =====================
   Check                    Covers                                           Script                        Make rule
   =======================  ===============================================  ============================  =====================
   flat timing              both levels together with extracted parasitics,  ``scripts/flat_timing.py``    ``check-flat-timing``
                            the converter interface and the partition
                            budgets (R8)
   flat timing with fill    the same, with the hand-off netlists and the     ``scripts/flat_timing.py``    ``check-flat-timing-fill``
                            layout tool's extraction, which counts the
                            metal fill that sign-off's leaves out
   scan shift               shift through every chain of the final           ``scripts/scan_shift.py``     ``check-scan``
                            netlists, across the partitions (R4)
   four-state run           no unknown control output after reset            ``scripts/xcheck.py``         ``check-xcheck``
   rail drops               VDDA drop, and the digital drops summed over     ``scripts/ir_drop.py``        ``check-ir``
                            both levels (R9)
   skew across the levels   top registers against the partitions' port       ``scripts/clock_report.tcl``  ``check-clocks``
                            registers, at the slow and fast corners
   clock tree               arrival, macro clock pins, skew across the       ``scripts/clock_tree.py``     ``check-clock-tree``
                            levels, clock power and flat timing with fill
                            against the release targets (signoff/pending
                            for open ones)
   PDK LVS                  the kit's LVS deck on each hand-off GDS against  ``scripts/kit_lvs.py``        ``check-kit-lvs``
                            its hand-off CDL
   global-route overflow    no gcell edge over capacity after the last       ``tools/route_overflow.py``   ``check-route-overflow``
                            global route of each level's route stage and
                            of its ECO
   kit memory pin grid      no off-grid Metal1 pin vertex outside the kit's  ``scripts/check_kit_offgrid.  ``check-kit-offgrid``
                            memories, in place of the deck's rule at the     py``
                            top (signoff/pending)
   hand-off views           each view read back by the program that          ``scripts/check_views.*``     ``check-views``
                            integration uses, and the SDC with nothing but
                            the views
   =======================  ===============================================  ============================  =====================

The bad inputs are listed below.

.. table:: Bad inputs

   ======================  ===================================================================
   Check                   Bad input and the miss that it gives
   ======================  ===================================================================
   flat timing             the functional SDC with 3.0 ns of setup uncertainty, which leaves
                           boundary setup short by 2.39 ns at the slow corner
   flat timing with fill   the same SDC on the filled layouts, which leaves boundary setup
                           short by 1.65 ns at the slow corner
   scan shift              a cut scan input, a scan enable tied low, and ``test_mode`` held
                           low while shifting, which lets a partition's reset register clear
                           its chains
   four-state run          the reset left unknown, which leaves ``cfg_ready`` and
                           ``pos_valid`` unknown after the reset
   rail drops              a narrowed VDDA strap (3.98%), and two report files of the
                           sign-off format whose digital drops sum to 3.15% on VDD
   skew across the levels  a placed design, whose clock is timed as propagated with no tree
   clock tree              a skew limit of zero with every other target pending, which fails
                           the skew alone
   PDK LVS                 an inverter whose netlist swaps gate and drain
   global-route overflow   the top's route-stage log with an overflow message planted after
                           its last incremental route
   kit memory pin grid     a small layout with one Metal1 pin box 1 nm off the grid beside a
                           stand-in kit memory cell
   hand-off views          the top's GDS with the converter stub emptied, its slow Liberty
                           cut short, and its SDC sourcing the sign-off helper again
   ======================  ===================================================================

The floorplan check (``scripts/check_floorplan.py``, ``make
check-floorplan``) holds the placed and final layouts to the floorplan
and scan targets, and ``make check-floorplan-bad`` shows it failing on
three bad layouts: a partition placement, a top DEF with the strobe pin
on the east edge and one with an extra signal pin.

6 Open items
============

This section lists the cases that were tried and still fail against
the model. There are none. Every run passes in the compiled simulator
and in the four-state simulator, with the exact comparison of section
4.3 on every word of a running axis, including words flagged lost and
runs whose channel settings were moved while they ran.

7 Limits of the testbench
=========================

The points below were found while the cases of section 5.3 were
written. They are not failures, and no case covers them.

* A SETTLE_COUNT write while an axis runs changes its settled flag at
  once, but the model reads SETTLE_COUNT only when a run starts. No
  case makes that write.
* Changes to the reference channel's settings are not modelled, so a
  run that makes them is not compared exactly.
* The release of a soft reset and the load edge of a setting written
  one word at a time follow the RTL's timing as the specification
  states it. The bench checks both against each write's response, but
  the interface does not guarantee them.
* The bench takes the data words of an axis write at least 5 cycles
  apart, the lower figure of the specification's 5 to 6 cycles. A K2
  write that waits for a filter read takes 7.
* The channel's unit vectors at FIT_WINDOW = 4 hold no crossing whose
  fitted slope is exactly zero, which the selection must send to the
  bracketing pair. It needs y[n] - y[n-1] = -3 (y[n+1] - y[n-2]), which
  noise can give. A copy that takes a zero slope as positive differs
  from the model on 340 edges at window 3 and on none at window 4
  (section 5.3).

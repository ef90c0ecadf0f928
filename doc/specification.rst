.. ==================================================================
.. specification.rst           Libbycreek-PM design specification
.. ==================================================================

=============================
Libbycreek-PM specification
=============================

1 Design
========

Libbycreek-PM is a four-axis heterodyne interferometer phase meter for
the stage controller chip of a lithography scanner, built in the IHP
SG13G2 process. The beat converter macro samples one reference beat and
four measurement beats with 12 bits at each edge of the 133.33 MHz
sample clock. The phase meter tracks the phase of each measurement beat
against the reference and reports one position word for each axis at
each position strobe.

Each measurement beat is processed in the hardened partition ``axis``,
which is placed four times. A partition conditions its beat, finds the
instant of each rising zero crossing to 1/256 sample, counts whole
fringes against the reference, tracks position and velocity in a Kalman
filter, and extrapolates the position to each strobe instant. The top
level ``phase_meter`` holds the converter, the reference channel, the
timebase, the strobe synchronizer, the configuration decoder and the
capture buffer that drains the position words over the position bus.

The ports, registers, packets and position words are specified in the
Libbycreek-PM interface document, which this specification does not
repeat. Figures marked as estimates hold until the first synthesis and
placement replace them.

2 Levels and instances
======================

The design has two levels and one clock domain. The top level
``phase_meter`` holds the instances below, and its own units are listed
in section 7.3. The instances inside a partition are given in section
7.2, and those inside a beat channel in section 7.1.

.. table:: Top-level hierarchy

   ===========================  ===================  =====================================
   Instance                     Module               Function
   ===========================  ===================  =====================================
   ``u_converter``              ``beat_converter``   converter macro
   ``u_axis0`` to ``u_axis3``   ``axis``             partitions, placed from west to east
   ``u_reference``              ``beat_channel``     beat channel of the reference
   ===========================  ===================  =====================================

The beat channel is one module, used for the reference at the top and
for the axis beat in each partition, with its parameter INPUT_DELAY set
by each level. The sizing parameter FIT_WINDOW is the number of samples
in the crossing fit. It accepts 2 to 4 (section 11), and the design is
built with 2, the accepted window whose partition comes nearest the
estimate of 17,000 cells. The top and every partition must use the same
window. Every SRAM, clock gate and synchronizer sits behind a wrapper,
and each SRAM macro is the instance ``u_sram`` inside its wrapper.

3 Clocks and modes
==================

The single clock ``clk`` enters on the south edge, west of the
converter. The top tree drives the converter's clock pin, the capture
SRAMs, the top registers and the clock pins of the four partitions, and
it is balanced to the insertion delay that the partitions' timing views
give. Clock gates (``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper)
serve the filter pipeline, the strobe sampler and the register banks.
Their test enable is ``scan_en``.

The two modes are listed below.

.. table:: Modes

   =========  ======  ===========  =============  ====================
   Mode       Period  ``scan_en``  ``test_mode``  Use
   =========  ======  ===========  =============  ====================
   ``func``   7.5 ns  0            0              operation
   ``shift``  40 ns   1            1              scan shift at 25 MHz
   =========  ======  ===========  =============  ====================

The position strobe and the hardware reset are the only asynchronous
inputs. ``strobe`` passes through a two-stage synchronizer in
``u_strobe``, and its high and low times must each be at least 2 cycles.

4 Reset
=======

4.1 Hardware reset
------------------

``rst_n`` is asserted asynchronously and released through the two-stage
synchronizer in ``u_reset``, which resets the top's own logic. One
distribution register for each partition and one for the strobe
synchronizer follow it, and each partition retimes its ``rst_n`` pin in
one more register. The release therefore reaches the partitions' logic
two edges after the top's, and the edges of each step are given in
sections 7.3.1 and 7.2.1. In ``test_mode``, ``u_reset`` passes ``rst_n``
straight through, so that every flip-flop of both levels takes its
reset from the pin and no scanned register can reset a chain.

The hardware reset clears all registers of the design to the reset
values of the interface document and clears no SRAM. The gain table
therefore holds no gains after power-up, and each axis comes out of
the hardware reset held in soft reset with CONTROL.run at 0. An axis
runs only after a register write sets CONTROL.run, which is expected
once its gain table has been loaded.

The top's timebase counts from the first active edge of the top's
logic. Each partition keeps a 24-bit copy, preset while in reset to the
count that the top's timebase holds when the partition's logic is
released, so that the copy equals bits 23:0 of the top's timebase in all
later cycles. Only the hardware reset sets a copy.

No port accepts a transfer while the logic behind it is in reset. The
ports' states during the reset are given in the interface document,
section 8.

4.2 Soft reset
--------------

A write of 0 to CONTROL.run holds one axis in soft reset, as the
synchronous ``clear`` of its units. The axis keeps its registers, its
tables and its timebase copy, and its register port stays live. It
still gives one word for each strobe, flagged settling. What each unit
clears is given in sections 7.1.6 and 7.2.9.

The first crossing after the run begins loads the filter with the
measured phase and zero velocity, without the gains, and the phase is
rounded so that it starts within half a fringe of zero. Words stay
flagged settling until SETTLE_COUNT updates have been made.

5 Test and scan
===============

Scan replaces all flip-flops of both levels. The top has four chains.
Chain k runs through the top's segment and then through chain k of
``u_axis0`` to ``u_axis3`` in turn. A lockup latch (``sg13g2_dllrq_1``)
follows the last flip-flop of each partition segment. A chain holds at
most 3,500 flip-flops, so both levels together hold at most 14,000, and
no chain ends on the first stage of a synchronizer. Each chain takes a
quarter of every level's flip-flops. A partition of 2,800 flip-flops
puts 700 into each chain, 2,800 from the four partitions, which leaves
700 for the top's segment and 2,800 flip-flops for the top in all.

``scan_en`` and ``test_mode`` enter the partitions unregistered,
because a registered scan enable would make the partitions shift one
cycle after the top. ``scan_en`` drives the test enable of all clock
gates. The RTL declares ``scan_in[3:0]`` and ``scan_out[3:0]`` at both
levels with ``scan_out`` tied low, and the flow stitches the chains
after the first global placement.

6 Memories
==========

The design uses ten SRAMs of the PDK. Their sizes are taken from the
kit's abstracts.

.. table:: SRAMs

   ===================  ===============================  =====  ================  ==========
   Wrapper              Macro                            Count  Size (um)         Area each
   ===================  ===============================  =====  ================  ==========
   ``timestamp_ram``    RM_IHPSG13_2P_256x32_c2_bm_bist  4      702.83 x 136.97   0.0963 mm2
   ``gain_ram``         RM_IHPSG13_1P_256x48_c2_bm_bist  4      596.48 x 118.78   0.0709 mm2
   ``capture_ram``      RM_IHPSG13_1P_256x64_c2_bm_bist  2      784.48 x 118.78   0.0932 mm2
   ===================  ===============================  =====  ================  ==========

Every read is registered at the macro's output pins with no logic in
between, because the read access takes 5.15 to 5.57 ns of the 7.5 ns
period at the slow corner (section 14.6). A_DLY and B_DLY are tied to 1,
the built-in self-test pins are tied inactive and the bit masks are all
ones. The kit's Verilog models serve in simulation.

Each memory is shared as below. The outcomes seen at the ports are
those of the interface document, section 7.

.. table:: Shared access to the SRAMs

   ==================  ===========================  ===============================  ========
   Memory              Writer                       Reader                           Section
   ==================  ===========================  ===============================  ========
   timestamp buffer    accumulator, port A          axis registers, port B, with a   7.2.9
                                                    bypass on the same entry
   gain table          axis registers, whole        filter, two cycles ahead, with   7.2.9
                       entries, in a free cycle     priority
   capture banks       holding registers, to the    output queue, with priority      7.3
                       idle bank
   ==================  ===========================  ===============================  ========

The gain index runs from 1 at 32.6 MHz (4.09 samples) to 224 at 7.4 MHz
(18.02 samples), so the clamp to 0 and 255 acts only on intervals
outside the beat range.

7 Units
=======

The units are specified in the subsections below.

.. include:: specification/beat_channel.rst

.. include:: specification/axis.rst

.. include:: specification/top.rst

8 Converter
===========

The converter is the analog team's macro, of which only a data sheet is
supplied. Its figures, its assumed 720 x 360 um outline, its pins and
the project's views of it are given in the Beat converter data sheet.
This specification uses its 2-cycle latency for the instants, its
outline for the floorplan (section 12.3), its 45 mA for the analog rail
(section 13.2) and its output timing for the capture registers
(section 14.3).

9 Pipeline and latency
======================

Latency is counted in clock edges. It starts at the edge after which the
converter drives the newest sample that a group of words depends on,
which is that sample's sampling edge plus 2. It ends at the edge that
loads the fourth word of the group into the register that drives
``pos_data``. The newest sample is the last one that enters the fit of
the crossing whose filter update the group extrapolates from. The count
assumes ``pos_ready`` held high, an empty capture FIFO, no held crossing
and a strobe whose sampler stage 1 falls on the edge that writes the
update. The limit is 32 cycles.

The stages below are counted from the RTL. The beat channel runs one
schedule for all windows and waits for the whole span y[n-2] to y[n+1]
(section 7.1.2). The newest fitted sample is y[n] at windows of 2 and
3 and y[n+1] at 4, so the smaller windows wait one edge longer for the
span.

.. table:: Latency from the converter's pins to the fourth word

   ===================================================  ======  ========
   Stage                                                Edges   Section
   ===================================================  ======  ========
   top capture register                                 1       7.3.2
   partition pin register                               1       7.2.1
   trim register                                        1       7.1.5
   rest of the span after the newest fitted sample      1       7.1.2
   (0 at FIT_WINDOW = 4)
   tap products, filtered sample and detection          2       7.1.5
   fit selection                                        1       7.1.5
   divide, rounding and instant                         5       7.1.5
   accumulator stages 1 and 2                           2       7.2.3
   filter update, cycles 1 to 4                         4       7.2.5
   sampler stages 2 and 3                               2       7.2.8
   capture holding registers                            1       7.3.7
   output register, first word                          1       7.3.7
   words two to four                                    3       7.3.7
   total at FIT_WINDOW = 2 (24 at 4)                    25
   ===================================================  ======  ========

The testbench measures the same figure in two parts. The strobe path
takes 11 edges from the edge at which the synchronizer's first stage
samples ``strobe`` high to the fourth word: 1 to the second stage, 1 to
``strobe_valid``, 1 at the partition pin, 3 in the sampler and 5 in the
capture buffer. When a strobe just catches an update, the newest fitted
sample's pins lead that edge by 14 edges at FIT_WINDOW = 2, and
11 + 14 = 25. A held crossing adds 1 to 3 edges, and a capture FIFO that
is not empty adds the time its words take to drain.

10 Formats and path offsets
===========================

Every instant is a 32-bit unsigned count in units of 1/256 sample,
{timebase[23:0], fraction[7:0]}, which wraps after 2^24 cycles
(125.8 ms). The 48-bit timebase wraps after 24.4 days. The instant of
clock edge E is 256 times the value that ``timebase`` loads at E. The
formats that cross a unit boundary are listed below. Those inside a
partition are given in section 7.2.2.

.. table:: Fixed-point formats at the unit boundaries

   =====================  ====  =====================================================
   Quantity               Bits  Format
   =====================  ====  =====================================================
   sample                 12    two's complement, converter units
   filtered sample        13    two's complement, sample units (section 7.1.1)
   coefficient            12    two's complement, 2^-11
   instant                32    unsigned, 1/256 sample, wraps
   reference count        24    unsigned fringes, wraps
   reference rate         24    unsigned, 2^-32 fringe per instant unit
   K1                     24    unsigned, gain = K1 / 2^24
   K2                     24    unsigned, velocity change = e x K2 / 2^32
   gain index             8     (interval - 1,024) / 16, clamped to 0 to 255
   position               40    two's complement fringes, 16 fraction bits, wraps
   age                    8     whole samples, saturated at 255
   =====================  ====  =====================================================

The reference rate reaches 4,102,029 at 32.6 MHz, a quarter of its
24-bit range.

Each path subtracts its fixed delay from the timebase before it
stamps an instant, so that all instants refer to the converter's
sampling edge. The offsets are collected below.

.. table:: Path offsets

   =====================  ==========================  ===================  =======
   Path                   Delay subtracted            Cycles               Section
   =====================  ==========================  ===================  =======
   axis crossing          sampling edge to the        INPUT_DELAY + 12     7.1.4
                          timebase read, including    = 17
                          the filter's group delay
                          of 3 samples
   reference crossing     the same, at the top        INPUT_DELAY + 12     7.1.4
                                                      = 16
   strobe                 first synchronizer stage    1.5 (384 units)      7.3.4
                          to the timebase read (1),
                          and the mean half cycle
                          before that stage
   timebase copy          reset release of the        preset 2             7.2.1
                          partition after the top's
   =====================  ==========================  ===================  =======

11 Fit error bound
==================

The fit's bias is a fixed function of beat frequency and sub-sample
phase, given in samples for each window in section 7.1.7. A bias of
b samples at a beat of f moves the measured phase by b x f / 133.33 MHz
fringe. At the window built, 2, the bias is at most 0.011 fringe, at
32.6 MHz. Windows of 3 and 4 would reach 0.049 and 0.112 fringe, also at
32.6 MHz, and 0.016 fringe at 20 MHz.

12 Floorplan
============

12.1 Utilization and areas
--------------------------

Utilization is the placed area of standard cells, SRAMs, the converter
and the partitions over the core area, without fill and decap. The
macros must count. With standard cells alone over the free area, the top
core at 1.6:1 would be 2,532 um wide, while a row of four partitions,
each wider than its 702.83 um timestamp buffer and its halo, needs more
than 2,940 um.

The core areas at 56% follow from the estimates below. Standard cells
are taken at 20 um2 each after scan, clock tree and repair, and each
partition counts at the top with its whole outline.

.. table:: Core areas at 56%

   ======================================  ====================  ======================
   Item                                    Partition             Top
   ======================================  ====================  ======================
   own standard cells (estimate)           0.340 mm2             0.260 mm2
   SRAMs                                   0.167 mm2             0.186 mm2
   converter (assumed outline)                                   0.259 mm2
   partitions (4 x 853.92 x 1,073.52 um)                         3.667 mm2
   placed area                             0.507 mm2             4.372 mm2
   core at 56%                             0.906 mm2             7.808 mm2
   core on the site grid                   850.08 x 1,065.96 um  3,520.32 x 2,199.96 um
   outline                                 853.92 x 1,073.52 um  3,539.52 x 2,215.08 um
   ======================================  ====================  ======================

Each core is a whole number of sites and rows (1,771 by 282 in the
partition, 7,334 by 582 at the top), and the top core is 1.6:1. The
outline adds a margin that puts the core on the track grid and, at the
top, holds the pins and the analog supply straps. The top core is
slightly smaller than the estimate asks, which puts the estimate at
56.5%. The outline of the top is fixed at RTL freeze from the first
synthesized areas.

12.2 Partition
--------------

The width of the partition lies between two bounds. It must exceed the
timestamp buffer's 702.83 um with its 10 um halo and leave room beside
the gain table for the buffer's wires. Four partitions with three 30 um
channels must also fit in the top core's 3,520.32 um, which allows at
most 857 um. The row then takes 3,506 um and leaves 7 um at each end.
Channels of 40 um would need 3,536 um and do not fit, which is why the
channels are 30 um (30.24 um on the site grid).

The SRAMs lie in the north part of the partition and the logic in the
south part, near the pins. The timestamp buffer runs along the north
edge, flush with the west edge. The gain table lies below it, also flush
west, across a 40 um routing channel that takes no cells, and its pins
face the filter logic to the south. The timestamp buffer's wires leave
through the channel and pass the east end of the gain table, where
244 um of width remains. Every macro has a 10 um halo, and macros keep
their own orientation or its mirror, never a rotation.

All 291 signal pins of the partition lie on its south edge, facing the
top logic. They need 140 um of edge at the 0.48 um track pitch of
Metal2 and Metal4, and the edge is 850 um long.

12.3 Top
--------

The four partitions stand in a row along the north edge, leaving a
1,126 um band in the south for the top logic and the macros. The
converter is centered on the south edge, 30 um above the core edge so
that its keep-out ring lies inside the core. The
ring is 30 um wide on all sides, in which no cell is placed and over
which, as over the converter, no signal wire runs except the
converter's own nets. The capture registers and the reference channel
lie just north of the ring, within 100 um of the converter's digital
pins.

The capture banks lie in the south-east, east of the ring, where
1,370 um of width is free, with their pins facing the capture logic.
The configuration decoder sits near the east edge and the strobe
synchronizer near the west edge. The top pins lie by side as below.

.. table:: Top pins by side

   ======  ==========================================================  =====
   Side    Ports                                                       Pins
   ======  ==========================================================  =====
   east    ``cfg_``, ``rsp_``, ``pos_``                                137
   west    ``strobe``, ``scan_en``, ``test_mode``, ``scan_in``,        11
           ``scan_out``
   south   ``clk``, ``rst_n`` (west of the converter), ``beat_p``,     12
           ``beat_n``, VDDA
   ======  ==========================================================  =====

The top's standard cells fill about 7% of the 3.49 mm2 that the partitions,
channels, macros and keep-out leave free, so their placement is set by
the data flow rather than by density.

12.4 Routing layers
-------------------

Partitions route signals on Metal1 to Metal5 and use TopMetal1 for their
grid and supply pins. The top routes up to TopMetal2. The SRAMs block
Metal1 to Metal4, so a partition crosses its SRAMs on Metal5 only.

13 Power grid
=============

13.1 Digital rails
------------------

The partition grid has horizontal Metal5 straps, which cross the SRAMs'
vertical Metal4 supply pins, and vertical TopMetal1 straps, which carry
the partition's supply pins. The top grid has TopMetal1 and TopMetal2
straps and joins each partition's TopMetal1 pins from TopMetal2. The
digital grid stops at the converter's keep-out ring, and VSS is shared
with the converter and joined in metal.

The static drop limit of 3% per digital rail (36 mV at 1.2 V) is shared
between the levels, because the partition's drop adds to the top's at
its supply pins. Each level is allowed 1.5% (18 mV). The strap widths
and pitches are set by each level's static IR run against its share.

13.2 Analog rail
----------------

VDDA enters on the south edge and runs on TopMetal1 straps into the
converter's VDDA pins on its south edge. Its limit is 2% at 45 mA, but
the top's single drop limit of 1.5% applies to all rails, so the path
may have at most 18 mV / 45 mA = 0.40 ohm. At 0.021 ohm per square on
TopMetal1, a strap of length L must be at least 0.021 / 0.40 = 0.053
times L wide, and at least 30 um.

The strap from the south edge to the pins crosses the outline's margin
and the 30 um below the converter, about 38 um, so the 30 um floor
binds. It has 0.027 ohm and drops 1.2 mV (0.10%). The
current density limit of TopMetal1 (15 mA per um) would allow a 3 um
strap. Pins on the converter's far side would have needed about 390 um
of strap, which at 20 um wide has 0.41 ohm and drops 18.4 mV (1.54%).

14 Timing budgets
=================

14.1 Clock and corners
----------------------

Timing is closed at the slow corner (1.08 V, 125 C) for setup and at the
slow and fast corners for hold, with 5% on-chip variation, 0.25 ns setup
uncertainty and 0.05 ns hold uncertainty. Port budgets count from the
mean clock arrival at the registers, with a ``sg13g2_buf_4`` driving each
input and 15 fF on each output.

14.2 Top ports
--------------

The top's port budgets and the time that each leaves inside the block
are listed below. The time inside is the period less the budget and the
setup uncertainty.

.. table:: Top port budgets

   ===============================================  =====  =======  ========
   Ports                                            Mode   Outside  Inside
   ===============================================  =====  =======  ========
   ``cfg_`` inputs, ``rsp_ready``, ``pos_ready``    func   3.0 ns   4.25 ns
   ``rsp_`` outputs                                 func   3.0 ns   4.25 ns
   ``pos_`` outputs                                 func   4.0 ns   3.25 ns
   every port                                       shift  10.0 ns  29.75 ns
   ===============================================  =====  =======  ========

``strobe`` and ``rst_n`` are asynchronous and have no hold check. The
wire from ``strobe`` to the synchronizer's first stage is bounded to
1.0 ns, because its delay adds to the error of each strobe instant.
The wire from ``rst_n`` to the reset synchronizer is bounded to one
period.

14.3 Converter interface
------------------------

The converter's outputs are timed by its Liberty from the clock at
its pin, and the capture registers lie within 100 um of its digital
pins. The setup and hold margins are derived in the Beat converter data
sheet, section 3.2. Hold binds the top's clock tree, which must not
bring the clock to the converter's pin earlier than to the capture
registers by more than the margin given there.

14.4 Partition ports
--------------------

Every path through a partition port joins a register at one level to a
register at the other. The period is shared between the two levels as
below. Each level's part includes the setup time or clock-to-output of
its own register at the boundary.

.. table:: Budget of a path across the partition boundary

   ======================================================  =======
   Part                                                    Time
   ======================================================  =======
   outside, in the top                                     4.00 ns
   inside, in the partition                                2.50 ns
   setup uncertainty                                       0.25 ns
   skew between the two levels' boundary registers         0.30 ns
   margin for flat timing at the boundary                  0.45 ns
   period                                                  7.50 ns
   ======================================================  =======

The margin covers what the partition's timing view and the flat design
disagree on, such as the parasitics of the wires at the boundary and
the clock insertion that the view assumes. The partition's constraints
therefore set every functional input and output delay to 4.75 ns, the
outside with the skew and the margin, which with the uncertainty leaves
2.5 ns inside. In mode ``shift`` the partition ports take
10.0 ns, as the top's ports do. Every functional port is registered next
to its pin, so the inside part is short, and the outside part carries
the top's long legs.

14.5 Longest top leg
--------------------

The longest leg runs between the east side, where the configuration
decoder and the capture logic sit, and the pins of ``u_axis0`` at the
west end, or from the strobe synchronizer in the west to ``u_axis3``. It
is about 3,000 um across and 450 to 700 um north, up to 3.7 mm in all.
Buffered with ``sg13g2_buf_8`` or ``sg13g2_buf_16`` every 600 um on the
router's average wire (2.07 ohm and 0.173 fF per um), 3.7 mm takes about
1.8 ns at the slow corner, and nearer 1.0 ns on Metal4 and Metal5 alone.
With 0.45 ns clock-to-output and 5% derate the leg needs about 2.4 ns of
its 4.0 ns.

14.6 SRAM read path
-------------------

An SRAM read takes 5.15 to 5.57 ns at the slow corner, by input slew and
load. With 5% derate, 0.25 ns uncertainty and the register's setup, the
read path needs about 6.2 ns of the 7.5 ns period, which is why no logic
may stand between the macro and its read register.

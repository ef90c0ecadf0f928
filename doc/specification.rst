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
repeat. Both levels have been taken through routing to GDS. A measured
figure names the run that made it, as the runs are named in the run
table of the repository. Figures that rest on the project's own views
of the converter, or that time the partition through its timing views,
are estimates.

The RTL is frozen as of commit 8125b69, after the first full sign-off
pass of both levels, with FIT_WINDOW at 2 and the outlines of section
12.1. A later RTL change needs a reason from a report, a review or a
failing test.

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
estimate of 17,000 cells. At that window the partition still
synthesized to about 25,000 cells (section 12.1). The top and every
partition must use the same window. Every SRAM, clock gate and
synchronizer sits behind a wrapper, and each SRAM macro is the instance
``u_sram`` inside its wrapper.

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
Chain k runs through the top's own segment and then through chain k of
``u_axis0`` to ``u_axis3`` in turn. A chain holds at most 3,500
flip-flops, each chain takes a quarter of every level's flip-flops, and
no chain ends on the first stage of a synchronizer. The flow stitches
the chains by placed location after the first global placement, and
``scan_out`` is tied low in the RTL until then.

A lockup latch (``sg13g2_dllrq_1``, open while ``clk`` is low) stands
between two partitions, after ``u_axis0``, ``u_axis1`` and ``u_axis2``
on every chain. It passes the partition's last bit on only when
``clk`` falls, so that the first flip-flop of the next partition keeps
half a cycle of hold margin when its clock arrives later. The last
partition, ``u_axis3``, drives ``scan_out[k]`` directly.

This is a change from the plan, which put a latch after every
partition. The latch after ``u_axis3`` opens on the falling edge, so in
mode ``func`` it launches ``scan_out`` half a cycle early against the
port's 3.0 ns output budget. That leaves 3.75 - 3.0 - 0.25 = 0.5 ns for
the latch and the wire to the west edge. The path missed by 0.65 ns at
placement with the latch beside ``u_axis3``. With the latch at the west
edge it met by 9 ps in route-top-3 and missed by 0.28 ns in
route-top-4, as the skew at the latch moved. No flip-flop inside the
block follows the port, so the latch had no hold to protect there.
Without it the port is driven a full cycle after the last flip-flop of
``u_axis3``.

The chains of the final netlists are listed below, as the scan shift
check counted them on the layouts of route-axis-4 and route-top-5.

.. table:: Scan chains

   ===========================  ============  ==============================
   Segment                      Flip-flops    Chain lengths
   ===========================  ============  ==============================
   partition                    2,650         662, 663, 662, 663
   top, own segment             2,237         559, 559, 559, 560
   top, all four chains         12,837        3,207, 3,211, 3,207, 3,212
   ===========================  ============  ==============================

``scan_en`` and ``test_mode`` enter the partitions unregistered,
because a registered scan enable would make the partitions shift one
cycle after the top. ``scan_en`` drives the test enable of all clock
gates.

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
update.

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

The testbench's workload run measured the figures below on the RTL,
with strobes sent at 20 MHz and ``pos_ready`` held high.

.. table:: Measured latency and strobe rate, workload run

   ========================  ===========  ================
   Figure                    Measured     Required
   ========================  ===========  ================
   ``bench_latency_cycles``  25 cycles    at most 32
   ``bench_strobe_mhz``      20.00 MHz    at least 20 MHz
   ========================  ===========  ================

The measured latency equals the count above, which leaves 7 cycles for
a retiming station or a deeper divide.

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
macros must count. With the top's standard cells alone over the free
area, a top core at 1.6:1 would be about 2,850 um wide, while the row
of four partitions needs 3,562 um.

The plan sized both cores from estimates of 17,000 cells (0.34 mm2) in
the partition and 13,000 cells (0.26 mm2) at the top, after scan, clock
tree and repair. The partition synthesized to 24,519 cells and
336,011 um2 of standard cells at FIT_WINDOW = 2, the smallest accepted
window, and routed to 27,983 cells. No function was cut, and both cores
were sized again from the measured routed areas.

The partition's areas come from run route-axis-1, which routed the
partition on a provisional core and measured its standard cells at
each stage. The routed cells take 1.20 times the synthesized area. The
top's own cells come from run route-top-4, routed on a first core
derived from the partition's growth, and each partition counts at the
top with its whole die. The cores at 56% follow below.

.. table:: Core areas at 56%

   =====================================  ========================  ========================
   Item                                   Partition                 Top
   =====================================  ========================  ========================
   own standard cells, routed             403,367 um2               275,272 um2
                                          (route-axis-1)            (route-top-4)
   SRAMs                                  167,117 um2               186,361 um2
   converter (assumed outline)                                      259,200 um2
   partitions (4 dies)                                              4,120,230 um2
   placed area                            570,484 um2               4,841,063 um2
   core at 56%                            1,018,721 um2             8,644,755 um2
   core on the site grid                  864.00 x 1,179.36 um      3,719.04 x 2,324.70 um
   sites by rows                          1,800 by 312              7,748 by 615
   die                                    867.84 x 1,186.92 um      3,738.24 x 2,339.82 um
   =====================================  ========================  ========================

Each core is a whole number of 0.48 um sites and 3.78 um rows. The
partition core matches the area it needs to within 0.03%. The top core
is 1.5998:1. The partition's die adds 4 sites and 1 row on every side.
The top's die adds 9.60 um on the east and west and 7.56 um on the
north and south, which hold the pins and the converter's supply pins.
The final layouts reach a utilization of 0.562 in route-axis-4 and
0.560 in route-top-5.

The plan's figures that changed are listed below with the reason for
each change.

.. table:: Changes from the plan's floorplan

   ==============================  =====================  =============================  ==========================================
   Item                            Plan                   Built                          Reason
   ==============================  =====================  =============================  ==========================================
   partition standard cells        17,000, 0.34 mm2       27,983, 0.406 mm2              synthesis gave 24,519 cells at the smallest
                                                          (route-axis-4)                 accepted window
   partition core                  about 850 x 1,065 um   864.00 x 1,179.36 um           sized from route-axis-1's routed area
   top standard cells              13,000, 0.26 mm2       17,413, 0.276 mm2              synthesis gave 13,054 (synth-top-2), and
                                                          (route-top-5)                  the clock tree and repair added the rest
   top core                        about 3,520 x          3,719.04 x 2,324.70 um         larger partitions
                                   2,200 um
   rows between the partition's    none                   about 20 um between the        the timestamp buffer's read outputs
   SRAMs                                                  halos                          (section 12.2)
   ==============================  =====================  =============================  ==========================================

12.2 Partition
--------------

The width of the partition lies between two bounds. It must exceed the
timestamp buffer's 702.83 um with its 10 um halo and leave room beside
the gain table for the buffer's wires. The row of four partition dies
with three channels must also fit in the top core that the same areas
give, 3,719.04 um, which allows a die of at most 907 um. The core of
864.00 um meets both and leaves about 257 um east of the gain table's
halo. The channels stay at the planned 30 um, which is 30.24 um (eight
rows) on the grid, within the 40 um limit.

The SRAMs lie in the north part of the partition and the logic in the
south part, near the pins. The timestamp buffer runs along the north
edge, flush with the west edge. The gain table lies below it, also
flush west, 40.32 um lower, and its pins face the filter logic to the
south. The timestamp buffer's wires pass the east end of the gain
table. Every macro has a 10 um halo, and both keep their own
orientation.

The plan kept the space between the two SRAMs free of cells. In run
route-axis-2 the timestamp buffer's read registers then stood past the
gain table's east end, up to 400 um of wire from the macro, and
13 read outputs loaded 0.18 pF against their 60 fF limit. The space now
keeps only the two halos as blockages, which leaves about 20 um of rows
where the buffer's read and write registers sit at its pins. From run
route-axis-3 on, no capacitance limit is missed.

All 291 signal pins of the partition lie on its south edge, facing the
top logic. They need 140 um of edge at the 0.48 um track pitch of
Metal2 and Metal4, and the edge is 864 um long.

12.3 Top
--------

The four partitions stand in a row along the north edge, flush with the
core's top, with 30.24 um channels that hold no cells. The row is
3,562.08 um long and leaves 78 um of core at each end and a band of
1,137.78 um in the south for the top logic and the macros. The placed
origins of route-top-5 are listed below, in um from the die's origin.

.. table:: Macro placement at the top

   ============================  =========  =========  ===========
   Instance                      x          y          Orientation
   ============================  =========  =========  ===========
   ``u_axis0``                   87.84      1,145.34   R0
   ``u_axis1``                   985.92     1,145.34   R0
   ``u_axis2``                   1,884.00   1,145.34   R0
   ``u_axis3``                   2,782.08   1,145.34   R0
   ``u_converter``               1,509.12   37.80      R0
   ``u_capture_ram0`` macro      2,942.34   7.56       MX
   ``u_capture_ram1`` macro      2,942.34   247.30     R0
   ============================  =========  =========  ===========

The converter's centre is the core's centre (1,869.12 um). Its x is
3,144 times the 0.48 um Metal2 pitch, so every signal pin lies on a
Metal2 track. It stands 30.24 um above the core edge, so its keep-out
ring lies inside the core. The ring is 30 um wide on every side and
spans x = 1,479.12 to 2,259.12 um and y = 7.56 to 427.80 um. No cell is
placed in it, and no signal wire runs over it or over the converter
except the converter's own nets. Metal3 to TopMetal2 are closed over
both, and Metal2 stays open over the converter and across the north
and south bands for its own nets. Each beat pin lies straight below
its converter pin, and the beat nets are never buffered.

The capture banks lie against the east edge, east of the ring, where
1,470 um of width is free. The lower bank is mirrored and the two are
120.96 um apart, so that both face the band of capture logic between
them. Rows reach up to their 10 um halos, because their read outputs
may drive only 60 fF. Elsewhere rows end 30.24 um from the converter
and the partitions. The top pins lie by side as below.

.. table:: Top pins by side

   ======  ==========================================================  =====
   Side    Ports                                                       Pins
   ======  ==========================================================  =====
   east    ``cfg_``, ``rsp_``, ``pos_``                                137
   west    ``strobe``, ``scan_en``, ``test_mode``, ``scan_in``,        11
           ``scan_out``
   south   ``clk``, ``rst_n`` (west of the ring), ``beat_p``,          12
           ``beat_n``
   ======  ==========================================================  =====

The south edge also holds two VDDA and two VSS supply pins below the
converter (section 13.2). The top's own standard cells (0.276 mm2 in
route-top-5) fill about 7% of the 3.8 mm2 that the partitions,
channels, macros and keep-out leave free.

The floorplan fixes only the macros, and the placer sets the top's own
logic by its connections rather than by density. Most of it gathers
below the partitions' pins, which differs from the plan at three
places. The positions in
route-top-5 are listed below.

.. table:: Top logic against the plan, route-top-5

   ==============================  ========================  =====================================
   Logic                           Plan                      Placed
   ==============================  ========================  =====================================
   capture registers               within 100 um of the      337 to 758 um from their converter
   (``converter_sample``)          converter's pins          pins (x plus y), y = 673 to 987 um
   configuration decoder           near the east edge        x = 1,767 to 3,102 um, below the
                                                             partitions' pins
   strobe synchronizer             near the west edge        first stage at x = 484 um, second
                                                             stage at x = 2,011 um
   ==============================  ========================  =====================================

Every path of these meets its timing (section 15.3). Two effects are
not covered by timing and stand open. The capture margins of the Beat
converter data sheet assume no wire between the pins and the registers,
and the 1.5 mm between the two strobe synchronizer stages takes time
from the resolution of a metastable first stage. Both call for a
placement region or a fixed location for these registers.

12.4 Routing layers
-------------------

Partitions route signals on Metal1 to Metal5 and use TopMetal1 for their
grid and supply pins. The top routes up to TopMetal2. The SRAMs block
Metal1 to Metal4, so a partition crosses its SRAMs on Metal5 only.

13 Power grid
=============

13.1 Digital rails
------------------

The static drop limit of 3% per digital rail (36 mV at 1.2 V) is shared
between the levels, because the partition's drop adds to the top's at
its supply pins. Each level is allowed 1.5% (18 mV).

Metal1 rails drop straight from vertical TopMetal1 straps at both
levels. Over each SRAM, horizontal Metal5 straps hang from the same
TopMetal1 straps and cross the macro's vertical Metal4 supply pins.
The partition's TopMetal1 straps carry its supply pins. At the top,
horizontal TopMetal2 straps cross the TopMetal1 straps and join each
partition's TopMetal1 pins. The straps are listed below.

.. table:: Grid straps

   =========  =========  ==========  =========  =========  ==========
   Level      Layer      Direction   Width      Pitch      Offset
   =========  =========  ==========  =========  =========  ==========
   both       Metal1     rows        0.44 um    3.78 um
   both       Metal5     horizontal  2.20 um    15.12 um   4.00 um
   both       TopMetal1  vertical    4.00 um    50.40 um   12.60 um
   top        TopMetal2  horizontal  6.00 um    60.48 um   45.36 um
   =========  =========  ==========  =========  =========  ==========

The Metal5 straps cover only the SRAMs. The digital grid stops at the
converter's keep-out ring. VSS is shared with the converter and joined
in metal by a TopMetal2 strap, 20 um wide, which runs across the ring's
south band 5 um above the core edge. It reaches 130 um past the ring
on each side and joins the converter's two VSS straps and the nearest
digital TopMetal1 VSS straps, with a via array at each of the
6 crossings (480 vias). The top's own TopMetal2 straps begin above this
band. The static drop of the digital rails has not been analysed at
either level (section 15.3).

13.2 Analog rail
----------------

VDDA enters on the south edge and runs on TopMetal1 straps into the
converter's two VDDA pins on its south edge. Its limit is 2% at 45 mA,
but the top's single drop limit of 1.5% applies to all rails, so the
path may have at most 18 mV / 45 mA = 0.40 ohm. At 0.021 ohm per square
on TopMetal1, a strap of length L must be at least 0.021 / 0.40 = 0.053
times L wide, and at least 30 um. The current density limit of
TopMetal1 (15 mA per um) would allow a 3 um strap.

Each VDDA pin and each of the converter's VSS pins gets a strap as wide
as the pin, 40 um, from a supply pin on the die edge straight up to the
pin's top edge at y = 47.80 um. At 22.5 mA into each VDDA pin, the
rail-drop check gives 0.0219 ohm and 0.494 mV (0.041%) on the final
layout of route-top-5. Pins on the converter's far side would have
needed about 390 um of strap, which at 20 um wide has 0.41 ohm and
drops 18.4 mV (1.54%).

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
1.0 ns in both modes, because its delay adds to the error of each
strobe instant. The bounds on ``rst_n`` are listed below.

.. table:: Bounds on the reset pin

   =====  ========  ===============================================
   Mode   Bound     Paths
   =====  ========  ===============================================
   func   7.5 ns    ``rst_n`` to the registers that it clears
                    directly: the reset synchronizer, the distribution
                    registers and each partition's retiming register
   shift  20.0 ns   ``rst_n`` through ``test_mode`` to every
                    flip-flop of both levels
   =====  ========  ===============================================

In mode ``shift`` the pin drives the reset of every flip-flop straight,
through a tree that crosses the whole block into the four partitions.
The reset is held steady through every shift and capture, so no
release is timed in that mode, and the bound only makes the tree settle
within half the 40 ns shift period. A bound of one functional period
was written first. Flat timing of the placed levels put the path from
the pin into the partitions at 8.08 ns, which missed it, and the final
layouts also need more than one period (section 15.3).

14.3 Converter interface
------------------------

The converter's outputs are timed by its Liberty from the clock at
its pin. The plan puts the capture registers within 100 um of its
digital pins, which route-top-5 does not hold (section 12.3). The setup
and hold margins are derived in the Beat converter data sheet,
section 3.2. Hold binds the top's clock tree, which must not
bring the clock to the converter's pin earlier than to the capture
registers by more than the margin given there.

In route-top-5 the clock reaches ``u_converter/clk`` 0.18 ns after the
capture registers (3.39 against 3.21 ns at the slow corner), which
adds to the hold margin. The capture slack is given in section 15.3.
Both rest on the project's own views of the converter and are
estimates.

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

15 Results
==========

15.1 Layout
-----------

The final layouts of both levels are summarized below. Slack is the
flow's own on its extraction after detailed routing and the ECO, setup
at the slow corner and hold at the fast corner. The top is timed with
the partition's timing views, so its slack leaves out paths inside the
partitions.

.. table:: Final layouts

   ================================  ========================  ==========================
   Figure                            Partition, route-axis-4   Top, route-top-5
   ================================  ========================  ==========================
   core                              864.00 x 1,179.36 um      3,719.04 x 2,324.70 um
   cells                             27,983                    17,413
   utilization                       0.562                     0.560
   setup WNS, slow                   +0.247 ns                 +0.231 ns
   setup TNS, slow                   0.000 ns                  0.000 ns
   hold, fast                        +0.048 ns                 +0.078 ns
   global routing overflow           none                      57 tracks on 40 Metal2
                                                               edges, each with free tracks
   detailed routing violations       0                         0
   antenna violations after repair   0                         0
   slew and capacitance misses       0                         0
   ================================  ========================  ==========================

The floorplan check passes on both final layouts. It holds them to the
utilization, the 30.24 um channels, the centred converter with no other
net over it or its ring, the pin sides, the macro orientations, the
scan chains and the routing layers.

The clock trees are summarized below, by the tree builder's figures and
the timer's skew between registers.

.. table:: Clock trees

   ================================  ========================  ==========================
   Figure                            Partition, route-axis-4   Top, route-top-5
   ================================  ========================  ==========================
   sinks                             2,653                     2,256
   insertion delay, slow             1.72 to 1.82 ns           1.67 (partition pins) to
                                                               3.40 ns (own registers)
   skew between registers, timer     275 ps                    424 ps
   ================================  ========================  ==========================

15.2 Sign-off timing
--------------------

The sign-off command's slack, electrical and clocks groups were run on
both final layouts and passed. Its figures are listed below. It
extracts with its own corner rules, which read the partition's setup
0.12 ns worse than the flow.

.. table:: Sign-off timing figures

   ================================  ==========  ==========
   Figure                            Partition   Top
   ================================  ==========  ==========
   setup slack, func, slow           +0.129 ns   +0.132 ns
   hold slack, func, fast            +0.035 ns   +0.081 ns
   clock latency, slow               1.75 ns     3.47 ns
   clock skew                        91 ps       368 ps
   port skew                         35 ps       141 ps
   clock slew                        52 ps       54 ps
   ================================  ==========  ==========

The other groups of the sign-off command (DRC, LVS, antennas, power
grid and static drop, and the checks of the testbench on netlists) had
not been run on these layouts when this was written.

15.3 Checks across the levels
-----------------------------

The project's own checks cover what the sign-off command does not judge
across the levels. Each has a make target of its own (``check-scan``,
``check-ir-analog``, ``check-flat-timing``, ``check-clocks`` and
``check-ir-digital``). Their results on the placed levels, before the
clock trees, and on the final layouts of route-axis-4 and route-top-5
are listed below, with the design review finding or the section that
each covers.

.. table:: Project checks

   ======================  =======  ===================================  ===================================
   Check                   Covers   Placed levels                        Final layouts
   ======================  =======  ===================================  ===================================
   scan shift              R4       pass, chains of 698 to 699 and       pass, chains as in section 5
                                    3,387 to 3,392
   analog rail drop        R9       pass, 0.011% with the converter      pass, as in section 13.2
                                    at the core edge
   flat timing             R8       fail, shift-mode reset path          pass by hand, with the router's
                                    8.08 ns against a 7.5 ns bound,      extraction (table below)
                                    and hold before the tree
   skew across the levels  14.4     cannot run without a tree            fail by hand at the slow corner
                                                                         (below)
   summed drop of the      13.1     not run                              not run
   digital rails
   ======================  =======  ===================================  ===================================

Flat timing and the skew report as written read the sign-off command's
extraction of each level, and the top has not yet been through it.
Both were therefore run by hand with the same scripts on the netlists
and the extraction of the flow's final layouts. Flat timing met at
every mode and corner, with every net annotated, as below. Boundary
paths pass through a partition port, and converter paths through the
converter's data pins.

.. table:: Flat timing of the final layouts, router's extraction (ns)

   =====  ======  =======  =======  ==========  ==========  ==========  ==========
   Mode   Corner  Setup    Hold     Converter   Converter   Boundary    Boundary
                                    setup       hold        setup       hold
   =====  ======  =======  =======  ==========  ==========  ==========  ==========
   func   slow    +0.231   +0.129   +3.844      +0.444      +0.929      +0.573
   func   fast    +0.812   +0.048   +4.380      +0.554      +2.437      +0.236
   shift  slow    +0.528   +0.129   +36.344     +0.444      +12.263     +0.573
   shift  fast    +0.812   +0.048   +36.880     +0.554      +16.779     +0.236
   =====  ======  =======  =======  ==========  ==========  ==========  ==========

In mode ``shift`` the reset tree from ``rst_n`` into the partitions
takes 7.52 ns against its 20 ns bound. Paths across the partition
boundary meet with 0.93 ns to spare at the slow corner, so the
partition's port delays of section 14.4 hold in the flat design.

The skew report compares the clock at the partition's port registers
with the top's registers on the same paths. At the fast corner every
partition is within 0.090 ns. At the slow corner ``u_axis0`` and
``u_axis1`` are within 0.142 ns, but ``u_axis2`` reaches 0.182 ns and
``u_axis3`` 0.218 ns, against the report's limit of 2% of the period
(0.150 ns). Both lie within the 0.30 ns of section 14.4, and flat timing
meets, but the report fails as it stands.

15.4 Not yet run
----------------

The items below have not been run on the final layouts: the flat timing
and skew targets on the sign-off command's extraction, the summed
static drop of the digital rails, the remaining sign-off groups of
section 15.2, and LVS of the VSS join between the converter and the
digital grid. The placement of the capture registers and the strobe
synchronizer (section 12.3) is open.

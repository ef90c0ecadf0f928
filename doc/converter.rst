.. ==================================================================
.. converter.rst               Beat converter data sheet and views
.. ==================================================================

==========================
Beat converter data sheet
==========================

1 Design
========

The beat converter ``beat_converter`` is the analog team's macro that
digitizes the five heterodyne beats of the phase meter. At every rising
edge of ``clk`` it samples the reference beat and the four measurement
beats, and it delivers all five as 12-bit two's complement samples on
one 60-bit bus. It has its own 1.2 V analog rail, VDDA, and shares VSS
with the digital logic. The top level ``phase_meter`` holds one
instance, ``u_converter``, centered on its south edge.

The analog team supplies a data sheet only. The figures in sections 2
to 4 are that data sheet's. The outline, the pin positions and the pin
loads of section 5 are assumptions made for the project's own views,
which the floorplan and the timing use until the macro is delivered.

The main figures are listed below.

.. table:: Main figures

   ==============================  =========================================
   Figure                          Value
   ==============================  =========================================
   samples                         5 x 12 bits each cycle, two's complement
   clock                           ``clk``, 133.33 MHz (7.5 ns)
   latency                         2 cycles from the sampling edge
   output valid after the edge     2.4 ns at most, at every corner
   output held after the edge      0.7 ns at least, at every corner
   analog supply                   VDDA, 1.2 V, 45 mA
   outline (assumed)               720 x 360 um, 0.259 mm2
   ==============================  =========================================

2 Function
==========

The converter takes all five samples at the rising edge of ``clk`` at
its clock pin, called its sampling edge. The sample taken at edge E is
driven after edge E+2 and is replaced after edge E+3. Every instant in
the phase meter counts from the sampling edge, so each path subtracts
this latency of 2 cycles together with its own register stages.

The samples lie on ``sample_data`` as below. Bit 0 of ``beat_p`` and
``beat_n`` is the reference beat, and bits 1 to 4 are the measurement
beats of axes 0 to 3.

.. table:: Sample word

   ===========  ==========  ==================================
   Bits         Beat        Analog inputs
   ===========  ==========  ==================================
   11:0         reference   ``beat_p[0]``, ``beat_n[0]``
   23:12        axis 0      ``beat_p[1]``, ``beat_n[1]``
   35:24        axis 1      ``beat_p[2]``, ``beat_n[2]``
   47:36        axis 2      ``beat_p[3]``, ``beat_n[3]``
   59:48        axis 3      ``beat_p[4]``, ``beat_n[4]``
   ===========  ==========  ==================================

The behavioral model (``tb/beat_converter_model.sv``) has the same
ports and latency. It is fed from the testbench's data and ignores the
analog inputs.

3 Timing
========

3.1 Outputs
-----------

Both output figures count from the rising edge at the converter's own
clock pin and hold at every corner. A sample driven after edge E+2 is
valid from 2.4 ns after that edge until 0.7 ns after edge E+3, so the
top's capture register loads it at edge E+3.

The timing views give each output two arcs from ``clk``, one at 2.4 ns
for the late arrival and one at 0.7 ns for the early arrival. Their
delays are flat for loads up to 200 fF, the pins' maximum capacitance,
so the figures hold over that whole range. The output transitions are
those of a ``sg13g2_buf_4`` at each corner, from 32 ps at no load to
322 ps at 200 fF at the slow corner.

3.2 Margins at the capture registers
------------------------------------

The capture registers lie within 100 um of the digital pins. With 5%
derates the late arrival is 2.52 ns and the early arrival 0.665 ns. The
margins below are taken with ideal clocks and no wire, against a
``sg13g2_dfrbpq_1`` capture register with 0.25 ns setup and 0.05 ns
hold uncertainty.

.. table:: Capture margins

   ========  ==============================  ===========  ==========
   Corner    Setup margin                    Setup (ns)   Hold (ns)
   ========  ==============================  ===========  ==========
   slow      7.5 - 0.25 - 2.52 - 0.21        4.52         0.68
   typical   7.5 - 0.25 - 2.52 - 0.125       4.61         0.66
   fast      7.5 - 0.25 - 2.52 - 0.077       4.65         0.64
   ========  ==============================  ===========  ==========

The clock may therefore reach ``u_converter/clk`` at most 0.64 ns
before it reaches the capture registers, plus the delay of the data
wire, or hold fails at the fast corner. A later clock at the converter
costs setup slack only, of which 4.5 ns remain.

3.3 Inputs
----------

``clk`` is the only timed input. Its pin load is assumed to be 5 fF,
and it has no timing check of its own. ``beat_p`` and ``beat_n`` are
analog. They are wired straight from the top's ports to the macro and
carry no timing.

4 Power
=======

VDDA supplies the converter alone and draws 45 mA, which the timing
views give as static power on VDDA at the corner's voltage (48.6 mW at
1.08 V, 54.0 mW at 1.20 V and 59.4 mW at 1.32 V). The converter's VSS
is the digital VSS, joined in metal.

The analog rail may drop 2% at 45 mA, and the top's share of 1.5%
binds. The straps and their widths are derived in the specification,
section 13.2. The supply pins are sized for straps of the specified
30 um minimum width, with 10 um of margin. A strap must stay within
the width of its pin, because the TopMetal1 obstruction begins 1.64 um
beyond the pin and a supply wire in it is a short.

5 Physical design
=================

5.1 Outline and orientation
---------------------------

The outline is assumed to be 720 x 360 um. The macro is placed in its
own orientation only (R0), with its digital pins facing north into the
core. A mirror would reverse the order of its pin groups against the
partitions above them, so the abstract allows none. A keep-out ring of
30 um around it holds no cells, and no signal wire crosses the macro or
the ring except its own nets.

Every routing layer from Metal1 to TopMetal2 is obstructed over the
whole outline. The obstruction leaves each pin shape clear by the
layer's minimum spacing (0.21 um on Metal2, 1.64 um on TopMetal1), so
that pins are reached from outside the outline only.

5.2 Pins
--------

All signal pins are Metal2 rectangles of 0.30 x 1.00 um that touch the
outline, with their centers on multiples of 0.48 um from the macro's
origin. An x position of the origin on a multiple of 0.48 um therefore
puts every signal pin on a Metal2 track. The supply pins are TopMetal1
rectangles of 40 x 10 um.

The digital pins are grouped on the north edge in the order of the
partitions above them, with the reference sample and the clock in the
middle. Within a group the bits rise from west to east at a pitch of
2.88 um. The analog pins form one pair for each beat on the south
edge, ``beat_p`` 1.44 um west and ``beat_n`` 1.44 um east of the pair's
center, in the same order as the groups on the north edge. The pins
are listed below, with x in um from the macro's origin.

.. table:: Pins

   ==============================  ======  =====  =========  ==================  ======================
   Pin                             Dir     Edge   Layer      x                   Use
   ==============================  ======  =====  =========  ==================  ======================
   ``sample_data[23:12]``          out     north  Metal2     56.16 to 87.84      axis 0 sample
   ``sample_data[35:24]``          out     north  Metal2     200.16 to 231.84    axis 1 sample
   ``sample_data[5:0]``            out     north  Metal2     339.84 to 354.24    reference sample, low
   ``clk``                         in      north  Metal2     360.00              sampling clock
   ``sample_data[11:6]``           out     north  Metal2     365.76 to 380.16    reference sample, high
   ``sample_data[47:36]``          out     north  Metal2     488.16 to 519.84    axis 2 sample
   ``sample_data[59:48]``          out     north  Metal2     632.16 to 663.84    axis 3 sample
   ``VSS``                         ground  south  TopMetal1  100 to 140          ground
   ``VDDA``                        power   south  TopMetal1  180 to 220          analog supply
   ``beat_p[1]``, ``beat_n[1]``    in      south  Metal2     310.56, 313.44      axis 0 beat
   ``beat_p[2]``, ``beat_n[2]``    in      south  Metal2     334.56, 337.44      axis 1 beat
   ``beat_p[0]``, ``beat_n[0]``    in      south  Metal2     358.56, 361.44      reference beat
   ``beat_p[3]``, ``beat_n[3]``    in      south  Metal2     382.56, 385.44      axis 2 beat
   ``beat_p[4]``, ``beat_n[4]``    in      south  Metal2     406.56, 409.44      axis 3 beat
   ``VDDA``                        power   south  TopMetal1  500 to 540          analog supply
   ``VSS``                         ground  south  TopMetal1  580 to 620          ground
   ==============================  ======  =====  =========  ==================  ======================

The clock pin has 5.76 um of free edge on either side. The antenna
figures in the abstract are assumed as well: a gate area of 0.32 um2 on
each input and a diffusion area of 1.41 um2 on each output, those of a
``sg13g2_buf_4``.

6 Views
=======

The project's views of the converter are listed below. The abstract
and the pin netlist are written by ``views/make_converter_views.py``
from one pin plan, and the GDS stub is drawn from the abstract, so all
three carry the same pins.

.. table:: Converter views

   ====================================  ===================================================
   File                                  Content
   ====================================  ===================================================
   ``views/beat_converter.lef``          abstract: outline, pins, obstructions
   ``views/beat_converter_slow.lib``     timing and power, slow_1p08V_125C
   ``views/beat_converter_typ.lib``      timing and power, typ_1p20V_25C
   ``views/beat_converter_fast.lib``     timing and power, fast_1p32V_m40C
   ``views/beat_converter.cdl``          pin netlist for LVS, without devices
   ``views/make_converter_gds.py``       writes the GDS stub into a build folder
   ``tb/beat_converter_model.sv``        behavioral model
   ====================================  ===================================================

The GDS stub holds the outline on the kit's prBoundary layer (189/4)
and each pin as metal, pin shape and label (for example Metal2 on
10/0, 10/2 and 10/25). It holds no devices. The kit's pin rules require
the metal under each pin shape.

7 Checks of the views
=====================

The checks below were run on the views as committed. Their results are
listed below.

.. table:: Checks of the views

   ==========================================  ==============================================
   Check                                       Result
   ==========================================  ==============================================
   abstract read with the kit's technology     no warning in the timer or the router
   LEF
   Liberty at three corners, in the timer,     pins and buses as in the abstract, arcs of
   synthesis and the router                    2.52 ns late and 0.665 ns early with derates
   routing of all 71 signal pins to 60         routed with no DRC marker and no antenna
   registers and 10 ports, in a small die      violation, no wire inside the outline beyond
                                               the pins, also with the origin off the track
                                               grid
   kit's KLayout DRC on the GDS stub alone     no marker, extra rules included, density
                                               rules left out
   kit's density rules on the GDS stub alone   fail, as expected of a stub without metal
   ==========================================  ==============================================

The density rules are left out because the stub holds only its pins.
The delivered macro must meet them with its own metal and fill. LVS of
the stub was not run on its own, since it holds no devices to compare.
It is compared at its pins in the top's LVS.

.. ------------------------------------------------------------------
.. route_top_6.rst             Top interface logic placed by the plan
.. ------------------------------------------------------------------

==================================
Run route-top-6: top placement
==================================

1 Result
========

Run route-top-6 rebuilt the top from synthesis to a merged GDS with
the converter's capture registers, the reference channel and the strobe
synchronizer placed where the specification puts them. The partition
is that of run route-axis-4 and was not rebuilt. The top was
synthesized again from the RTL of commit 8125b69 (test-mode reset
multiplexer), so its netlist differs slightly from route-top-5.

The final layout meets setup and hold with no slew, capacitance or
router violation. The first global route has fewer overflowed tracks,
but the last incremental route of the stage has more, and the clock
report across the levels fails at the slow corner by up to 33 ps.

2 Causes and fixes
==================

2.1 Converter capture registers
-------------------------------

In route-top-5 the placer pulled the 60 registers on
``u_converter/sample_data`` toward their loads in the partitions, 337
to 758 um from their converter pins. The converter's 0.7 ns hold and
2.4 ns valid time are budgeted with no wire. ``flow/phase_meter/regions.tcl``
now finds each register from its converter pin and fixes it in the
first three rows north of the keep-out ring, four to a row, over its
own group of twelve pins. They are fixed (FIRM) rather than marked
dont_touch, because a dont_touch instance takes no new connection:

.. code-block:: text

   [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance
   converter_sample\[12\]$_DFF_P_

The scan stitch would stop there, and the tree builder likewise.

2.2 Reference channel
---------------------

The reference channel and its accumulator take an exclusive fence just
north of the capture rows, as wide as the ring, sized to half density.
Synthesis names the registers by module but not the gates between
them, so the fence also takes each cloud of gates of which it owns
more than half the registers. The reference cloud gained about 1,500
gates this way.

2.3 Strobe synchronizer
-----------------------

The two stages stood 1.5 mm apart (x = 484 and 2,011 um). The strobe
pin is now placed on the west edge 60 um under the partitions, and
both stages and the edge register share a 48 x 30 um fence beside it.
The net between the stages is marked dont_touch after the chains are
stitched (``synchronizer.tcl``), so that no repair buffers it.

2.4 Global-route overflow
-------------------------

The congestion map of route-top-5 showed two columns of Metal2
overflow beside the upper capture bank: one 40 um west of it and one
in the 11 um strip between it and the east die edge. Both carry wires
from the band between the banks up to the position pins above it. The
partitions' channel mouths held the rest.

The ``pos_`` pins are now held to the east edge above the upper bank,
and the ``cfg_`` and ``rsp_`` pins to the 240 um just under the
partitions. The strip beside the bank still carries the read data up
to the output register, so 18 of the overflowed edges remain there.
The ECO's reroute, which had overflowed most, now leaves 4 tracks.

2.5 Layouts tried and left
--------------------------

Two other layouts were built in a scratch folder and not kept:

- Fences of their own for the capture buffer logic (the band between
  the banks and a strip west of them, at a third of its area) and for
  the decoder (against the east edge). The decoder's gates are not
  named by module and belong to clouds shared with the top registers,
  so they stayed outside its fence. Global routing overflowed by 5,759
  tracks and setup missed by 4.12 ns at the capture banks' inputs.
- The ``pos_`` pins between the two banks, facing the read registers.
  The band's own wiring then overflowed by 93 tracks on 60 edges at
  the end of the stage, against 57 on 40 before.

The decoder and the capture buffer logic are therefore placed as the
placer leaves them: the capture logic around the banks in the
south-east (centroid at 3,274, 511 um), and the decoder under
``u_axis2`` and ``u_axis3`` (centroid at 2,599, 1,068 um), not yet by
the east edge.

2.6 Skew limit across the levels
--------------------------------

``scripts/clock_report.tcl`` held the skew between the top's launch
registers and the partitions' port registers to 2% of the period
(0.150 ns). The specification allows 0.30 ns between the levels, and
sign-off's own rule for port registers allows 2% of the period or
300 ps of the mean. The limit is now the larger of 2% of the period and
0.30 ns. The bad input (a placed design timed with a propagated clock)
still fails it:

.. code-block:: text

   CLOCK SKEW u_axis3    59.689 limit  0.300 FAIL
   CLOCK REPORT FAIL

3 Before and after
==================

The table below compares the final layouts of route-top-5 and
route-top-6. Distances run from the converter pin to the register's
origin, Manhattan. Overflow is given for the first global route, the
last incremental route of that stage and the ECO's reroute.

.. table:: Top before and after

   ========================================  ================  ================
   Figure                                    route-top-5       route-top-6
   ========================================  ================  ================
   WNS, slow (ns)                            +0.231            +0.079
   TNS (ns)                                  0.000             0.000
   hold, fast (ns)                           +0.078            +0.060
   slew, capacitance misses                  0, 0              0, 0
   cells                                     17,413            17,376
   utilization                               0.560             0.560
   overflow, first route (tracks, edges)     59, 43            41, 23
   overflow, end of stage (tracks, edges)    57, 40            68, 52
   overflow, ECO reroute (tracks, edges)     72, 55            4, 4
   router violations, route and ECO          0, 0              0, 0
   capture registers to their pins (um)      337 to 758        34 to 86
   strobe synchronizer stages apart (um)     1,527             17
   ========================================  ================  ================

The worst setup paths still run from the capture banks' read ports to
their read registers. The tree builder reports latencies of 1.34 to
2.96 ns and 423 ps between registers by the timer.

4 Checks
========

The project's checks were run on the final layout as below. The
partition's netlist and parasitics are sign-off's extraction of
route-axis-4. For the top, no sign-off run was made, so flat timing and
the clock report read the flow's own final netlist and its one
extraction, at both corners.

.. table:: Checks on route-top-6

   =====================  =======  ==================================================
   Check                  Result   Figures
   =====================  =======  ==================================================
   check-floorplan        pass     utilization 0.560, channels 30.24 um, converter
                                   centred, no other net over the ring, chains of
                                   559 and 560
   check-flat-timing      pass     func slow setup +0.079 ns, func fast hold +0.023
                                   ns, converter hold +0.58 ns, partition ports
                                   setup +1.13 ns
   check-clocks, slow     fail     skew 0.318, 0.333, 0.306, 0.271 ns for
                                   ``u_axis0`` to ``u_axis3``, limit 0.300
   check-clocks, fast     pass     skew 0.114, 0.119, 0.103, 0.100 ns
   check-clocks-bad       pass     bad input fails, as it must
   check-scan             pass     partition chains of 662 and 663, top chains of
                                   3,207 to 3,212 through all four partitions
   check-ir-analog        pass     VDDA drop 0.494 mV (0.041%), limit 2.0%
   check-ir-digital       error    reads sign-off's report of the top, which was
                                   not run on this layout
   =====================  =======  ==================================================

At the slow corner the partitions' port registers are clocked 0.10 to
0.13 ns after the mean of the top registers that feed them (3.03 to
3.10 ns against 2.96 ns), and those top registers spread over 0.25 ns.
Before, on sign-off's extraction of route-top-5, the same report read
0.161, 0.140, 0.201 and 0.248 ns.

5 Not done or not checked
=========================

- The top's tree was not rebalanced toward the partitions' insertion
  delay. The cross-level skew at the slow corner is over the limit.
- The decoder is not by the east edge, and the capture buffer logic has
  no fence (section 2.5).
- The overflow beside the upper capture bank is reduced at the first
  route but not cured.
- The sign-off command was not run on this layout. Flat timing and the
  clock report use the flow's nominal extraction for the top at both
  corners, not sign-off's corner extractions.
- The digital rails' static drop could not be checked (no sign-off
  report), and the four-state run was not rerun.

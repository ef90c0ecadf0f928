.. ------------------------------------------------------------------
.. route_top.rst               Top level from placement to GDS
.. ------------------------------------------------------------------

======================================
Runs route-top-1 to route-top-5: top
======================================

1 Result
========

Run route-top-5 took the top from synthesis to a merged GDS in about
2.5 minutes on four threads, with the partition's routed views of run
route-axis-4 and the outline of ``outline_56.rst``. The tree drives the
converter's clock pin, the capture banks, the top registers and the
four partitions' clock pins. It balances the partitions' pins against
the insertion delay in their timing views (1.72 to 1.82 ns).

.. table:: Top by stage, run route-top-5

   =======================  =========  =======  =========  ======  ===========
   Stage                    WNS (ns)   TNS      Hold (ns)  Cells   Utilization
   =======================  =========  =======  =========  ======  ===========
   detailed placement       +0.072     0.000    -0.069     14,665  0.557
   clock tree and repair    +0.486     0.000    +0.100     15,274  0.558
   global route             +0.260     0.000    +0.103     16,733  0.560
   detailed route, fill     +0.233     0.000    -0.044     16,741  0.560
   ECO, final               +0.231     0.000    +0.078     17,413  0.560
   =======================  =========  =======  =========  ======  ===========

The worst setup paths run from the capture banks' read ports to their
read registers (+0.23 ns). Global routing left 57 tracks over the
adjusted capacity on 40 edges of Metal2, with free tracks on each, and
detailed routing left no violation. The ECO found 12 hold misses,
added 264 hold buffers and rerouted 875 nets, again without violation.
Antenna repair left no net or pin violation. No slew or capacitance
limit is broken. The floorplan check passes: utilization 0.560,
channels of 30.24 um, the converter centred, no net but its own over
the converter or its ring, chains of 559 and 560 own flops.

The converter's samples are captured with 3.84 ns of setup slack at the
slow corner and 0.55 ns of hold slack at the fast corner, on its own
Liberty views. The clock reaches ``u_converter/clk`` 0.18 ns after the
capture registers (3.39 against 3.21 ns at the slow corner). An early
clock at the converter would eat into hold, which allows it about
0.64 ns ahead of the registers.

.. table:: Clock tree of the top, run route-top-5

   ========================================  =====================
   Figure                                    Value
   ========================================  =====================
   sinks (registers, macros, partitions)     2,256
   clock buffers                             663
   latency, own registers to partitions      1.67 to 3.40 ns
   skew between registers, by the timer      424 ps
   largest slew at a register                85 ps
   ========================================  =====================

2 Failures and fixes
====================

2.1 Beat inputs under the converter
-----------------------------------

Runs route-top-1 and its repeat stopped in global routing:

.. code-block:: text

   [WARNING GRT-1285] 20 nets must cross the edge of the area from
   (1519.2, 0.0) to (2052.0, 43.2) um, but at these settings the router
   counts 0 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The beat inputs enter below the converter, inside the keep-out ring,
where every layer but Metal2 is closed. The first floorplan also closed
Metal2 over the converter's body, and the flow's port buffering had
put a buffer on each beat input outside the ring, so each net had to
leave the closed band. Metal2 is now open over the converter, whose
band Metal3 seals from other nets, the beat nets are marked don't-touch,
and each beat pin is placed straight below its converter pin.

2.2 Chain end behind a lockup latch
-----------------------------------

Each chain ran through u_axis0 to u_axis3 with a lockup latch after
every partition. The last latch drives ``scan_out``, whose func budget
is 3.0 ns outside. Opened on the falling edge, it leaves
3.75 - 3.0 - 0.25 = 0.5 ns for the latch and the wire:

.. code-block:: text

   3.75  clock clk (fall edge)
   7.18  u_axis3__lockup_2/GATE_N   (clock latency 3.43 ns)
   7.55  u_axis3__lockup_2/Q
   7.69  scan_out[2] (out)
   7.41  data required time         (mean latency 3.10 ns)
  -0.28  slack (VIOLATED)

Beside u_axis3 the latch missed by 0.65 ns at placement, because the
wire to the west edge follows it. Moved to the west edge it met in
route-top-3 by 9 ps and missed in route-top-4 by 0.28 ns, depending on
the skew at the latch. The last partition now drives the port
straight, a full cycle from its last flop, and latches stand only
between partitions, where the next partition's hold needs them. The
scan chains' length in flops is unchanged.

2.3 Capture bank pins
---------------------

Route-top-3 closed timing but left one slew miss at a capture bank's
data input (0.62 ns against 0.60) and one capacitance miss at a read
output (0.07 pF against 0.06). Rows ended 30.24 um from every macro,
which kept the bank's read registers away from its pins. The capture
banks now keep rows up to their 10 um halo, and the ECO mends slew and
capacitance after its hold repair, since the delay cells in front of
the SRAMs had caused the slew miss.

.. table:: Top before and after

   =======================  ============  ============  ============
   Figure                   route-top-3   route-top-4   route-top-5
   =======================  ============  ============  ============
   final WNS (ns)           +0.009        -0.284        +0.231
   final TNS (ns)           0.000         -1.287        0.000
   final hold (ns)          +0.096        +0.004        +0.078
   slew, capacitance        1, 1          0, 0          0, 0
   utilization              0.557         0.557         0.560
   core (um)                3,728.64 x    3,728.64 x    3,719.04 x
                            2,332.26      2,332.26      2,324.70
   =======================  ============  ============  ============

3 Sign-off timing
=================

The sign-off command's slack, electrical and clocks checks were run on
the final layout of route-top-5 with ``signoff/phase_meter.toml``, and
all three passed. They time the partitions and the converter by their
Liberty views.

.. table:: Sign-off figures of the top

   ==============================  ===========
   Figure                          Value
   ==============================  ===========
   setup slack, func, slow         +0.132 ns
   hold slack, func, fast          +0.081 ns
   clock latency (slow)            3.47 ns
   clock skew                      368 ps
   port skew                       141 ps
   clock slew                      54 ps
   ==============================  ===========

4 Pictures and repeat
=====================

``layout_axis.png`` and ``layout_phase_meter.png`` in this folder are
drawn by ``make pictures`` (``scripts/picture.tcl``) from the final DEFs
of route-axis-4 and route-top-5. A second build of both levels from
the same sources in another build folder gave the same figures to the
last digit.

5 Checks seen failing
=====================

The floorplan check was run once on each level with a wire added to
its final DEF. It reported ``signal wires on ['TopMetal1'], above
Metal5`` on the partition and ``1 nets routed over the converter
keep-out`` on the top, and failed both.

6 Not checked
=============

The top is timed with the partition's Liberty views, which leave out
paths inside the partition. The other sign-off groups (DRC, LVS,
antennas, grid, static IR drop), the analog rail's drop, flat timing
across the levels and the skew report across both levels were not run. The VSS join of the converter to the digital
grid (a TopMetal2 strap across the ring's south band with 480 vias
at 6 crossings) has not been checked by LVS.

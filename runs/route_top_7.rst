.. ------------------------------------------------------------------
.. route_top_7.rst             Top clock tree balanced across the levels
.. ------------------------------------------------------------------

======================================
Run route-top-7: top clock tree skew
======================================

1 Result
========

Run route-top-7 rebuilt the top from placement to a merged GDS with a
tighter clock tree. The netlist is that of route-top-6, and the
partition is that of run route-axis-4, which was not rebuilt. The
project's clock report now passes at both corners, with at most
0.150 ns between the top registers and the partitions' port registers
against the limit of 0.30 ns. Setup and hold slack both improved, and
routing left no violation.

2 Cause and fix
===============

2.1 Cause
---------

The report pairs every top register on a partition path with the port
registers that it feeds or that feed it, and takes the widest pair.
On route-top-6 at the slow corner the port registers sat at 3.06 to
3.13 ns, while the top registers on those paths spread from 2.80 to
3.05 ns:

.. code-block:: text

   CLOCK GROUP u_axis1 top side          267    2.798    2.962    3.047    0.249
   CLOCK GROUP u_axis1 port regs         268    3.075    3.095    3.131    0.055
   CLOCK SKEW u_axis1     0.333 limit  0.300 FAIL

Two effects add up. The tree builder balances each partition pin
against the insertion delay in the partition's timing view, which is
about 0.1 ns short of what flat timing finds with the partition's
sign-off extraction, so the port registers come late. Routing then
widens the top registers' spread from 0.12 ns after the tree to
0.25 ns. The earliest of them are the reference accumulator's and the
strobe synchronizer's output registers, which feed all four
partitions.

2.2 Fix
-------

The top now builds its tree with a skew bound of 0.08 ns and a leaf
slew of 60 ps, set in ``flow/phase_meter/config.mk``. The partition
keeps the common settings. With the tighter bound the tree balances
the partitions' registers with the top registers to within 0.05 ns on
average. The sharper leaves leave routing less to add, so the top
registers on partition paths spread over 0.18 ns once routed:

.. code-block:: text

   CLOCK GROUP u_axis1 top side          267    4.292    4.349    4.473    0.181
   CLOCK GROUP u_axis1 port regs         268    4.376    4.396    4.431    0.055
   CLOCK SKEW u_axis1     0.139 limit  0.300 PASS

The price is a deeper tree. It has 693 buffers in place of 543, and
its insertion delay at the slow corner is about 1.4 ns longer (2.76 to
4.45 ns, against 1.34 to 2.96 ns). Port budgets count from the mean
clock arrival, so they do not move with it.

2.3 Trees tried
---------------

Each setting was judged first by the clock report on the tree stage's
database, with placement estimates, and then routed to the final
layout in a scratch folder. The three that were not kept are runs
route-top-7a to route-top-7c in the table of runs. The table below lists the worst skew over
the four partitions at the slow corner. Bounds of 0.05, 0.10 and
0.12 ns built the same tree as 0.08 ns, and a bound of 0.30 ns gave
0.176 ns after the tree and was not routed.

.. table:: Tree settings tried on the route-top-6 placement

   ==============================  ===========  ===========  ========  =========  =====================
   Setting                         Skew, tree   Skew, final  WNS (ns)  Hold (ns)  Other misses
   ==============================  ===========  ===========  ========  =========  =====================
   bound 0.15 ns (route-top-6)     0.269        0.333        +0.079    +0.060     none
   bound 0.08 ns                   0.119        0.248        +0.299    +0.063     1 capacitance
   bound 0.08 ns, leaves 50 ps     0.134        0.212        +0.138    +0.010     1 capacitance
   bound 0.08 ns, leaves 60 ps     0.149        0.150        +0.467    +0.102     none (kept)
   bound 0.08 ns, leaves 70 ps     0.148        0.445        +0.408    +0.090     skew over the limit
   ==============================  ===========  ===========  ========  =========  =====================

The capacitance misses were on capture bank read pins
(``u_capture.u_capture_ram1.u_sram/A_DOUT[49]`` and ``[36]``), each by
less than 0.01 pF, after the ECO's reroute. The skew after the tree
did not foretell the routed skew: the tree with 70 ps leaves looked as
good as the kept one and failed once routed. The kept setting rests on
this single routed result.

2.4 Synthesis stamps by level
-----------------------------

The partition's synthesis stamp now covers only the files listed in
its design description, ``designs/axis.json``, and the top's covers
every RTL file. Before, a top-only edit resynthesized the partition.
With ``make -n final`` in a scratch clone, an edit of
``rtl/reset_synchronizer.sv`` now redoes the top alone, from synthesis
to the GDS, and an edit of ``rtl/axis_registers.sv`` redoes both
levels. Synthesized in that clone from its own files alone, the
partition's netlist is identical to that of route-axis-4. Its sources
have not changed since then, so its rewritten stamp in the main build
was dated back to its netlist, and the partition's stages were held
with ``make -o`` for this run.

3 Before and after
==================

The table below compares the final layouts of route-top-6 and
route-top-7. Overflow is given for the first global route, the last
incremental route of that stage and the ECO's reroute. Skews are those
of the project's clock report with the partition's sign-off
extraction.

.. table:: Top before and after

   ========================================  ======================  ======================
   Figure                                    route-top-6             route-top-7
   ========================================  ======================  ======================
   WNS, slow (ns)                            +0.079                  +0.467
   TNS (ns)                                  0.000                   0.000
   hold, fast (ns)                           +0.060                  +0.102
   slew, capacitance misses                  0, 0                    0, 0
   cells                                     17,376                  17,745
   utilization                               0.560                   0.562
   clock buffers                             543                     693
   insertion delay, slow (ns)                1.34 to 2.96            2.76 to 4.45
   largest leaf slew (ps)                    86                      58
   overflow, first route (tracks, edges)     41, 23                  41, 24
   overflow, end of stage (tracks, edges)    68, 52                  124, 90
   overflow, ECO reroute (tracks, edges)     4, 4                    47, 28
   router violations, route and ECO          0, 0                    0, 0
   skew, slow (ns), u_axis0 to u_axis3       0.318, 0.333,           0.145, 0.139,
                                             0.306, 0.271            0.150, 0.134
   skew, fast (ns), u_axis0 to u_axis3       0.114, 0.119,           0.080, 0.085,
                                             0.103, 0.100            0.074, 0.078
   ========================================  ======================  ======================

4 Checks
========

The project's checks were run on the final layout as listed below. The
partition's netlist and parasitics are sign-off's extraction of
route-axis-4. No sign-off run was made on the new top, so flat timing
and the clock report read the flow's own final netlist and its one
extraction at both corners.

.. table:: Checks on route-top-7

   =====================  =======  ==================================================
   Check                  Result   Figures
   =====================  =======  ==================================================
   check-floorplan        pass     utilization 0.562 at both levels, channels
                                   30.24 um, converter centred, no other net over
                                   the ring, top chains of 559 and 560
   check-flat-timing      pass     func slow setup +0.128 ns (was +0.079), func
                                   fast hold +0.035 ns (was +0.023), converter
                                   hold +0.542 ns (was +0.581), partition ports
                                   setup +1.001 ns (was +1.126)
   check-clocks, slow     pass     skew 0.145, 0.139, 0.150, 0.134 ns, limit 0.300
   check-clocks, fast     pass     skew 0.080, 0.085, 0.074, 0.078 ns
   check-scan             pass     partition chains of 662 and 663, top chains of
                                   3,207 to 3,212 through all four partitions
   check-ir-analog        pass     VDDA drop 0.494 mV (0.041%), limit 2.0%
   =====================  =======  ==================================================

With the partition's own final extraction in place of sign-off's, the
clock report reads 0.143, 0.150, 0.138 and 0.155 ns at the slow corner
and passes as well.

5 Not done or not checked
=========================

- The sign-off command was not run on this layout. Its clock slew,
  port skew and extraction may read differently from the flow's.
- The ECO's reroute now leaves 47 tracks of overflow on 28 edges,
  against 4 before, although detailed routing ends without violation.
- The deeper tree costs clock power, which was not measured.
- The digital rails' static drop (no sign-off report) and the
  four-state run (RTL unchanged) were not rerun.

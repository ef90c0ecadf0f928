.. ------------------------------------------------------------------
.. route_axis.rst              Partition from placement to GDS
.. ------------------------------------------------------------------

============================================
Runs route-axis-1 to route-axis-4: partition
============================================

1 Result
========

The partition now runs from synthesis through the clock tree, global
and detailed routing, the ECO and the final report to a merged GDS in
about 80 seconds on four threads. Run route-axis-4 is the RTL of commit
e86d6ed with the port budgets of commit 392b430, on the outline of
``outline_56.rst``. Slack is setup at the slow corner and hold at the
fast corner, with 5% derates and 0.25 ns setup uncertainty, on
extracted parasitics from detailed routing on.

.. table:: Partition by stage, run route-axis-4

   =======================  =========  =======  =========  ======  ===========
   Stage                    WNS (ns)   TNS      Hold (ns)  Cells   Utilization
   =======================  =========  =======  =========  ======  ===========
   detailed placement       +0.531     0.000    -0.259     26,938  0.550
   clock tree and repair    +0.531     0.000    +0.101     27,844  0.562
   global route             +0.417     0.000    +0.100     27,981  0.562
   detailed route, fill     +0.247     0.000    +0.048     27,983  0.562
   ECO, final               +0.247     0.000    +0.048     27,983  0.562
   =======================  =========  =======  =========  ======  ===========

Global routing ended without overflow, using 23.9% of the adjusted
capacity (37% on Metal2). Detailed routing left no violation, and no
antenna violation remained
after 14 diodes were added at global route. The tree has 2,653 sinks,
at most 8 on a leaf, with a latency of 1.72 to 1.82 ns and 97 ps of
skew by the tree builder's own figure (275 ps between registers by the
timer, derates included). No slew or capacitance limit is broken.

2 Failures and fixes
====================

2.1 Routed timing without wires
-------------------------------

In run route-axis-1 the routed partition read a WNS of +1.084 ns and a
hold of -0.203 ns, and its ECO repaired paths that later proved met.
The layout tool's extraction does not annotate the timer by itself:

.. code-block:: text

   [INFO LPN-0014] Timing and power see no wires until write_spef and
   read_spef bring them this extraction

Every script that times a routed database (stage report, ECO, hand-off
views) now writes the extraction to a SPEF and reads it back. The
figures of route-axis-1 after detailed routing are therefore not used.
Its areas were, to size the core (``outline_56.rst``).

2.2 Timestamp buffer read outputs
---------------------------------

Run route-axis-2, on the derived outline, routed with 13 capacitance
misses, all on the timestamp buffer's read outputs:

.. code-block:: text

   Pin                                    Limit     Cap   Slack
   u_timestamp_ram.u_sram/B_DOUT[4]        0.06    0.18   -0.12 (VIOLATED)
   u_timestamp_ram.u_sram/B_DOUT[7]        0.06    0.18   -0.11 (VIOLATED)

The macro's read outputs may drive 60 fF. The floorplan kept the
40 um channel between the timestamp buffer and the gain table free of
cells, so the read registers stood past the gain table's east end,
up to 400 um of wire away. The ECO's repair then buffered those nets,
which cannot meet a limit at the macro's own pin, and setup fell to
-0.506 ns.

The channel now keeps only the two 10 um halos as blockages, which
leaves about 20 um of rows in which the read and write registers sit at
the pins. The ECO runs each repair only when its kind of miss is
present, so a met design is no longer resized.

.. table:: Partition before and after

   =======================  ===============  ===============  ===============
   Figure                   route-axis-2     route-axis-3     route-axis-4
   =======================  ===============  ===============  ===============
   routed WNS (ns)          +0.407           +0.298           +0.247
   routed hold (ns)         +0.051           -0.007           +0.048
   capacitance misses       13               0                0
   final WNS (ns)           -0.506           +0.310           +0.247
   final hold (ns)          +0.051           +0.037           +0.048
   final utilization        0.561            0.564            0.562
   =======================  ===============  ===============  ===============

Run route-axis-4 took the RTL and SDC changes of commits e86d6ed and
392b430, which moved the cell count by under 0.3%.

3 Sign-off timing
=================

The sign-off command's slack, electrical and clocks checks were run on
the final layout of route-axis-4. With ``signoff/axis.toml`` as it
stands they stopped at once (``macro beat_converter: there is no file
(no lef given)``), because its converter entry names only the model.
They were run from a copy that names the converter's views as
``signoff/phase_meter.toml`` does, and all three passed.

.. table:: Sign-off figures of the partition

   ==============================  ===========
   Figure                          Value
   ==============================  ===========
   setup slack, func, slow         +0.129 ns
   hold slack, func, fast          +0.035 ns
   setup slack, shift, slow        +24.97 ns
   clock latency (slow)            1.75 ns
   clock skew                      91 ps
   port skew                       35 ps
   clock slew                      52 ps
   ==============================  ===========

Setup reads 0.12 ns worse than the flow's own figure, since sign-off
extracts with its slow-corner wire rules.

4 Not checked
=============

The other sign-off groups (DRC, LVS, antennas, grid, static IR drop)
and the flat timing across the levels were not run on this layout.

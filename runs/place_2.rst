.. ------------------------------------------------------------------
.. place_2.rst                 Both levels placed from current RTL
.. ------------------------------------------------------------------

================================
Runs place-axis-2, place-top-2
================================

1 Result
========

Both levels were synthesized again from the RTL as it stood and placed
with the fixed flow. The top read the partition's abstract written
from this placement, one corner for each session.

.. table:: Placed levels

   ====================  ============  ==============  ==================
   Figure                axis          phase_meter     Target
   ====================  ============  ==============  ==================
   Synthesized cells     25,694        13,047 own      17,000 and 13,000
   Registers             2,794         2,382
   WNS (slow)            -0.066 ns     +0.012 ns       -0.375 ns or better
   TNS (slow)            -0.066 ns     0.000 ns
   Hold (fast)           -0.270 ns     -0.092 ns       after the tree
   Placed cells          28,038        15,849
   Utilization           0.639         0.566           0.56
   Scan chains           4 x 698-699   4 x 595-596     3,500 at most
   Channels              --            30.24 um        40 um at most
   Floorplan check       FAIL (util.)  PASS
   ====================  ============  ==============  ==================

Both levels are within 5% of the period at the slow corner. At the top
each chain runs through its own segment and then through chain k of
u_axis0 to u_axis3, with a lockup latch after each partition; the top
count excludes the partitions' flops. The top's placed cells include
its seven macros.

2 Worst paths
=============

The partition's worst path is still the timestamp buffer's read port
to ``u_timestamp_ram.stored_data[15]`` through a bypass mux (-0.066 ns).
The top's worst setup endpoints are the scan outputs behind the lockup
latches (+0.01 ns) and the capture holding registers
(``u_capture.hold_data``, +0.01 ns).

3 Not checked
=============

Slack rests on placement parasitics and ideal clocks, and the top reads
the partition through its abstract, so these are estimates. No clock
tree, routing, flat timing across the levels or IR drop analysis has
been run. The converter's VSS pins reach the south edge on their own
straps and are not yet joined in metal to the digital VSS grid.

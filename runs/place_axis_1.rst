.. ------------------------------------------------------------------
.. place_axis_1.rst            First placement of the partition
.. ------------------------------------------------------------------

====================
Run place-axis-1
====================

1 Result
========

The partition went through floorplan, grid, scan swap, global
placement, chain stitching, repair and detailed placement. Slack is
read at the slow corner for setup and the fast corner for hold, with
5% derates and 0.25 ns setup uncertainty, on placement parasitics and
ideal clocks.

.. table:: Placed partition

   ==================  ==========  ======================
   Figure              Value       Target
   ==================  ==========  ======================
   WNS (slow)          -0.201 ns   -0.375 ns or better
   TNS (slow)          -0.201 ns
   Hold (fast)         -0.274 ns   repaired after the tree
   Cells               28,260
   Utilization         0.644       0.56
   Scan chains         4 x 714
   ==================  ==========  ======================

This run placed the first synthesized netlist. A later synthesis of
newer RTL did not reach the layout, because the flow treated the copied
netlist as up to date (``ci_axis_1.rst``).

2 Worst paths
=============

The worst setup path runs from the timestamp buffer's read port to
its read register, through three wire buffers and a bypass mux:

.. code-block:: text

   5.72  u_timestamp_ram.u_sram/B_DOUT[15] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   6.22  wire6201/X (sg13g2_buf_1)
   6.61  max_cap5943/X (sg13g2_buf_1)
   6.85  rebuffer3150/X (sg13g2_buf_2)
   6.95  _24448_/Y (sg13g2_a22oi_1)
   7.03  u_timestamp_ram.stored_data[15]/D
  -0.11  slack (VIOLATED)

The read access takes 5.72 ns of the period. The bypass mux stands
between the macro pins and the register, which the memory rules do not
allow. The worst hold paths end at the gain table's data pins (0.36 ns
library hold), which the hold repair after the tree will pad.

3 Open
======

Utilization misses the 0.56 band because the partition is 1.5 times
its estimate (``synth_first.rst``). The bypass in the timestamp buffer's
read path belongs after its register.

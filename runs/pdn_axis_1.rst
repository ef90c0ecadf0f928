.. ------------------------------------------------------------------
.. pdn_axis_1.rst              Partition grid with Metal5 core straps
.. ------------------------------------------------------------------

====================
Run pdn-axis-1
====================

1 Failure
=========

The first partition grid had Metal1 rails, horizontal Metal5 straps at
a 30.24 um pitch across the whole core, and vertical TopMetal1 straps.
The grid generator stopped before placement: it found the VSS rails
of the whole logic area left without a connection upward and could
not repair them. VDD was connected.

2 Cause and fix
===============

Metal1 rails and Metal5 straps are both horizontal, so they never
cross, and the rails can reach TopMetal1 only through a via stack.
Where a Metal5 strap lies over the rails, the stacks of the other net
are blocked. Moving the Metal5 straps to mid-row did not help.

The Metal5 straps were taken out of the core grid. The rails now drop
straight from the TopMetal1 straps (4.0 um wide, 50.4 um pitch), and
Metal5 straps (2.2 um wide, 15.12 um pitch) lie only over the SRAMs,
in a macro grid that joins them to the SRAMs' Metal4 pins below and to
TopMetal1 above.

.. table:: Grid before and after

   ============================  ================  ================
   Item                          Before            After
   ============================  ================  ================
   Metal5 straps                 whole core        over SRAMs only
   Rails joined to               Metal5            TopMetal1
   Grid built                    no (VSS open)     yes
   ============================  ================  ================

3 Not checked
=============

Static IR drop of the new grid has not been analysed.

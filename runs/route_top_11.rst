.. ------------------------------------------------------------------
.. route_top_11.rst            Top global routing without overflow
.. ------------------------------------------------------------------

============================================
Run route-top-11: top global-route overflow
============================================

1 Result
========

Run route-top-11 rebuilt the top from its floorplan to a merged GDS.
The netlist is that of route-top-10, and the partition's layout is
that of route-axis-4, rebuilt byte for byte. Global routing of the top
now ends with no gcell edge over its adjusted capacity, both at the end
of the route stage and after the ECO's reroute, where route-top-10
left 125 tracks on 91 edges and 9 tracks on 9 edges. The partition's
global routing ended without overflow in both runs. Detailed routing
ends without violation, and setup and hold are met.

2 Causes and fixes
==================

2.1 Where the overflow lay
--------------------------

The congestion report of route-top-10's last incremental route was
read edge by edge against the placed DEF. The table below sums the
overflowed tracks by area of 200 by 100 um. Four areas beside the upper
capture bank held 107 of the 125 tracks, all on vertical edges.

.. table:: Overflow of route-top-10 at the end of the route stage

   ============  ===========  ===========  ========================================
   Direction     x (um)       y (um)       Tracks
   ============  ===========  ===========  ========================================
   vertical      3,200-3,400  200-400      55, over the upper bank
   vertical      3,600-3,800  200-400      52, the strip east of the banks
   vertical      2,800-3,600  200-400      6, at the upper bank's pin row
   horizontal    1,400-3,000  500-1,200    11, along the partitions' pin edge and
                                           at the reference fence
   vertical      3,000-3,200  1,100-1,200  1, under ``u_axis3``
   ============  ===========  ===========  ========================================

The capacity of each edge tells the layer. Edges over the bank had a
capacity of 1, the single TopMetal1 track that the grid's straps and
the adjustment leave in a 7.2 um column, and each carried two nets.
Edges in the strip had a capacity of 24 (Metal2, Metal4 and TopMetal1
in 8.64 um) and carried 25 to 27 nets. The pictures below show the
edges over the die before and after (``scripts/congestion_map.py``).

.. image:: congestion_route_top_10.png
   :alt: route-top-10, overflowed edges at the end of global routing

.. image:: congestion_route_top_11.png
   :alt: route-top-11, no overflowed edge at the end of global routing

2.2 Capture banks
-----------------

The banks' read data is registered in the band between the banks and
leaves for the position pins on the east edge above the upper bank.
With the banks 1.92 um from the core's east edge, every such wire had
to climb the upper bank's 119 um height in the 11.4 um strip between
the bank and the die edge, or cross the bank on TopMetal1, or go round
its west end 784 um away. The banks now stand 40.32 um further west,
and the channel between them and the edge lies inside their placement
blockage, so it holds wires only (``flow/phase_meter/floorplan.tcl``).
This alone took the end of the stage from 125 tracks on 91 edges to
10 on 10, in a scratch build judged at global route.

2.3 Pin rows and the reference fence
------------------------------------

The rest lay at the banks' Metal2 pin rows, where up to six pins fall
in one 7.2 um column, along the partitions' pin edge, and at the edges
of the reference fence, each one track over. The top held back 65% of
Metal2 and 50% of Metal3, settings made for the partition, whose
detailed routing is slow on crowded lower metal. The top's detailed
routing takes under a minute and its layers are about 11% used, so the
top now holds back 40% of Metal2, 25% of Metal3 and 15% above
(``flow/phase_meter/fastroute.tcl``). The reference fence is drawn for
40% density instead of half (``flow/phase_meter/regions.tcl``).

2.4 ECO reroute
---------------

Route-top-10's ECO rerouted 780 nets in its first round and about 410
in each of two more. The diode script that runs after the ECO's repair
put a diode beside every gate input on a partition's output net, and
the diodes placed before global routing are such inputs, so each ECO
added 403 diodes beside diodes. The script now skips diodes
(``flow/phase_meter/antenna.tcl``). The ECO of route-top-11 ran one
round, for the slew and load margin, added 6 diodes and rerouted 20
nets without overflow. After a route without overflow the router
keeps the previous route's markers in the report file and says so in
the stage log, so the report files alone do not show the end state. The new own check ``check-route-overflow`` reads the
router's messages after the last route of each stage.

2.5 Trial builds
----------------

Each step was built in a scratch folder from the floorplan and judged
at global route, then through the ECO. The table below lists them in
order, with the overflow that each left.

.. table:: Trial builds of the top

   =============================================  ============  ============  ======================================
   Change, added to the one above                 End of stage  ECO reroute   Where the rest lay
   =============================================  ============  ============  ======================================
   channel east of the banks                      10 on 10      not run       pin rows, fence, partitions' pin edge
   Metal2 50%, Metal3 35%                         2 on 2        not run       north edge of the fence
   placement density 0.50 (left out)              22 on 22      20 on 20      two nets over the upper bank
   fence at 40% (density back to 0.60)            5 on 5        1 on 1        west edge of the fence, bank pin row
   Metal2 40%, Metal3 25%                         0             1 on 1        under ``u_axis2``, at a strap's vias
   diodes added after global routing (left out)   6 on 6        1 on 1        as above
   diode script skips diodes (kept)               0             0             none
   =============================================  ============  ============  ======================================

Raising the ECO route's round limit changed nothing, since the router
ends its incremental routes after three passes. Adding the late diodes
inside the route stage showed that they were diodes beside diodes, and
was dropped for the fix above.

3 Before and after
==================

The table below compares route-top-10 (rebuilt from commit 96032fe
into a scratch folder, which gave the same overflow figures) with
route-top-11. WNS and hold are the flow's figures with its own
extraction, at global route and after the ECO.

.. table:: Top before and after

   ==========================================  ================  ================
   Figure                                      route-top-10      route-top-11
   ==========================================  ================  ================
   overflow, first route (tracks, edges)       72, 38            0, 0
   overflow, after repair (tracks, edges)      379, 309          2, 2
   overflow, end of stage (tracks, edges)      125, 91           0, 0
   ECO rounds, nets rerouted                   3, 1,611          1, 20
   overflow, ECO reroute (tracks, edges)       9, 9              0, 0
   router violations, route and ECO            0, 0              0, 0
   WNS at global route, slow (ns)              +0.304            +0.502
   hold at global route, fast (ns)             +0.110            +0.116
   WNS after the ECO, slow (ns)                +0.363            +0.507
   hold before the ECO, fast (ns)              -0.040            +0.030
   hold after the ECO, fast (ns)               +0.059            +0.031
   cells, final                                18,960            17,307
   ==========================================  ================  ================

4 Not checked here
==================

The sign-off figures of this layout are those of the sign-off run
recorded beside it in ``runs/runs.csv``. The congestion map of the
partition was not drawn, since its global routing ended without
overflow before and after.

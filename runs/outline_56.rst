.. ------------------------------------------------------------------
.. outline_56.rst              Outlines of both levels at 56 percent
.. ------------------------------------------------------------------

==========================================
Runs route-axis-1 and route-top-5: outline
==========================================

1 Partition
===========

The partition synthesized to 24,519 cells and 336,011 um2 of standard
cells with FIT_WINDOW at 2, against the 17,000 cells and 0.34 mm2 that
the first core of 850.08 x 1,065.96 um was sized for. Because the tree
and the repairs add area, the core was sized from the routed figure.
Run route-axis-1 took the partition through routing on a provisional
core of 896.16 x 1,171.80 um and measured its standard-cell area at
each stage.

.. table:: Standard-cell area of the partition in run route-axis-1

   ===========================================  ============  ========
   Stage                                        Area (um2)    Cells
   ===========================================  ============  ========
   synthesis                                    336,011       24,519
   placement (scan flops, repair)               390,530       26,661
   clock tree and hold repair                   401,578       27,315
   global route and antenna repair              403,318       27,523
   detailed route and fill                      403,367       27,532
   ===========================================  ============  ========

The routed cells are 1.20 times the synthesized area. With the two
SRAMs (167,117 um2) the placed area is 570,484 um2, so the core at 56%
needs 1,018,721 um2.

The width is bounded from below by the timestamp buffer (702.83 um),
its 10 um halo and the wires that pass the gain table's east end, and
from above by the row of four partitions with three 30.24 um channels,
which must fit into the top core. A core of 1,800 sites by 312 rows
meets both and gives the area to within 0.03%.

.. table:: Partition outline

   ===================  ================================
   Item                 Value
   ===================  ================================
   core                 864.00 x 1,179.36 um (1,018,967 um2)
   die                  867.84 x 1,186.92 um
   margin               4 sites and 1 row on every side
   space beside gain    257.5 um east of the gain table's halo
   ===================  ================================

2 Top
=====

The top's own standard cells were measured in run route-top-4, routed
on a first top core derived from the partition's growth factor. The
macros are the four partition dies (4,120,230 um2), the two capture
banks (186,361 um2) and the converter (720 x 360 um, 259,200 um2).

.. table:: Top core at 56%

   ============================================  ==============
   Item                                          Area (um2)
   ============================================  ==============
   own standard cells, routed (route-top-4)      275,272
   partitions, capture banks, converter          4,565,791
   placed area                                   4,841,063
   core at 56%                                   8,644,755
   ============================================  ==============

At 1.6:1 this is 3,719.1 x 2,324.4 um, so the core was set to 7,748
sites by 615 rows.

.. table:: Top outline

   ==========================  ==================================
   Item                        Value
   ==========================  ==================================
   core                        3,719.04 x 2,324.70 um (1.5998:1)
   die                         3,738.24 x 2,339.82 um
   partition row               3,562.08 um, from x = 87.84 um
   partition y                 1,145.34 um (flush with core top)
   south band                  1,137.78 um
   converter                   x = 1,509.12 um, y = 37.80 um
   keep-out ring               1,479.12 to 2,259.12 um, 7.56 to 427.80 um
   ==========================  ==================================

The converter's x is 3,144 times the 0.48 um Metal2 pitch, and its pin
centres lie at multiples of 0.48 um from its origin, so every pin lies
on a Metal2 track. It stands one ring width (30.24 um) above the core
edge, so the keep-out ring lies inside the core, and its centre is the
core's centre.

3 Not checked
=============

The top was sized before run route-top-5, whose own routed cells set
the final utilization (section 1 of route_top.rst).

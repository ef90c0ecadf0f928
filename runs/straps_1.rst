.. ------------------------------------------------------------------
.. straps_1.rst                Supply straps drawn to the die edge
.. ------------------------------------------------------------------

================================================
Run straps-1: supply straps to the die edge
================================================

1 Cause
=======

Release 1.0 ended every TopMetal2 strap of VDD and VSS, and its pin
shape, at the core edge, 9.60 um inside the east and west die edges,
and the abstract obstructs TopMetal2 over the whole outline. No layer
lies above TopMetal2, so the chip's grid had no way to reach the
block's straps. The strap check of the views read-back, run on the
abstract of route-top-12, gives:

::

   STRAPS MISS phase_meter: VSS strap at y = 2287.68 to 2293.68 ends 9.60 um inside the east edge, obstructed up to it
   STRAPS FAIL phase_meter: 152 of 152 strap ends short of the die edge

2 Fix
=====

``flow/phase_meter/straps.tcl`` runs on the final database of
route-top-12, which ``make`` still builds as release 1.0 did, and
draws each TopMetal2 shape of VDD and VSS and each pin shape out to
the die edge where it ends at the core edge. The six VDD and seven VSS
halves that stop at the converter's ring keep that end. ``make
straps`` writes the new database with the flow's final report and GDS
under ``build/phase_meter/straps`` in 45 s:

::

   FIGURE straps_extended 89
   FIGURE strap_pins_extended 89

The netlist is unchanged byte for byte. The router's extraction of 60
signal nets changed by at most 0.4% of their capacitance, 59 of them
nets of the east and west pins, which now lie under the new strap
ends. The worst slacks of the hand-off check stayed at +0.5069 ns
(setup, slow) and +0.0277 ns (hold, fast). The abstract's 76 straps
now reach both edges:

::

   STRAPS PASS phase_meter: 76 straps of VDD, VSS on TopMetal2, 89 shapes, every one reaching its die edge

The west edge of the top before and after the ECO is shown below
(Metal1 rails blue, TopMetal1 straps yellow, TopMetal2 straps red, the
die edge black). Both pictures were drawn by
``scripts/edge_picture.py --window=-10,20,110,170 --size 480,600 --die
0,0,3738.24,2339.82`` from each GDS.

.. image:: straps_west_edge_before.png
   :width: 240

.. image:: straps_west_edge_after.png
   :width: 240

3 Frozen check
==============

``signoff/phase_meter_straps.toml`` judges the ECO'd top with the
limits of every top configuration and a frozen table whose start is
the final DEF of route-top-12. The first trial listed TopMetal2 among
the compared layers and failed, as it should have:

::

   FAIL  frozen       8 of 9 items passed, 180 s
           fail layer/TopMetal2: 2 changes: VDD (wire 6000 new at 0 83.16), VSS (wire 6000 new at 0 52.92)

The configuration now compares every layer from Metal1 to TopVia2 and
holds ports, netlist, clock tree, logic, placement, base layers,
signal pins, pin order and outline:

::

   PASS  frozen       21 of 21 items passed, 141 s

.. table:: Frozen figures of straps-1

   ==============  =====  =====
   Figure          Value  Goal
   ==============  =====  =====
   cells_added     0      0
   cells_removed   0      0
   cells_resized   0      0
   cells_moved     0      0
   nets_rerouted   2      2
   ==============  =====  =====

The two rerouted nets are VDD and VSS, which the ECO redraws, so the
goal on that figure is 2. A signal net of the top uses no layer above
TopMetal1, and every layer below TopMetal2 compared unchanged.

4 Sign-off
==========

Run signoff-top-8 judged straps-1 with ``signoff/phase_meter_straps.toml``
and ``--record``, with the partition judged by signoff-axis-3. It took
49 minutes and ended:

::

   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS phase_meter_straps: 31 passed; not applicable: rebuilt, faults, record

Every figure equals that of the top's release-1.0 run, as the table
below shows. The static drops are taken with ideal supplies over the
pins, now 44 shapes of VDD and 45 of VSS reaching the die edges.

.. table:: Top before and after the strap ECO

   ===============================  ==========================  ==========================
   Figure                           release-1.0 (route-top-12)  signoff-top-8 (straps-1)
   ===============================  ==========================  ==========================
   setup slack, func, slow          +0.2874 ns                  +0.2874 ns
   hold slack, func, fast           +0.0895 ns                  +0.0895 ns
   static drop VDD, VSS, VDDA       0.100%, 0.724%, 0.043%      0.100%, 0.724%, 0.043%
   power, workload                  182.3 mW                    182.3 mW
   DRC markers (590 rules)          0                           0
   LVS                              954,091 instances compared  954,091 instances compared
   ===============================  ==========================  ==========================

Like the release-1.0 run, the top's DRC left out the kit's extra rules,
which ``signoff/phase_meter_drc.toml`` runs on their own (section 5).

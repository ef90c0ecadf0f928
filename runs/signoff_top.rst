.. ------------------------------------------------------------------
.. signoff_top.rst             First sign-off runs of the top level
.. ------------------------------------------------------------------

=====================================================
Runs signoff-top-1 to 4 and route-top-8 to 10: top
=====================================================

1 Runs
======

The sign-off command was run four times on the top, the first three
on a copy of a final layout, and each failure led to a change of the
RTL, the configuration or the layout scripts before the next. The
fourth run, signoff-top-4 on route-top-10 with the sources of commit
2dcc546, ended in ``SIGNOFF PASS phase_meter: 30 passed`` and recorded
the top's figures. Route-top-8 to 10
rebuilt the top from those scripts with the partition of route-axis-4
held. The table below gives the failures of each run.

.. table:: Top sign-off failures by run

   =============  ============  ====================================================  =================================================
   Run            Layout        Failure                                               Cause and change
   =============  ============  ====================================================  =================================================
   signoff-top-1  route-top-5   structure: 12 latches                                 lockup latches between partitions, now listed
   signoff-top-1  route-top-5   crossings: rst_n reaches 744 reset pins               AND-OR test-mode select, now a plain select
   signoff-top-1  route-top-5   equiv, rtl: 16 partition scan inputs differ           stitching rewires them; held at 0 in func mode
   signoff-top-2  route-top-6   antenna: u_axis2/reg_write_data[7], ratio 314         gone after route-top-7's rebuild
   signoff-top-2  route-top-6   setup: capture bank read, -0.033 ns                   gone after route-top-7's rebuild
   signoff-top-3  route-top-7   electrical: two slews of 2.628 ns (limit 2.507)       ECO repairs with a 15% margin, rounds repeated
   signoff-top-3  route-top-7   drc: TM2.bR, three markers                            signal routing ends at TopMetal1
   signoff-top-3  route-top-7   drc: metal1_pin_Offgrid, 3,072 markers                the kit SRAM's own pins; partition's report named
   signoff-top-3  route-top-7   lvs: partition not shown clean                        configuration names the partition's signed GDS
   =============  ============  ====================================================  =================================================

2 Cause of the grid markers
===========================

Every metal1_pin_Offgrid marker lies at partition-relative y of 920.67
or 921.27 um across the gain table's width. The kit's layout of
RM_IHPSG13_1P_256x48_c2_bm_bist holds Metal1 pin vertices off the 5 nm
grid (325.271 um, for one). The deck leaves a kit memory as a black box
at the level that places it, and it leaves a partition as one too once
the configuration names the partition's passing report. In
signoff-top-3 the configuration named only the partition's GDS, so the
deck looked inside it and counted the kit memory's pins. With the
report named, signoff-top-4 passed DRC with the partition as a black
box that its own run had judged. The row first written for this as a
fault of the command was wrong and was removed.

3 Slew and spacing
==================

Route-top-7 passed its own ECO but missed the slew limit on an
a22oi_1 driving an inv_8 (2.628 ns at sign-off against 2.507), since
sign-off extracts the slow corner with 12% more capacitance than the
flow. With a 15% margin the first rebuild (route-top-9) still left two
pins at 3.22 ns, because the rerouted net came back longer. The ECO now
repeats its round, at most three times, while the routed wires miss.
Route-top-10 ran three rounds and ended with no slew or load miss, and
sign-off's electrical, slack, antenna and routing checks passed on it:
setup +0.336 ns, hold +0.038 ns.

The TM2.bR markers were 2 um signal wires 2.7 um from the 6 um
TopMetal2 straps over a parallel run beyond 50 um, a rule that the
router's technology file does not carry. Route-top-9 and 10 route
signals up to TopMetal1, which took 5.4 mm of wire off TopMetal2.

.. table:: Top before and after

   =============================  ============  =============
   Figure                         route-top-7   route-top-10
   =============================  ============  =============
   setup, sign-off, slow          +0.075 ns     +0.336 ns
   hold, sign-off, fast           +0.073 ns     +0.038 ns
   slew misses, sign-off          2             0
   TopMetal2 signal wire          5,366 um      0
   cells                          17,745        18,960
   global-route overflow, end     124 on 90     125 on 91
   router violations              0             0
   =============================  ============  =============

Detailed routing ends clean although global routing ends with 125
tracks over the adjusted capacity, because every such edge still has
free tracks. In signoff-top-4 DRC took 28 minutes and LVS 17 on route-top-10, and
both passed.

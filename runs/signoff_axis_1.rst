.. ------------------------------------------------------------------
.. signoff_axis_1.rst          First passing sign-off of the partition
.. ------------------------------------------------------------------

======================================
Run signoff-axis-1: partition sign-off
======================================

1 Result
========

The sign-off command was run on the partition's final layout of run
route-axis-4, with the sources of commit ec67ff1 (the RTL, bench,
constraints and configuration), with the figures recorded. Its last
line was:

::

   SIGNOFF PASS axis: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

An earlier whole run on the same layout failed only the structure
check, on eight unread inputs of the register port
(``reg_write_data[31:24]``), and the record check, which had no row
yet. The bits are unread because no axis register or gain half is
wider than 24 bits, and they are now listed with that reason.

2 Figures
=========

The main figures of the run are given below.

.. table:: Partition figures from run signoff-axis-1

   ==========================================  ==================
   Figure                                      Value
   ==========================================  ==================
   synthesized cells                           24,410
   placed cells                                27,983
   core                                        864.00 x 1,179.36 um
   utilization                                 56.20%
   setup slack, func, slow corner              +0.129 ns
   hold slack, func, fast corner               +0.035 ns
   clock latency, slow corner                  1.75 ns
   clock skew, slow corner                     0.091 ns
   port skew                                   0.035 ns
   power, workload                             24.48 mW
   static drop, VDD                            0.39 mV (0.033%)
   router and DRC violations                   0 and 0
   mutants, all modules and control            93% and 90%
   lines and branches covered                  99.5% and 98.3%
   ==========================================  ==================

3 Notes
=======

The drop figure feeds VDD over the partition's own TopMetal1 pins
with ideal supplies, so it leaves out the top's share. The rtl check
rests 360 of 8,566 compare points on 20,000 random cycles, and the
equivalence is proved in functional mode only (scan_en and test_mode
at 0). The scan chains are checked by the project's own scan shift
simulation.

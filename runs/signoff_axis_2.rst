.. ------------------------------------------------------------------
.. signoff_axis_2.rst          Partition sign-off with the new cases
.. ------------------------------------------------------------------

======================================
Run signoff-axis-2: partition sign-off
======================================

1 Result
========

The sign-off command was run on the partition's final layout, rebuilt
byte for byte as that of route-axis-4, with the sources of commit
bb7da18: the testbench with the cases for the survivors and open items,
and the outline goal of the limits. The figures were recorded. Its
last line was:

::

   SIGNOFF PASS axis: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals check now judges the partition. Its die of 867.84 x
1,186.92 um covers 1,030,057 um2 against the goal of at most
1,031,000 um2.

2 Figures
=========

The figures below differ from signoff-axis-1 only in the bench's
coverage and mutants. The layout figures are equal.

.. table:: Partition figures, signoff-axis-1 and signoff-axis-2

   ==========================================  ==================  ==================
   Figure                                      signoff-axis-1      signoff-axis-2
   ==========================================  ==================  ==================
   setup slack, func, slow corner              +0.129 ns           +0.129 ns
   hold slack, func, fast corner               +0.035 ns           +0.035 ns
   placed cells, utilization                   27,983, 56.20%      27,983, 56.20%
   power, workload                             24.48 mW            24.48 mW
   static drop, VDD                            0.033%              0.033%
   die area                                    (not judged)        1,030,057 um2
   mutants, all modules and control            93% and 90%         93% and 100%
   lines and branches covered                  99.5% and 98.3%     99.5% and 98.7%
   ==========================================  ==================  ==================

The draw's two survivors, ``crossing_divider.sv:71`` and
``period_accumulator.sv:215``, are shown equivalent in the Libbycreek-PM
testbench document, section 5.3.

3 Notes
=======

DRC took 40 minutes of the run, while a CI run and other jobs shared
the machine. The kit's SRAMs stay black boxes in
DRC and LVS, density was not checked, and the rtl check rests 360 of
8,566 compare points on 20,000 random cycles, as before.

.. ------------------------------------------------------------------
.. synth_first.rst             First synthesis of both levels
.. ------------------------------------------------------------------

===================================
Run synth-axis-1 and synth-top-1
===================================

1 Result
========

Both levels were synthesized at full size at the slow corner with the
func constraints, FIT_WINDOW at its default of 4. The partition was
taken alone with its two SRAMs. The top was taken with the four
partitions as boxes, its two capture banks and the converter.

The counts below are the synthesis figures, before scan, tree and
repair. Slack is the synthesis estimate of the placed layout.

.. table:: First synthesis

   ============  ======  =========  ===============  ============  ==========
   Level         Cells   Registers  Area (um2)       Estimate      Target
   ============  ======  =========  ===============  ============  ==========
   axis          25,930  2,856      524,724          +0.09 ns      17,000
   phase_meter   13,494  2,450      (boxes)          +0.02 ns      13,000
   ============  ======  =========  ===============  ============  ==========

The partition area holds its SRAMs (167,117 um2), so its standard cells
take 357,607 um2 against the 0.34 mm2 that the floorplan was sized for
after scan, tree and repair. The top's own count leaves out its seven
macros.

2 Diagnosis
===========

The partition is 1.5 times the estimate. FIT_WINDOW is already at its
planned 4, and the accepted range goes down to 2, so the RTL owners
decide whether a smaller window is acceptable. No function was cut to
reach a size. The latest path of the partition ran through the beat
conditioner's product registers (``u_channel.u_conditioner``).

3 Not checked
=============

No equivalence check was run on these netlists; the CI flow proves
the placed partition later (``ci_axis_1.rst``).

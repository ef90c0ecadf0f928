.. ------------------------------------------------------------------
.. place_top_1.rst             First placement of the top level
.. ------------------------------------------------------------------

====================
Run place-top-1
====================

1 Failure
=========

The top was placed with the partition's placed abstract. Its setup
slack was -1.200 ns, with a TNS of -294 ns, far outside the 5% bound.

2 Cause
=======

Every failing path started at ``test_mode`` and ran through the reset
bypass mux into the recovery check of the top's registers:

.. code-block:: text

   3.00  test_mode (in)
   5.63  _12713_/X (sg13g2_mux2_2)
   8.20  u_capture.queue_data[3][40]/RESET_B
  -1.20  slack (VIOLATED)

The layout SDC had lifted the func mode's case analysis on both
``scan_en`` and ``test_mode``, so that shift paths get hold repair. Free,
``test_mode`` timed the reset bypass as a 7.5 ns path. It only selects
the reset source, is static during scan and is timed at 40 ns in the
shift mode.

3 Fix
=====

The layout SDC of both levels now lifts the case analysis on
``scan_en`` alone and keeps ``test_mode`` at 0.

.. table:: Top placement before and after

   ============  ============  ============
   Figure        place-top-1   place-top-2
   ============  ============  ============
   WNS (slow)    -1.200 ns     +0.012 ns
   TNS (slow)    -294.398 ns   0.000 ns
   Hold (fast)   -0.080 ns     -0.092 ns
   Utilization   0.567         0.566
   ============  ============  ============

.. ------------------------------------------------------------------
.. release_1.rst               Clean build and sign-off of both levels
.. ------------------------------------------------------------------

=======================================
Run release-1: clean build and sign-off
=======================================

1 Run
=====

A clean clone of commit 75a9368, with an empty build folder, was built
from RTL to GDS at both levels (``make views pictures``), and then
``make signoff`` ran the sign-off command on the partition and on the
top and ran the project's own checks. The final DEFs of both levels
equal those of the working build (route-axis-4 and route-top-10) byte
for byte, so the figures below are also those runs'.

2 Sign-off
==========

Both levels passed, the record check included. The last lines were:

::

   SIGNOFF PASS axis: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS phase_meter: 31 passed; not applicable: frozen, rebuilt, faults

The figures lines of the two runs were:

::

   axis: bench_latency_cycles=25 bench_strobe_mhz=20 synth_cells=24410 core_area_um2=1.019e+06
         cell_area_um2=4.0559e+05 power_mw=24.484 setup_slack_ns=0.12876 hold_slack_ns=0.035026
   phase_meter: synth_cells=11990 core_area_um2=8.6457e+06 cell_area_um2=2.9374e+05
         power_mw=181.5 setup_slack_ns=0.33648 hold_slack_ns=0.038161 excepted_endpoints=1562

The top's DRC ran without the kit's extra rules, as a release of over
10,000 cells does, and took 30 minutes; the partition's ran with them.
Density was not checked at either level.

3 Own checks
============

Every own check passed on the routed files with sign-off's extraction.

.. table:: Own checks in release-1

   ===========================  ==================================================
   Check                        Result
   ===========================  ==================================================
   flat timing, func slow       setup +0.128 ns, converter setup +3.96 ns
   flat timing, func fast       hold +0.035 ns, converter hold +0.60 ns
   skew across the levels       0.140 to 0.152 ns slow, 0.075 to 0.086 ns fast
   scan shift                   every chain of both levels, with a capture cycle
   four-state run               3,000 cycles, no unknown control output
   VDDA drop at 45 mA           0.494 mV (0.041%) against 24.0 mV
   digital drops, both levels   within 3.0% a rail
   bench in four states         all twelve runs pass
   ===========================  ==================================================

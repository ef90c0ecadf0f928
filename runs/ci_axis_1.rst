.. ------------------------------------------------------------------
.. ci_axis_1.rst               CI flow and equivalence of the partition
.. ------------------------------------------------------------------

====================
Run ci-axis-1
====================

1 Failure
=========

The CI flow took the partition through global placement and its stage
checks passed: no unconstrained endpoint, no constraint that matches
nothing, both macros fixed, unrotated and inside the core, and both
supply nets connected. Equivalence of the stitched netlist against the
RTL then failed. The checker found the clear pins of 184 registers
different and named ``u_accumulator.reference_instant[0]`` as a suspect.

2 Cause and fix
===============

The placed netlist held that register without a reset, tied high,
while the RTL and the latest synthesized netlist gave it a reset. The
layout had started from an older netlist. The flow's first stage
depends on the copied netlist, but the copy is named to make as up to
date so that the flow does not synthesize again, and that also hid the
new netlist from the stages after it.

The layout rule now removes the flow's first stage and clears the
floorplan and placement stages before each run. The synthesized netlist
alone was proved equal to the RTL first, which located the fault in
the flow and not in synthesis.

.. table:: Equivalence before and after

   =========================  ================  ================
   Netlist                    ci-axis-1         ci-axis-2
   =========================  ================  ================
   Synthesized netlist        equivalent        not run
   Stitched, placed netlist   not equivalent    equivalent
   =========================  ================  ================

3 Limits
========

The proof holds ``scan_en`` and ``test_mode`` at 0 and removes the scan
outputs, so it covers the func mode with the chains in place. The
reset bypass of test mode and the chains themselves are left to the
scan shift simulation, which has not been written.

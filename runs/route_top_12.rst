.. ------------------------------------------------------------------
.. route_top_12.rst            Position outputs' hold across levels
.. ------------------------------------------------------------------

=============================================
Run route-top-12: flat hold at position pins
=============================================

1 Result
========

Run signoff-top-5 judged route-top-11 and ended ``SIGNOFF PASS
phase_meter: 30 passed``, with hold met by 0.043 ns at the fast corner.
The project's flat timing across both levels, run on the netlists and
corner extractions of signoff-axis-2 and signoff-top-5, then failed:

::

   func  fast  setup 0.8037  tns 0.0000  hold -0.0099
   flat timing: miss func fast: hold_worst -0.0099 ns
   FLAT TIMING FAIL

Run route-top-12 repeats route-top-11 with a hold floor in the top's
ECO. Flat timing passes on it, with hold met by 0.019 ns, but not
because the position outputs were padded, as section 2 shows. Global
routing still ends without overflow, and the partition is unchanged.

2 Cause and fix
===============

All 24 failing endpoints were ``pos_data`` outputs, each 0.01 ns
short. Their hold budget counts from the clock of the register that the
sign-off helper finds nearest the mean arrival, which on route-top-11
was inside ``u_axis1``. The capture buffer's output registers in the
top were clocked at 1.30 ns, and that register at 1.48 ns:

::

   1.30 ^ u_capture.queue_data[0][32]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   1.50 v pos_data[32] (out)
   1.48 ^ u_axis1/u_channel.u_detector.u_divider.stage_divisor[2][9]$_DFF_P_/CLK
   0.05   clock uncertainty
   -0.02  clock reconvergence pessimism
   -0.01  slack (VIOLATED)

The top's own timing reads the partition through its timing view,
which gives the partition's insertion as the tree's mean, so it placed
that reference earlier and met hold. The flow and the top's sign-off
run cannot see the difference, which only flat timing shows.

The ECO of each level now repairs hold wherever the slack is under a
floor of its own (``flow/common/eco.tcl``), and the top sets floor and
margin to 0.08 ns (``flow/phase_meter/eco.tcl``). The partition's floor
stays at 0, so its layout is rebuilt byte for byte. The ECO of
route-top-12 ran one round and rerouted 484 nets without overflow, and
the top's hold in its own timing rose from 0.043 to 0.090 ns.

The position outputs were not among the padded paths, since the
flow's timing already gave them more than 0.08 ns. Their paths are
unchanged, with the data at the pin at 1.50 ns. Flat hold passes on
route-top-12 because the padding moved the mean arrival, and with it
the reference register, to ``u_axis3/u_gain_ram.read_data[23]``. Its
clock shares more of its path with the output registers, so the
reconvergence credit is 0.05 ns in place of 0.02 ns:

::

   1.50 v pos_data[32] (out)
   1.48 ^ u_axis3/u_gain_ram.read_data[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.05   clock uncertainty
   -0.05  clock reconvergence pessimism
   0.02   slack (MET)

Padding the outputs themselves was tried in a scratch build, by a
hold budget 0.10 ns tighter on ``pos_valid``, ``pos_data`` and
``pos_last`` in the layout's constraints. Global routing then ended 18
tracks over on the upper bank's columns, and the top's setup slack fell
from 0.287 to 0.150 ns, so it was left out. The position outputs' flat
hold therefore rests on the reference register that the budget helper
picks, and is an open item.

3 Before and after
==================

The table below compares both layouts. Flat timing reads both
netlists with the sign-off command's extraction of each level. For
route-top-12 that extraction came from a partial sign-off run
(parasitics, slack and electrical checks) on a scratch build equal to
route-top-12; its whole sign-off is recorded in ``runs/runs.csv``.

.. table:: Top before and after

   ==========================================  ================  ================
   Figure                                      route-top-11      route-top-12
   ==========================================  ================  ================
   hold after the ECO, flow, fast (ns)         +0.031            +0.103
   hold, top sign-off timing, fast (ns)        +0.043            +0.090
   setup, top sign-off timing, slow (ns)       +0.287            +0.287
   flat hold, func, fast (ns)                  -0.010            +0.019
   flat hold, func, slow (ns)                  +0.065            +0.042
   flat setup, func, slow (ns)                 +0.128            +0.128
   ECO nets rerouted                           20                484
   overflow, end of stage and ECO              0, 0              0, 0
   cells, final                                17,307            17,552
   ==========================================  ================  ================

4 Not checked here
==================

The margin left in flat hold is 19 ps, and it depends on which
register the budget helper takes as the reference. Flat timing is not
run inside the flow, so a later change to the top's tree or to the
partition can move it again without the flow seeing it.

Run signoff-top-6 judged route-top-12 in the working build and failed
DRC, LVS and the levels check: the partition's GDS had been written
again by that build, identical in layout but with new dates, after
signoff-axis-2 had judged it. With no run of its own for that GDS, the
top's run checked the partition's cells flat (3,072 ``metal1_pin_Offgrid``
markers, 768 in each partition) and found nothing to show the macro
clean. The Makefile now gives global routing and the ECO a stamp for
each level, so that an edit of the top's scripts leaves the partition's
GDS as it is. Run release-1.0 then passed both levels on a clean build
of route-top-12.

Runs signoff-axis-3 and signoff-top-7 then judged the working build
of route-axis-4 and route-top-12 again, the partition first, and
recorded their figures: ``SIGNOFF PASS axis: 29 passed`` and ``SIGNOFF
PASS phase_meter: 30 passed``, with the figures of release-1.0.

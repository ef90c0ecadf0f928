.. ==================================================================
.. design_review.rst           Review findings and their coverage
.. ==================================================================

==============================
Libbycreek-PM design review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part
in it and read only the requirements and the plan. A second review of
the plan added four cases, S1 to S4, whose fixes were built into the
RTL from its first version. Each row below gives a failing case that
was worked through the plan, its severity, the fix now in the
specification and the RTL, and the run that covers it, with its result
on the signed-off design.

Testbench runs are named by their ``+test`` argument (Libbycreek-PM
testbench, section 2). Every one of them passed on the frozen RTL in
the sign-off runs signoff-axis-1 and signoff-top-4, in the compiled
simulator and on the netlists, and in the four-state runs (section 5 of
that document). Layout runs are named as in the run table, and the
project's own checks by their make targets.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 28 8 25 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A least-squares line through a sine is biased by its curvature.
       At 20 MHz the worst bias is 0.015 sample for a window of 2,
       0.11 for 4, 0.35 for 6 and 1.09 for 8, and windows of 6 and 8
       have no positive slope above 32.1 and 24.0 MHz.
     - serious
     - FIT_WINDOW accepts 2 to 4. The result is clamped to the
       bracketing pair, and a slope that is not positive falls back to
       the pair. The bound for each window is stated (specification,
       sections 7.1.7 and 11).
     - ``test=fit_sweep``, four beats swept over 7.4 to 32.6 MHz
       against the model. The model's fit-error report.
     - pass
   * - R2
     - Crossing instants kept the sample path's fixed delays, the strobe
       instant lost only the synchronizer's, and the partitions'
       timebase copies started late. At 12.6 MHz Doppler each cycle of
       offset is 0.095 fringe with the sign of the motion, so a stage at
       rest hides it.
     - serious
     - Every instant refers to the converter's sampling edge, each path
       subtracts its own delay, the strobe instant takes off half a
       cycle, and each timebase copy is preset at reset release
       (specification, sections 7.2.1 and 10).
     - ``test=common_beat``, one beat on the reference and axis 0,
       swept with constant phase. ``test=doppler``, +12.6 and -12.6 MHz
       against the model's phase at each strobe.
     - pass
   * - R3
     - After a soft reset the accumulator restarted at zero while the
       reference count ran on. The first innovation was about
       -1,000,000 fringes, and the first update was flagged valid.
     - serious
     - The first crossing after any reset loads the filter with the
       phase rounded to within half a fringe and zero velocity, without
       the gains. Words stay settling for SETTLE_COUNT updates.
     - ``test=soft_reset``, one axis held and configured in mid-traffic,
       another pulsed and read in the first cycle after the pulse.
     - pass
   * - R4
     - With scan_en and test_mode registered at the partition pins, the
       partitions shift one cycle after the top, and a zero shifted into
       a reset synchronizer or distribution register clears whole
       chains.
     - serious
     - scan_en and test_mode enter the partitions unregistered. In
       test_mode every flip-flop takes its reset from ``rst_n``.
     - Scan shift simulation through every chain of the final
       netlists of route-axis-4 and route-top-10, across the
       partitions, with a capture cycle between two loads
       (``check-scan``). The chains hold 662 and 663 flip-flops in the
       partition and 3,207 to 3,212 at the top.
     - pass on route-top-10
   * - R5
     - A lost beat was never flagged. The extrapolation interval grew
       until it wrapped after 2^31 units (62.9 ms). At 5 MHz of Doppler
       the word then jumped from +314,000 to -314,000 fringes while
       flagged valid.
     - serious
     - After 24 samples without a crossing the sticky lost_crossing bit
       marks the words invalid, saturates the interval and holds the
       filter until a soft reset.
     - ``test=beat_lost``, a 400-cycle gap on axis 2 in mid-traffic,
       then a soft reset and recovery.
     - pass
   * - R6
     - At 32.6 MHz a noise-delayed detection puts the next crossing
       3 cycles after the last. The second update read p and v before
       the first wrote them, leaving p about (1 - K1) fringe short.
     - serious
     - An update starts at least four cycles after the last. An early
       crossing waits in a one-entry holding register, and a second one
       is dropped and counted in DROPPED.
     - ``test=early_crossing``, crossings 3 cycles apart on axis 3 at
       32.6 MHz and a burst on axis 2, with DROPPED and the dropped
       flag checked against the model.
     - pass
   * - R7
     - All four words of a strobe reach the top in one cycle. Writes to
       two single-port banks then block the first read, the fourth word
       leaves 29 to 32 cycles after its sample, and a strobe every
       6 cycles leaves no slack.
     - moderate
     - Group holding registers, a bypass of the empty FIFO to the output
       register, priority for reads and writes to the idle bank.
     - ``test=workload``, ``FIGURE latency_cycles`` (at most 32) and
       ``FIGURE strobe_mhz`` (at least 20). ``test=backpressure``, with
       ``pos_ready`` low for 1,100 cycles.
     - pass, 25 cycles and 20.00 MHz in signoff-axis-1 and
       signoff-top-4
   * - R8
     - Partition budgets of 4.5 ns outside and 3.0 ns inside filled the
       7.5 ns period and left nothing for setup, uncertainty or skew
       between the levels.
     - moderate
     - 4.0 ns outside and 2.5 ns inside, with 1.0 ns for the rest. The
       partition's constraints set every functional port delay to
       4.75 ns. The longest top leg of about 3.7 mm needs about 1.8 ns
       (specification, sections 14.4 and 14.5).
     - Flat timing of both levels in both modes at the slow and fast
       corners (``check-flat-timing``), with the netlists and
       extraction of signoff-axis-1 and signoff-top-4 on route-axis-4
       and route-top-10. On the placed levels it had found the
       shift-mode reset tree over its bound, now 20 ns.
     - pass, boundary setup +0.358 ns and hold +0.301 ns, converter
       setup +3.96 ns and hold +0.60 ns
   * - R9
     - VDDA on a 20 um TopMetal1 strap to pins on the converter's far
       side runs about 390 um, with 0.41 ohm, 18.4 mV and 1.54% against
       the 1.5% limit.
     - moderate
     - VDDA and VSS pins on the converter's south edge, and every VDDA
       strap at least 0.053 times its length and 30 um wide
       (specification, section 13.2).
     - The top's static IR run in signoff-top-4 with the converter's
       45 mA on VDDA, and the project's rail check (``check-ir``) on
       route-top-10, which also sums the digital drops of
       signoff-axis-1 and signoff-top-4.
     - pass, VDDA 0.043% in signoff-top-4 (0.041% by the own check),
       summed digital drops 0.133% on VDD and 0.751% on VSS
   * - S1
     - The reference beat disappears for ten periods while the
       measurement beats go on. The reference count ends ten fringes
       short, every axis follows a phase ten fringes off, and all four
       words stay valid, because only an axis's own beat can set
       beat-lost.
     - serious
     - The top flags the reference lost after 24 samples without a
       crossing and drives ``ref_lost`` to every axis, which sets the
       sticky lost_reference bit and marks its words invalid until a
       soft reset. REFERENCE_STATUS reports it at the top.
     - ``test=reference_lost``, a 67-sample gap of the reference in
       mid-traffic, then soft resets of all four axes.
     - pass
   * - S2
     - Two crossings of a 20 MHz beat are lost to an amplitude dip. The
       gap is 20 samples, under the 24-sample limit, so the count is two
       fringes short and later words are valid with a fixed error. At
       32.6 MHz four crossings can be lost the same way.
     - serious
     - Once settled, an innovation over half a fringe sets the sticky
       lost_fringe bit, which marks the words invalid. The 24-sample
       rule stays for a complete loss.
     - ``test=dropout``, two crossings lost on axis 1 at 20 MHz and four
       on axis 3 at 32.6 MHz, then soft resets.
     - pass
   * - S3
     - With ``pos_ready`` low the 512-word capture FIFO fills after 128
       strobes. A FIFO that keeps part of a group mixes two strobes in
       every later group and puts words under the wrong axis until
       reset.
     - serious
     - A group is admitted only when all four words fit. Otherwise the
       whole group is dropped, CAPTURE_STATUS bit 16 is set,
       DROPPED_GROUPS counts it, the next kept group carries the
       overflow flag, and its sequence number shows the gap.
     - ``test=backpressure``, strobes at 20 MHz with ``pos_ready`` low
       until the FIFO is full. The capture buffer's unit testbench, which
       drops 39 groups whole.
     - pass
   * - S4
     - After power-up the gain table holds random data, and an axis that
       runs at once updates with random gains. Its settling count ends
       before the table can be loaded over the configuration stream
       (2,048 cycles at least), so its words become valid and wrong.
     - serious
     - After the hardware reset every axis is held in soft reset with
       CONTROL.run at 0 until a register write starts it, and the
       settling count starts then.
     - ``test=hard_reset``, a reset in mid-traffic, with CONTROL read
       back as 0 and every word flagged settling and not running until
       the run bit is written again. Every other run checks the same
       flags before its run bit is set, with the beats present from the
       first cycle.
     - pass

2 Checked and found sound
=========================

The first review also recomputed the items below and found them sound.
The specification restates their figures.

.. table:: Items found sound

   =====================================================  ===============
   Item                                                   Specification
   =====================================================  ===============
   filter arithmetic and its four-cycle staging           7.2.5
   SRAM read path, registered at the macro pins           14.6
   converter setup and hold at the capture registers      14.3
   SRAM and outline areas at 56%                          12.1
   gain index range, 1 to 224 over the beat range         6
   timestamp buffer bypass on the same entry              7.2.9
   wrap of the 32-bit instants and the 48-bit timebase    10
   =====================================================  ===============

The SRAM and outline areas were found sound against the plan's cell
estimates. The partition later synthesized well above its estimate, and
both outlines were derived again from routed areas (specification,
section 12.1). The converter's setup and hold were found sound with the
capture registers within 100 um of its pins. The final top fixes them
34 to 86 um from the pins, and flat timing meets both (specification,
sections 12.3 and 15.4).

3 Changes after the review
==========================

The layout runs led to the changes below from the reviewed plan. Each
is stated with its reason in the specification. This record holds no
review of them.

.. list-table:: Changes from the plan
   :header-rows: 1
   :widths: 22 36 20 22

   * - Change
     - Reason
     - Runs
     - Covered by
   * - Partition core 864.00 x 1,179.36 um and top core
       3,719.04 x 2,324.70 um (specification, section 12.1)
     - The partition synthesized to 24,519 cells at FIT_WINDOW = 2
       against the 17,000 planned, and the cores were sized at 56% from
       the routed areas.
     - route-axis-1, route-top-4
     - floorplan check on route-axis-4 and route-top-10 (utilization
       0.562 at both)
   * - Rows between the partition's two SRAMs (specification,
       section 12.2)
     - The timestamp buffer's read outputs loaded 0.18 pF against their
       60 fF limit when its registers stood beyond the gain table.
     - route-axis-2, route-axis-3
     - electrical check of route-axis-4, no capacitance miss
   * - No lockup latch after ``u_axis3`` (specification, section 5)
     - The latch opens on the falling edge and left 0.5 ns for the path
       to ``scan_out`` against its 3.0 ns func budget, which it missed
       by up to 0.65 ns.
     - route-top-3, route-top-4
     - ``check-scan`` and ``check-flat-timing`` on route-top-10
   * - Top clock tree bounded to 0.08 ns of skew and 60 ps of leaf slew
       (specification, section 3)
     - With the common bound of 0.15 ns the top registers on partition
       paths lay up to 0.333 ns from the partitions' port registers,
       over the 0.30 ns allowed between the levels.
     - route-top-6, route-top-7
     - ``check-clocks`` on route-top-10, 0.152 ns at most
   * - Top signals routed up to TopMetal1, with TopMetal2 kept for the
       grid (specification, section 12.4)
     - The router's rules lack TopMetal2's wide-line spacing TM2.bR, and
       sign-off's DRC found three markers beside the grid straps.
     - signoff-top-3, route-top-9
     - DRC of signoff-top-4 on route-top-10, no marker

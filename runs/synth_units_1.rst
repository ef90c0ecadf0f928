.. ------------------------------------------------------------------
.. synth_units_1.rst           Synthesis of the frozen RTL by unit
.. ------------------------------------------------------------------

============================
Run synth-units-1: unit size
============================

1 Result
========

Run synth-units-1 synthesized both levels of the frozen RTL twice with
the flow's libraries, constraints, dont-use list and effort: once flat,
as the flow does, and once with every module kept (``make synth-units
UNITS_RUN=synth-units-1``). The flat netlists are identical to those
of the flow's synthesis. The kept netlists give the table of cells,
registers and area by unit in section 12.1 of the specification, which
``scripts/unit_size.py`` writes from the run's reports and checks
against the run's own totals.

2 Kept against flat
===================

The kept netlists hold 69 more buffers in the partition and 84 more at
the top. Every other cell type, and every register, counts the same.
Traced to their drivers, 64 and 62 of these buffers sit on constants
that enter a module through its ports, where the flat build leaves its
tie-cell nets unbuffered. The other 5 in the partition are on inverter
outputs and the other 22 at the top mostly on register outputs.

.. table:: Standard cells of synth-units-1

   ===============  ==========  ==========  =========
   Level            Flat cells  Kept cells  Registers
   ===============  ==========  ==========  =========
   ``axis``         24,410      24,479      2,650
   ``phase_meter``  11,990      12,074      2,237
   ===============  ==========  ==========  =========

The Kalman filter (10,386 cells), the period accumulator (3,845) and
the beat channel (5,246 with its conditioner, divider and fit) hold
four fifths of the partition. At the top the reference channel, the
capture buffer and the reference accumulator hold four fifths of
the own logic.

3 Not checked here
==================

Timing of the kept netlists was not judged, since they feed nothing
but the table.

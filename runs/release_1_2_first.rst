.. ------------------------------------------------------------------
.. release_1_2_first.rst       First release 1.2 candidate: sign-off
.. ------------------------------------------------------------------

================================================
Run release-1.2-first: clean build and sign-off
================================================

1 Run
=====

A clean clone of commit d0c7416, with an empty build folder, was built
from RTL to GDS at both levels, then through the partition's fill ECO
and the top's ECO, and judged by::

   make signoff SIGNOFF_FLAGS=--release

which runs the sign-off command with its release bars on the filled
partition (``signoff/axis.toml``) and on the ECO'd top
(``signoff/phase_meter_straps.toml``), with the kit's density rules on,
and then every own check. The run started at 11:36:15 UTC and ended
with status 2 after 2,565 s, alone on the machine (15 cores, 47 GB).
Make's status is that of the sign-off step: both verdicts are
``SIGNOFF FAIL`` (section 2), and every own check ran after them and
passed (section 5).

An earlier clean run of the same commit gave the partition's verdict
below with the same figures, but its top run was stopped by the
machine's memory limit, while other runs shared the machine, and gave
no verdict. A clean run of commit 1128542 before it was stopped after
the partition's sign-off, when the top's run of the extra rules showed
a density window that the pending list of that commit did not name
(section 3).

The final databases of both levels before the ECOs, release 1.0's,
were built as part of the run but not signed off again; they are judged
by run release-1.0. Their digests were not compared with release-1.0's
in this run.

2 Sign-off
==========

Under the release bars nothing may stay open, so both levels end
``SIGNOFF FAIL``. The partition fails on its open density items and on
nothing else; the top fails on its open items and on the two checks
that need a passing partition. The verdict lines were:

::

   SIGNOFF FAIL axis (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL phase_meter_straps (not signed off): 29 passed; failed: drc, lvs, levels; not applicable: rebuilt, faults

The partition's DRC failed on two items, both in ``signoff/pending``:

::

   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (433.92, 593.46) in axis [open: ...]
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (433.92, 593.46) in axis [open: ...]

The top's DRC failed on the items below, each in ``signoff/pending``
(reasons shortened here):

::

   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1869.12, 1169.91) in phase_meter [open: ...]
   fail rule/AFil.g2: 15 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.' [open: ...]
   fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (2000.00, 400.00) [open: ...]
   fail rule/M3Fil.h, rule/M4Fil.h, rule/M5Fil.h: the same window [open: ...]
   fail rule/metal1_pin_Offgrid: 3072 of '3.1 metal1_pin_Offgrid: ...' [open: tool: ...]

Its LVS compared the top's own level (954,091 instances, 17,030 nets,
163 ports) with no fault and matched the converter's stub, but gave an
error on the partition, which the sign-off command takes as clean only
from a passing report of its own run or from its SPICE netlist:

::

   error inside/axis: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   fail axis: build/signoff/axis/report.json says FAIL

Both follow from the partition's open density items: the partition's
own LVS passed (``top/axis``: 148,043 instances, 28,269 nets and 293
ports compared, no open, short or port fault).

The figures lines were:

::

   axis: bench_latency_cycles=25 bench_strobe_mhz=20 synth_cells=24410 die_area_um2=1.0301e+06
         core_area_um2=1.019e+06 cell_area_um2=4.0559e+05 wire_length_um=1.0621e+06 power_mw=24.48
         period_ns=7.5 setup_slack_ns=0.12876 hold_slack_ns=0.035026 timed_endpoints=12132
         exceptions=4 excepted_endpoints=0
   phase_meter_straps: bench_latency_cycles=25 bench_strobe_mhz=20 synth_cells=11990
         die_area_um2=8.7468e+06 core_area_um2=8.6457e+06 cell_area_um2=2.8465e+05
         wire_length_um=2.2578e+06 power_mw=182.31 period_ns=7.5 setup_slack_ns=0.2874
         hold_slack_ns=0.089543 timed_endpoints=12430 exceptions=12 excepted_endpoints=1562
         max_delays_ns=28.5 die_aspect=1.5977

Sign-off's extraction leaves the metal fill out, so these figures are
those of the layouts without fill. The record check held each level's
figures to its rows in ``runs/signoff.csv``, which release-1.1 wrote
(16 of 16 items passed at the partition, 18 of 18 at the top); the
partition's are equal to release-1.1's. The frozen checks compared each ECO'd
layout with release 1.0's final DEF, and the goals check held their
figures:

.. table:: Frozen checks of release-1.2-first

   ==============  =========  ======  =====================================================
   Figure          Partition  Top     Goal
   ==============  =========  ======  =====================================================
   cells_added     0          0       0
   cells_removed   0          0       0
   cells_resized   0          0       0
   cells_moved     0          0       0
   nets_rerouted   1          4       at most 1 and 4: the fill counts as one net, and at
                                      the top VDD, VSS and VDDA
   ==============  =========  ======  =====================================================

The partition's frozen check passed 14 of 14 items (ports, netlist,
clock tree, logic, placement, base layers, signal pins, pin order,
outline and Via1 to TopVia1), the top's the same 14 of 14. The goals checks passed 6 of 6 and 10
of 10.

3 DRC rules run
===============

Under the release bars the command leaves the kit's extra rules out of
a design of over 10,000 cells, so both levels ran the 590 main rules
with the density rules, and both reports note that the extra rules
were left out.

.. table:: DRC rules by level, release-1.2-first

   ==========  ===========================  ======  ===========================================
   Level       Rules                        Time    Markers
   ==========  ===========================  ======  ===========================================
   partition   590 rules and density        310 s   AFil.g (1), TM2.c (1); both open
   top         590 rules and density        1,729   AFil.g (1), AFil.g2 (15), M2Fil.h to M5Fil.h
                                            s       (1 each), all open; metal1_pin_Offgrid
                                                    (3,072), open as a 'tool:' item
   ==========  ===========================  ======  ===========================================

No marker of Slt.c.TM1 or of any other slit, width or spacing rule of
the top metals was found at either level; the four Slt.c.TM1 markers of
release 1.1 are gone with the split straps.

3.1 Extra rules at the top
--------------------------

The top's DRC with every deck of the kit's extra rules
(``signoff/phase_meter_drc.toml``, ``--only drc``, patience 30) ran
twice:

* A working run on straps-2, the ECO'd GDS before the 40 vias in the
  converter straps' gaps were removed, from 04:57 UTC of the previous
  session on a machine shared with sign-off runs and an LVS run. It was
  stopped after 4 h 40 min. The times below are from that run, and
  include the wait for a share of the machine.
* A run on this release's own GDS (``build/phase_meter/straps``) alone
  on the machine, from 14:15:46 UTC: its decks ran side by side
  (``-j 8``), and the table below gives each deck's time from its log
  and its markers from its marker file, as they stood at 16:40 UTC.
  Two decks had not ended then, and the run was stopped before the end
  of the session, so it gave no verdict.

.. table:: Decks at the top, release GDS, alone on the machine

   ==================================  ==============  ==============================================
   Deck                                Time            Markers
   ==================================  ==============  ==============================================
   main rules, back end                971 s           3,072 metal1_pin_Offgrid (open, 'tool:');
                                                       no TM1.b
   main rules, front end               1,246 s         0
   wells                               948 s           0
   density                             1,260 s         20: AFil.g, AFil.g2 (15), M2Fil.h to
                                                       M5Fil.h (1 each), all open
   extra: front-end rules              none            not ended after 2 h 19 min (9.1 GB), stopped
   extra: LU.a                         2,410 s         0
   extra: LU.d                         1,969 s         0
   extra: LU.d1                        2,323 s         0
   extra: LU.c and LU.c1               none            not ended after 2 h 19 min, stopped
   extra: back-end rules               1,118 s         0
   ==================================  ==============  ==============================================

The deck of extra rules on the front-end layers has no result in
either run: in the first it ran out of memory on the shared machine,
and in the second, alone, it held 9.1 GB and had not ended after two
hours. Its log is written only at the end, so how far it got is not
known. Its clips of section 6 of ``runs/fill_1.rst`` (72 s for 300 um,
167 s for 600 um) grow more slowly than the latch-up deck's, so it may
end within a session started early, but this was not shown.

.. table:: Decks of extra rules at the top, working run on straps-2

   ==================================  ========  ==========================================
   Deck                                Time      Markers
   ==================================  ========  ==========================================
   main rules, back end                          3,240: 168 TM1.b in the converter straps'
                                                 gaps (fixed since), 3,072 metal1_pin_Offgrid
                                                 (open, 'tool:')
   main rules, front end                         0
   wells                                         0
   density                                       20: AFil.g, AFil.g2 (15), M2Fil.h to
                                                 M5Fil.h (1 each), all open
   extra: front-end rules              none      stopped by the machine's memory limit
   extra: LU.a                         5,741 s   0
   extra: LU.d                         5,539 s   0
   extra: LU.d1                        5,039 s   0
   extra: LU.c and LU.c1               none      still running after 4 h 27 min, stopped
   extra: back-end rules               2,874 s   0
   ==================================  ========  ==========================================

The latch-up deck of LU.c and LU.c1 can't end within a session on the
top. Its time grows with about the square of each row's length, since
the tie strips and the dummy Activ of the ``sg13g2_fill_2`` filler
cells merge every row into one comb-shaped Activ polygon; on clips of
300, 600 and 1,200 um it took 127, 671 and 3,028 s, which gives about
12 hours for the top (``runs/fill_1.rst``, section 6). The cause is the
filler cells of release 1.0's frozen database, which are not metal, so
the metal-only ECO can't remove it. The deck stays in the
configuration; its result is not known.

4 LVS of the hand-off netlists
==============================

Sign-off's LVS of each level passed at the partition and matched the
top's own level (section 2). The kit's LVS deck of the hand-off
SPICE netlist against the GDS was run as below:

* ``axis.cdl`` against the partition's GDS matched in release 1.1
  (integration notes, section 2.1). The filled partition adds only fill
  shapes of no net, and was not compared again.
* ``phase_meter.cdl`` against the ECO'd top's GDS, flat with the fill
  cells merged into the top cell, was started in the previous session
  and ran out of memory (47 GB) after 150 minutes. It was not run in
  this session, which kept the machine for the DRC run of section 3.1.
  The top's hand-off netlist is therefore not compared with its GDS by
  the kit's deck; the read-back of ``make views`` holds the LVS
  netlists to the DEF (section 5).

5 Own checks
============

Every own check of ``make signoff`` passed on the filled partition and
the ECO'd top:

.. table:: Own checks of release-1.2-first

   ===========================  ==========================================================
   Check                        Result
   ===========================  ==========================================================
   floorplan, both levels       0 misses, on the filled partition and the ECO'd top
   hand-off views read back     every GDS, LEF, Liberty and netlist with its SDC; OpenSTA
                                within 5 ps of the layout tool at both levels; timing and
                                LVS netlists as in the DEF, 1,180 diodes at the top and
                                16 in the partition; 76 straps reaching the die edge
   flat timing                  func slow setup +0.128 ns, func fast hold +0.019 ns,
                                converter +4.088 / +0.618 ns, partition ports
                                +0.625 / +0.283 ns, every net annotated
   flat timing with fill        func slow setup +0.175 ns, func fast hold +0.013 ns,
                                converter +4.121 / +0.611 ns, partition ports
                                +0.776 / +0.295 ns, every net annotated
   skew across the levels       0.135 to 0.195 ns slow, 0.050 to 0.058 ns fast (limit 0.30)
   scan shift                   partition chains 662 to 663, top chains 3,207 to 3,212
   four-state run               3,000 cycles, 7 responses, 288 position words
   analog rail                  VDDA 1.097 mV (0.091%), limit 2.0%
   digital rails, summed        VDD 0.133%, VSS 0.769%, limit 3.0% a rail
   global-route overflow        0 at both levels, after the route stage and the ECOs
   kit memories' off-grid pins  5,120 off-grid Metal1 pin vertices in the kit memories,
                                0 elsewhere
   bench in four states         all twelve runs pass
   ===========================  ==========================================================

The flat timing without fill reads sign-off's netlists and corner
extractions; the one with fill reads the layout tool's extraction of
the filled layouts. The VDDA figure is the own check's resistance of
the split legs at 45 mA; sign-off's drop with ideal supplies at the
top's pins reads 0.062% on VDDA, 0.100% on VDD and 0.742% on VSS.
``make check-bad`` was not run in this session; every own check was
seen to fail on its bad input in the working builds of the previous
sessions, the fill-aware flat timing and the off-grid check included.

6 Time
======

.. table:: Time of release-1.2-first

   ============================================  ========
   Step                                          Time
   ============================================  ========
   whole run, RTL to GDS, both ECOs, sign-off,   2,565 s
   own checks
   partition's sign-off, slowest check (rtl)     377 s
   top's sign-off, slowest check (drc)           1,729 s
   ============================================  ========

7 Not run
=========

* The latch-up deck of LU.c and LU.c1 at the top: not ended in either
  run of section 3.1; about 12 hours estimated.
* The front-end deck of extra rules at the top: not ended in either run
  of section 3.1.
* The kit's LVS of ``phase_meter.cdl`` against the top's GDS: not
  ended (section 4).
* ``make check-bad``: not run in this session.
* Sign-off's extraction and timing with the fill: the command's
  extraction leaves the fill out; the own flat timing with fill stands
  in.

8 Hand-off views
================

``make views`` wrote the files below into ``build/handoff``, and
``scripts/handoff_table.py`` wrote the table from them and from the
table of release-1.1's record. The date-free digests of the GDS files
(``scripts/gds_digest.py``) were
``f2328290b65487244bd2ba900e8efbcb33efdc0b54f8ece0814dd184a13cb750``
for ``axis.gds`` and
``b81c8770a6fe6ac8aadf8004b2821466f57da19f1798bb5af0f1bb50ccd2da82``
for ``phase_meter.gds``; both differ from release 1.1's.

.. table:: Hand-off views of release-1.2-first

   ===========================  ===========  ================================================================  ===========
   File                               Bytes  SHA-256                                                           Against 1.1
   ===========================  ===========  ================================================================  ===========
   ``axis.cdl``                   2,153,008  83c017be921755931a6a4c3253d9c6f1b5ac5d52814557915143e797b1b8ca75  equal
   ``axis.func.sdc``                130,252  beb867f53ddeefba33b14a9104ca76332704856691a1ac417f5c4eb74ab9f364  differs
   ``axis.gds``                  50,338,660  4b1881fb5411d6964936c12b5dbc1a2fd59e2551581c9bd469e6b4ebf29a38c3  differs
   ``axis.lef``                     161,897  b68283a0e3a1202ec20cf93e1fb2ee58ee24e6d9284eaea4d43a1c7d50dc6d8e  equal
   ``axis.lvs.v``                 4,155,245  f047a8262e12faee7fba3be9010d8744736586ae507454c84357b725ff2d3c27  equal
   ``axis.shift.sdc``               130,650  2c0f53dba8bf8ca29aebaeadab1a4756a90f2b4e644095cc7a8345727e4f4de0  differs
   ``axis.spef``                 33,264,180  ae2c2781a70390b4360e9acefb59fac7dfc5a35375ce174c6bbbf9aa7c1e3d12  differs
   ``axis.v``                     3,315,595  ec1ce771f6cf6815644e5dbd637351241eb25c70b815d72ff9721e29a8899a75  equal
   ``axis_fast.lib``                958,849  dd04f3303138a32709c009e840d9e14149e159b272a28bee270c9b90bd18aa87  differs
   ``axis_slow.lib``                960,139  27b40e8ab30cb365a1b62112189f1d6114976f301c5d42516ea431a6f54ba49a  differs
   ``axis_typ.lib``                 959,035  a912835fb15d153c2ae91a1cf42f51cd4368c06a81ed61891b9495f0dc6187e1  differs
   ``beat_converter.cdl``             1,347  c907f5a6ade629b04ba564bd5bcf7a418a1ba0160c5f2db536f703133e911052  equal
   ``beat_converter.lef``            18,123  c6c888a6dc69a0b1d443a9fba8a4410215a30558b17e52c6b9365efbeb0c8901  equal
   ``beat_converter_fast.lib``        4,455  7b989ca9a424e922f4577a174f5760196ca7aa6d4a227d2a0cb238217dfb48d9  equal
   ``beat_converter_slow.lib``        4,455  406140e6f0296bd151183c3d92189df93383cbc5ac36ef718a509648654e78a1  equal
   ``beat_converter_typ.lib``         4,448  4d5bd50fced7974913cef55f37e784f0298c268eb22220d74dc8a9178110039a  equal
   ``phase_meter.cdl``            1,501,901  f5581a59346fc4191cd8be624b82ac10c607f16a99e394713fd8bae09b824c55  equal
   ``phase_meter.func.sdc``          59,957  bf71b16af286e2e1bce023200920ef63f945bf0a80e60dccbdd227c29537d73d  differs
   ``phase_meter.gds``          223,869,652  a5a3fb63e9a3a718c5f6f0e04a5d77e35a05e842aae1e4f07c2057409bd8280f  differs
   ``phase_meter.lef``               83,175  e0c18350691161b229f08484a8be5d920b857a029f543d33b7daf345663b8e25  differs
   ``phase_meter.lvs.v``          2,754,082  b70f68159704d487d5986be8bf9b646379846bd8e13501ba3ebe559ff727407b  equal
   ``phase_meter.shift.sdc``         60,213  dec65bc44d76b3da6cac5c297397a4a1304743ec01d5b96710ac322a81260054  differs
   ``phase_meter.spef``          29,970,272  fa37c1b06268a9616b9977b3c547376b4eb78fe406054bc8281d3968dc3ec713  differs
   ``phase_meter.v``              2,227,187  c3bf71ca3f424058f6802339fca0141733790e6b43d161dd6fb85f5456dfe607  equal
   ``phase_meter_fast.lib``         464,267  e9688e5c2442bc8e32b7de5f7840a7238bbc4fab7067446d025dd613b792c7d5  differs
   ``phase_meter_slow.lib``         450,151  ad139d84647febef4f0e5e8208f0f873766f30a9760f7a90ffc0dbe94446474b  differs
   ``phase_meter_typ.lib``          466,235  58cdde62c81f405ea295e7e105c5a031c16393d688d2d78a29d36d1d0996b1bb  differs
   ===========================  ===========  ================================================================  ===========

The files differ from release 1.1 for the reasons below.

.. table:: Changes of the hand-off views since release 1.1

   =====================================  ============================================================
   Files                                  Reason
   =====================================  ============================================================
   ``axis.gds``, ``phase_meter.gds``      metal fill at both levels; split converter straps and their
                                          pins at the top; each library cell read once at the top
   ``phase_meter.lef``                    the converter's VSS and VDDA pins split into two shapes each
   ``axis.spef``, ``phase_meter.spef``    the router's extraction counts the fill
   ``axis_*.lib``, ``phase_meter_*.lib``  written from the filled layouts
   ``*.func.sdc``, ``*.shift.sdc``        the commit in the head
   =====================================  ============================================================

The netlists (``*.v``, ``*.lvs.v``, ``*.cdl``), the partition's LEF and
the converter's views equal release 1.1's byte for byte.

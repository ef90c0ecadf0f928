.. ------------------------------------------------------------------
.. release_1_1.rst             Release 1.1: clean build and sign-off
.. ------------------------------------------------------------------

==========================================
Run release-1.1: clean build and sign-off
==========================================

1 Run
=====

A clean clone of commit d6f5834, with an empty build folder, was built
from RTL to GDS at both levels, then through the top's strap ECO, and
signed off by::

   make signoff SIGNOFF_FLAGS=--release

which runs the sign-off command with its release bars on the partition
(``signoff/axis.toml``) and on the ECO'd top
(``signoff/phase_meter_straps.toml``), and then every own check. The
run started at 20:06:20 UTC and ended with status 0 after 3,805 s.

The top's final layout before the ECO, release 1.0's, was built as
part of the run but not signed off again. It is judged by run
release-1.0: its date-free GDS digest (``d060300c...``) and that of the
partition (``a44e7f14...``) equal the digests recorded there, and the
final DEFs of both levels and the ECO'd DEF equal those of the working
build byte for byte.

2 Sign-off
==========

Both levels passed under the release bars, the record check included.
The verdict lines were:

::

   SIGNOFF PASS axis: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS phase_meter_straps: 32 passed; not applicable: rebuilt, faults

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

The record check compared the top's figures with the row of
signoff-top-8 in ``runs/signoff.csv`` (18 of 18 items passed). The
frozen check compared the ECO'd top with the final DEF of release 1.0,
and the goals check held its figures to their goals:

.. table:: Frozen check of release-1.1

   ==============  =====  =====  ================================================
   Figure          Value  Goal   Items
   ==============  =====  =====  ================================================
   cells_added     0      0      21 of 21 passed: ports, netlist, clock tree,
   cells_removed   0      0      logic, placement, base layers, signal pins, pin
   cells_resized   0      0      order, outline, and every layer from Metal1 to
   cells_moved     0      0      TopVia2
   nets_rerouted   2      2
   ==============  =====  =====  ================================================

The two rerouted nets are VDD and VSS, which the ECO redraws.

3 DRC rules run
===============

Under the release bars the command leaves the kit's extra rules out of
a design of over 10,000 cells, so both levels ran 590 rules in
release-1.1, with no marker, and both reports note it. The extra rules
were run outside the release bars as listed below.

.. table:: DRC rules by level

   ==========  ===================  ==================================  =============================
   Level       release-1.1          Extra rules                         Result
   ==========  ===================  ==================================  =============================
   partition   590 rules, 0         862 rules in signoff-axis-3, on a   0 markers
                                    GDS with the same digest
   top         590 rules, 0         ``signoff/phase_meter_drc.toml``,   4 markers of Slt.c.TM1;
               (ECO'd GDS)          ``--only drc``, on the ECO'd GDS    two decks unfinished
   ==========  ===================  ==================================  =============================

The top's run with the extra rules started at 19:05 UTC on the ECO'd
GDS of the working build, whose DEF equals release-1.1's, with a
patience of 12. Its base rules found no marker. Four of its six decks
of extra rules ended after 12 to 88 minutes each. The other two, one
with 181 rules of the front-end layers and one with the latch-up rules
LU.c and LU.c1, had not ended after four and a half hours, when this
record was written, so their result is unknown and the run gave no
verdict. The finished decks found 4 markers, all of rule Slt.c.TM1
(TopMetal1 wider than 30 um in both directions needs slits):

.. table:: Slt.c.TM1 markers on the top

   ============================================  ==============================================
   Place (um)                                    Shape
   ============================================  ==============================================
   x = 1,609.12 to 1,649.12, y = 0 to 47.80      VSS strap from the south pin to the converter
   x = 1,689.12 to 1,729.12, y = 0 to 47.80      VDDA strap from the south pin to the converter
   x = 2,009.12 to 2,049.12, y = 0 to 47.80      VDDA strap from the south pin to the converter
   x = 2,089.12 to 2,129.12, y = 0 to 47.80      VSS strap from the south pin to the converter
   ============================================  ==============================================

Each strap is 40 um wide, as wide as the converter's pin, because the
specification's drop budget for VDDA asks for at least 30 um
(specification, section 13.2). The fix is two straps of at most 30 um
each, or slits, in the supply script of the top. That script builds
release 1.0's database, which this release keeps unchanged, and the
strap ECO may change TopMetal2 only, so the markers stand open in this
release.

4 Own checks
============

Every own check of ``make signoff`` passed on the partition and the
ECO'd top. Their results are listed below.

.. table:: Own checks of release-1.1

   ===========================  ==========================================================
   Check                        Result
   ===========================  ==========================================================
   floorplan, both levels       0 misses, on the partition and the ECO'd top
   hand-off views read back     every GDS, LEF, Liberty and netlist with its SDC; OpenSTA
                                within 5 ps of the layout tool at both levels (0.3 ps at
                                most); timing and LVS netlists as in the DEF, 1,180
                                diodes at the top and 16 in the partition; 76 straps
                                reaching the die edge
   flat timing                  func slow setup +0.128 ns, func fast hold +0.019 ns,
                                converter +4.088 / +0.618 ns, partition ports
                                +0.625 / +0.283 ns, every net annotated
   skew across the levels       0.135 to 0.195 ns slow, 0.050 to 0.058 ns fast (limit 0.30)
   scan shift                   partition chains 662 to 663, top chains 3,207 to 3,212
   four-state run               3,000 cycles, 7 responses, 288 position words
   analog rail                  VDDA 0.494 mV (0.041%), limit 2.0%
   digital rails, summed        VDD 0.133%, VSS 0.751%, limit 3.0% a rail
   global-route overflow        0 at both levels, after the route stage and the hold ECO
   bench in four states         all twelve runs pass
   ===========================  ==========================================================

The strap ECO routes no signal, so the overflow check reads the logs of
the route stage and the hold ECO, which the ECO'd top inherits
unchanged (frozen check). ``make check-bad`` ran in the working build
of the same commit's scripts and every own check failed on its bad
input, the three new read-back cases included.

5 Time
======

The time of each part, from the time stamps of the run's files, is
given below.

.. table:: Time by part

   ====================================  ===================  ==========
   Part                                  From, to (UTC)       Minutes
   ====================================  ===================  ==========
   synthesis and layout, both levels     20:06:20, 20:10:04   3.7
   strap ECO of the top                  20:10:04, 20:10:43   0.7
   hand-off views and read-back          20:10:43, 20:11:58   1.3
   floorplan check, pictures             20:11:58, 20:12:37   0.7
   sign-off, partition                   20:12:37, 20:22:53   10.3
   sign-off, ECO'd top                   20:22:53, 21:02:08   39.3
   own checks, bench in four states      21:02:08, 21:09:45   7.6
   ====================================  ===================  ==========

The top's DRC with the extra rules shared the machine during the run.

6 Not run
=========

The top's final layout before the ECO was not signed off again. Density
was not checked at either level, and the kit's SRAMs are black boxes in
DRC and LVS. Outside the run, the kit's KLayout LVS matched the
partition's GDS with ``axis.cdl`` (28,229 nets, 27,985 instances,
285 ports) once the fill and via cells were merged into the top cell
of a copy, with the SRAMs compared at their pins because the kit's SRAM
layouts do not match their own CDL in that deck. The same run on the
top did not finish within 75 minutes, so ``phase_meter.cdl`` has not
been compared with the GDS. The equivalence of the RTL with the final netlists is shown in
mode ``func`` only, with 360 compare points of the partition and 79 of
the top resting on random cycles.

7 Hand-off views
================

``make views`` wrote the files below into ``build/handoff``. The
date-free digests of the GDS files (``scripts/gds_digest.py``) were
``a44e7f144709a2dd1789dd3ad9cf07379c342d4fe848fb107eae6bb2f0188954``
for ``axis.gds``, equal to release 1.0's, and
``667dfb5d8db61882630c849ae407be8a5ff82b7937a662bfc35543b52ace92df``
for ``phase_meter.gds``. The hand-off SDC files name the commit in
their heads. Every other file equalled the working build's byte for
byte.

.. table:: Hand-off views of release-1.1

   ===========================  ===========  ================================================================  ===========
   File                               Bytes  SHA-256                                                           Against 1.0
   ===========================  ===========  ================================================================  ===========
   ``axis.cdl``                   2,153,008  83c017be921755931a6a4c3253d9c6f1b5ac5d52814557915143e797b1b8ca75  new
   ``axis.func.sdc``                139,548  d4aee4aec33dfa79a596cdf442977216825d41e7e643029391806a1b55f484c9  differs
   ``axis.gds``                  36,808,524  42ee4980bd4643239063de993c7f6b60c92943f6091097aaca3d75811c38a4c6  dates only
   ``axis.lef``                     161,897  b68283a0e3a1202ec20cf93e1fb2ee58ee24e6d9284eaea4d43a1c7d50dc6d8e  equal
   ``axis.lvs.v``                 4,155,245  f047a8262e12faee7fba3be9010d8744736586ae507454c84357b725ff2d3c27  new
   ``axis.shift.sdc``               139,946  8daf61dbff753e5522ca504b9a4610df3890bd85de73c9648916d5bbc0ec085c  differs
   ``axis.spef``                 33,262,811  87eacfb9a9fa6ad70d92cd168b9008294cad484528bb9a00b42f262696a7bd44  equal
   ``axis.v``                     3,315,595  ec1ce771f6cf6815644e5dbd637351241eb25c70b815d72ff9721e29a8899a75  differs
   ``axis_fast.lib``                958,108  a7b5042b1fa3162b570e360ee9a5b7fa9f40b5521f81c52fe0efcd2f7b589fe6  equal
   ``axis_slow.lib``                958,662  8d0a815493c2448312de799ecc39345d36a8c4552c4c675a9272da0a309c3709  equal
   ``axis_typ.lib``                 956,472  faf0ddbf7f2b120b76c09f322ef42d635dab644603f55d3cd0d021abbdec4f86  equal
   ``beat_converter.cdl``             1,347  c907f5a6ade629b04ba564bd5bcf7a418a1ba0160c5f2db536f703133e911052  new
   ``beat_converter.lef``            18,123  c6c888a6dc69a0b1d443a9fba8a4410215a30558b17e52c6b9365efbeb0c8901  equal
   ``beat_converter_fast.lib``        4,455  7b989ca9a424e922f4577a174f5760196ca7aa6d4a227d2a0cb238217dfb48d9  equal
   ``beat_converter_slow.lib``        4,455  406140e6f0296bd151183c3d92189df93383cbc5ac36ef718a509648654e78a1  equal
   ``beat_converter_typ.lib``         4,448  4d5bd50fced7974913cef55f37e784f0298c268eb22220d74dc8a9178110039a  equal
   ``phase_meter.cdl``            1,501,901  f5581a59346fc4191cd8be624b82ac10c607f16a99e394713fd8bae09b824c55  new
   ``phase_meter.func.sdc``          59,957  ac87d60d57ae60acfd748776dd5cf863aedd99fd4a45bead00d75f2b8e96eab5  differs
   ``phase_meter.gds``          127,459,130  1d6504a483263cdb8b5fbdc90f88925a70be93dc1ec04267c87e658cab2a5b01  differs
   ``phase_meter.lef``               82,867  8fd4f4359637a40cd0f757660252ea9699395a4e857b90656639686cb473b6f6  differs
   ``phase_meter.lvs.v``          2,754,082  b70f68159704d487d5986be8bf9b646379846bd8e13501ba3ebe559ff727407b  new
   ``phase_meter.shift.sdc``         60,213  3787361b7bd2b3fb9e4aff6c95cc1c98c06517650acf7b81b618af2cfd0f6d24  differs
   ``phase_meter.spef``          29,971,386  95b69a8b0330ea632a8434b80a09d760411d3a6bd4cd354fd7ff307063345874  differs
   ``phase_meter.v``              2,227,187  c3bf71ca3f424058f6802339fca0141733790e6b43d161dd6fb85f5456dfe607  differs
   ``phase_meter_fast.lib``         465,138  9ea8aac67c9b624d80c5d9e587aabbf83a565c018dc5ab88b37c874e2cfe7aed  differs
   ``phase_meter_slow.lib``         451,283  d1d127b2784102c0c6b0eee3ee35cfa87f6713403c97918ba2892329a81ea5fe  differs
   ``phase_meter_typ.lib``          466,672  b802312b362fd4aeebc6a1692b6700b70b0191b3c4e7ece12ef3fdf80d854c43  differs
   ===========================  ===========  ================================================================  ===========

The files differ from release 1.0 for the reasons below.

.. table:: Changes of the hand-off views since release 1.0

   ===================================  ==============================================================
   Files                                Reason
   ===================================  ==============================================================
   ``phase_meter.gds``, ``.lef``        the TopMetal2 straps and their pins reach the die edge
   ``phase_meter.spef``,                60 signal nets near the east and west edges see the new strap
   ``phase_meter_*.lib``                ends, by at most 0.4% of their capacitance
   ``axis.v``, ``phase_meter.v``        the antenna diodes are included
   ``*.lvs.v``, ``*.cdl``               new netlists for LVS
   ``*.func.sdc``, ``*.shift.sdc``      outputs held by data checks, driving cells without a library,
                                        the commit in the head
   ``axis.gds``                         write dates only, the date-free digest is equal
   ===================================  ==============================================================

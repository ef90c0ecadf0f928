.. ------------------------------------------------------------------
.. release_1_2.rst             Release 1.2: clean build and sign-off
.. ------------------------------------------------------------------

==========================================
Run release-1.2: clean build and sign-off
==========================================

1 Run
=====

A clean clone of commit 0c12a51, with an empty build folder, was built
from RTL to GDS at both levels, then through the partition's ECO and
the top's ECO, and judged by::

   make signoff SIGNOFF_FLAGS=--release

which runs the sign-off command with its release bars on the filled
partition (``signoff/axis.toml``) and on the ECO'd top
(``signoff/phase_meter_straps.toml``), with the kit's density rules on,
and then every own check. The run started at 20:31:36 UTC and ended
with status 0 after 5,418 s, on a machine (15 cores, 47 GB)
shared with a run of ``make check-bad`` on the working tree in its
first six minutes, and with document edits.

The first candidate for this release, commit d0c7416, ended
``SIGNOFF FAIL`` at both levels on the Activ and window density rules
(run record of release-1.2-first). The ECOs of this commit put decap
cells in the rows' free sites and fill the converter's ring
(``runs/decap_fill_1.rst``).

The final databases of both levels before the ECOs, release 1.0's,
were built as part of the run but not signed off again; they are judged
by run release-1.0.

2 Sign-off
==========

Both levels passed under the release bars. The verdict lines were:

::

   SIGNOFF PASS axis: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS phase_meter_straps: 32 passed; not applicable: rebuilt, faults

The figures lines were:

::

   axis: bench_latency_cycles=25 bench_strobe_mhz=20 synth_cells=24410 die_area_um2=1.0301e+06
         core_area_um2=1.019e+06 cell_area_um2=4.0559e+05 wire_length_um=1.0621e+06 power_mw=24.504
         period_ns=7.5 setup_slack_ns=0.12876 hold_slack_ns=0.035026 timed_endpoints=12132
         exceptions=4 excepted_endpoints=0
   phase_meter_straps: bench_latency_cycles=25 bench_strobe_mhz=20 synth_cells=11990
         die_area_um2=8.7468e+06 core_area_um2=8.6457e+06 cell_area_um2=2.8465e+05
         wire_length_um=2.2578e+06 power_mw=182.62 period_ns=7.5 setup_slack_ns=0.2874
         hold_slack_ns=0.089543 timed_endpoints=12430 exceptions=12 excepted_endpoints=1562
         max_delays_ns=28.5 die_aspect=1.5977

Sign-off's extraction leaves the metal fill out, so the slacks are
those of the layouts without fill, and equal release-1.2-first's. The
power rose by 0.02 mW at the partition and 0.3 mW at the top with the
decap cells' leakage. The record check held each level's figures to
its rows in ``runs/signoff.csv`` (16 of 16 items passed at the
partition, 18 of 18 at the top).

The frozen checks compared each layout with release 1.0's final DEF,
leaving out the cells named ``FILLER_*`` (filler and decap cells), and
the goals check held their figures:

.. table:: Frozen checks of release-1.2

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

Both frozen checks passed 15 of 15 items (ports, netlist, clock tree,
logic, placement, base layers, signal pins, pin order, outline and
Via1 to TopVia1), and both noted the changes that ``frozen.except``
allowed: 148,142 at the partition and 1,198,822 at the top, the
removed filler cells and the decap and filler cells in their sites.
The goals checks passed 6 of 6 and 10 of 10.

3 DRC rules run
===============

Under the release bars the command leaves the kit's extra rules out of
a design of over 10,000 cells, so both levels ran the main rules with
the density rules, and both reports note that the extra rules were left
out. No marker was found.

.. table:: DRC by level, release-1.2

   ==========  ===================  ========  =======
   Level       Rules                Time      Markers
   ==========  ===================  ========  =======
   partition   main and density     760 s     0
   top         main and density     3,273 s   0
   ==========  ===================  ========  =======

The densities that the kit's deck read are given in the integration
notes, section 10.2. At the top the partition and the kit's SRAMs were
taken as black boxes, the partition from its passing report of this
run, so the off-grid Metal1 pins inside the kit SRAMs that
release-1.2-first reported were not read.

3.1 Extra rules
---------------

After the release run, the DRC with every deck of the kit's extra
rules was run at both levels (runs drc-extra-top-1 and
drc-extra-axis-1) on the working build of commit 6f6ac3f,
whose hand-off GDS files have the same date-free digests as this
release's (section 8). Each run used ``--only drc`` with an output
folder of its own and ``-j 8`` (top) or ``-j 6`` (partition). The top's
run (``signoff/phase_meter_drc.toml``, patience 30) shared the machine
with two working runs of the LVS deck of section 4, and the
partition's (``signoff/axis_drc.toml``) with one. Both passed the
drc check::

   PASS  drc          3 of 3 items passed, 2176 s
           note: black boxes, not checked inside: axis (passed in build/signoff/axis/report.json)
   PASS  drc          3 of 3 items passed, 667 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

Each ran 862 KLayout rules with the density rules. The table below
gives each deck's time from its log and its markers from its marker
file.

.. table:: Decks with the extra rules, release 1.2's layouts

   ============================  =========  =======  =========  =======
   Deck                          Top        Markers  Partition  Markers
   ============================  =========  =======  =========  =======
   main rules, front end         437 s      0        130 s      0
   main rules, back end          589 s      0        153 s      0
   wells                         254 s      0        78 s       0
   density                       1,339 s    0        195 s      0
   extra: front-end rules        1,258 s    0        389 s      0
   extra: LU.a                   508 s      0        136 s      0
   extra: LU.d                   724 s      0        259 s      0
   extra: LU.d1                  724 s      0        249 s      0
   extra: LU.c and LU.c1         528 s      0        189 s      0
   extra: back-end rules         596 s      1 (see   176 s      0
                                            below)
   ============================  =========  =======  =========  =======

The one marker in the top's file, M2.d (Metal2 area under 0.144 um2),
lies inside the partition at x = 2,336.1 um, y = 1,147.3 um, and the
command did not count it, because it falls in the partition's black
box. The command keeps only the partition's shapes near its edge in
the layout that its decks read, and there the Via2 pad at the
partition's south edge is cut off from the Metal2 wire that it ends.
The partition's own run, which reads that wire whole, found no M2.d
marker.

On release-1.2-first, whose free sites held ``sg13g2_fill_1`` and
``sg13g2_fill_2`` cells, the LU.c deck had not ended after 2 h 19 min
alone on the machine, and the front-end deck after the same time. With
the decap cells of this release they took 528 s and 1,258 s. Each fill
cell draws an Activ stub that joins the rows' tie strip, which made
each row one comb-shaped Activ polygon. The top held 936,532 fill
cells then and holds 8,807 now, in gaps too narrow for a decap cell,
and the decap cells' Activ stays clear of the strip.

4 LVS of the hand-off netlists
==============================

Sign-off's LVS passed at both levels: at the partition with the kit's
SRAMs as black boxes, and at the top with the partition taken as clean
from its passing report and the kit's SRAM as a black box. The read-back
of ``make views`` holds the LVS netlists to the DEF (section 5).

After the release run, ``make check-kit-lvs`` (commit dd9bfdf, runs
kit-lvs-axis-1 and kit-lvs-top-1) ran the kit's LVS deck on the same
working build as section 3.1, with the
procedure of the integration notes, section 2.6. Both hand-off
netlists match their GDS::

   KIT LVS PASS axis: netlists match
   KIT LVS axis: 28229 nets, 285 pins, 60790 instances paired; 414 nets paired by choice among equals
   KIT LVS PASS phase_meter: netlists match
   KIT LVS phase_meter: 17007 nets, 152 pins, 283811 instances paired; 414 nets paired by choice among equals

The partition's run took 368 s and the top's 1,916 s, at most 3.3 GB,
with the top's contents of the four partitions extracted and compared
with ``axis.cdl``. The SRAMs and the converter stub are merged into the
level above them, so this deck does not compare which net reaches
which of their pins, and the 412 tie-cell nets on the SRAMs' unused
pins at each level are paired by choice. A first run at the partition,
with the SRAMs' metal resistor marks kept, failed. The layout's SRAMs
kept 528 and 800 resistors and lost their pins in the deck's purge,
while the schematic's empty SRAM subcircuits were purged whole, so the
layout's SRAMs had no partner. The marks are now removed with the
other front-end shapes.

A clean clone of commit 6f74137, with an empty build folder, repeated
``make check-kit-lvs`` and the partition's DRC with the extra rules.
Its hand-off GDS files had this release's date-free digests, both
netlists matched with the same counts as above (446 s and 2,098 s),
and the partition's DRC passed again with no marker (748 s).

5 Own checks
============

Every own check of ``make signoff`` passed on the filled partition and
the ECO'd top:

.. table:: Own checks of release-1.2

   ===========================  ==========================================================
   Check                        Result
   ===========================  ==========================================================
   floorplan, both levels       0 misses, on the filled partition and the ECO'd top
   hand-off views read back     every GDS, LEF, Liberty and netlist with its SDC; OpenSTA
                                within 0.4 ps of the layout tool at both levels; timing
                                and LVS netlists as in the DEF, 283,814 instances at the
                                top and 60,792 in the partition, decap cells and diodes
                                included; 76 straps reaching the die edge
   flat timing                  func slow setup +0.128 ns, func fast hold +0.019 ns,
                                converter +4.088 / +0.618 ns, partition ports
                                +0.625 / +0.283 ns, every net annotated
   flat timing with fill        func slow setup +0.168 ns, func fast hold +0.0025 ns,
                                converter +4.120 / +0.611 ns, partition ports
                                +0.769 / +0.295 ns, every net annotated
   skew across the levels       0.135 to 0.195 ns slow, 0.050 to 0.058 ns fast (limit 0.30)
   scan shift                   partition chains 662 to 663, top chains 3,207 to 3,212
   four-state run               3,000 cycles, 7 responses, 288 position words
   analog rail                  VDDA 1.097 mV (0.091%), limit 2.0%
   digital rails, summed        VDD 0.140%, VSS 0.750%, limit 3.0% a rail
   global-route overflow        0 at both levels, after the route stage and the ECOs
   kit memories' off-grid pins  5,120 off-grid Metal1 pin vertices in the kit memories,
                                0 elsewhere
   bench in four states         all twelve runs pass
   ===========================  ==========================================================

The flat timing without fill reads sign-off's netlists and corner
extractions, which leave out the fill and the decap cells' Metal1. The
one with fill reads the layout tool's extraction of the filled
layouts, which counts both. Its worst hold, +0.0025 ns at
``pos_data[31]``, was +0.013 ns in release-1.2-first: the output delay
refers to the clock at a partition's register, and the decap cells'
Metal1 under the partition's clock wires delays that clock. Sign-off's
drop with ideal supplies at the top's pins reads 0.062% on VDDA,
0.100% on VDD and 0.721% on VSS.

``make check-bad`` ran on the working tree with the content of this
commit (20:32 to 20:37 UTC) and showed every own check failing on its
bad input. The two new scripts of the ECOs stop on a bad input as well:
``scripts/activ_fill.py`` when under 1,000 um2 of fill fits, and
``scripts/lef_fill_lanes.py`` on a DEF without fill on the layer
(run record of fill-axis-2 and straps-3).

6 Time
======

.. table:: Time of release-1.2

   ============================================  ========
   Step                                          Time
   ============================================  ========
   whole run, RTL to GDS, both ECOs, sign-off,   5,418 s
   own checks
   partition's sign-off, last check (rtl)        804 s
   top's sign-off, last check (routing)          3,610 s
   ============================================  ========

The layout steps took a few minutes only, because the tools reuse the
results of a step whose inputs are unchanged.

7 Not run
=========

* Within the release run: the kit's extra DRC rules and the kit's LVS
  deck. Both were run afterwards on the same layouts (sections 3.1
  and 4).
* The kit's DRC and LVS inside the kit's SRAMs, which every run takes
  as black boxes or merges into the level above.
* Sign-off's extraction and timing with the fill: the command's
  extraction leaves the fill out; the own flat timing with fill stands
  in.

8 Hand-off views
================

``make views`` wrote the files below into ``build/handoff``, and
``scripts/handoff_table.py`` wrote the table from them and from the
table of release-1.1's record. The date-free digests of the GDS files
(``scripts/gds_digest.py``) were
``75f1a11505fa75f2bfa142ab88433583be0c06ac6363100026150f3a5d9a1a03``
for ``axis.gds`` and
``ddaca287fef5433ddf1ad3d47881845280ff92f704e74af8b2cd75fcc3353a28``
for ``phase_meter.gds``; both differ from release 1.1's.

.. table:: Hand-off views of release-1.2

   ===========================  ===========  ================================================================  ===========
   File                               Bytes  SHA-256                                                           Against 1.1
   ===========================  ===========  ================================================================  ===========
   ``axis.cdl``                   3,431,381  f1f0779199b850a914b2b24612f1034ac1a676bdbb2e56689dab14d748bce993  differs
   ``axis.func.sdc``                121,537  ec82aa06a6fb6a28c680b4241c4172d1adfcd90c4228e2f05a4c53a0475b3e31  differs
   ``axis.gds``                  44,070,710  a1d45fee127b47d2e905a32522f09f3bcd2a372b708e56e5b55c7b9e55fd1faa  differs
   ``axis.lef``                     164,435  af58a85a482a2066f235bd397d4e353609089b161c1b7d350b03af463be9d52f  differs
   ``axis.lvs.v``                 6,089,728  f2b7a94d38515fc37f2c95928088478cfb0cbcbed87d58ee961147362c26a419  differs
   ``axis.shift.sdc``               121,935  d92b0786391579ad4d9a2a4e45e3a1af3fb62c5de0a23dfb81ef9c5b72110d81  differs
   ``axis.spef``                 33,134,797  af9412532c6525d3b2fb2666a422a7210a8b75d3878525b66c028a48adbab8c6  differs
   ``axis.v``                     4,462,710  93edccde41304a6d34ab3a6fbac33378a647f17f0f848700086b07f4ef9408b4  differs
   ``axis_fast.lib``                958,828  108c5f4df758b99eeb06709b0b6186c01c5191f4c429023aed75bc022b8bdf5b  differs
   ``axis_slow.lib``                959,694  ac780ab2525a8eb1d2b028a63489e82eb7205aab358b92a6d1858ab913e8771d  differs
   ``axis_typ.lib``                 959,324  2bd52f592dafb66a4c62add3adb57dfd33398409c2a41a4be3f4921976a68b02  differs
   ``beat_converter.cdl``             1,347  c907f5a6ade629b04ba564bd5bcf7a418a1ba0160c5f2db536f703133e911052  equal
   ``beat_converter.lef``            18,123  c6c888a6dc69a0b1d443a9fba8a4410215a30558b17e52c6b9365efbeb0c8901  equal
   ``beat_converter_fast.lib``        4,455  7b989ca9a424e922f4577a174f5760196ca7aa6d4a227d2a0cb238217dfb48d9  equal
   ``beat_converter_slow.lib``        4,455  406140e6f0296bd151183c3d92189df93383cbc5ac36ef718a509648654e78a1  equal
   ``beat_converter_typ.lib``         4,448  4d5bd50fced7974913cef55f37e784f0298c268eb22220d74dc8a9178110039a  equal
   ``phase_meter.cdl``           12,020,971  db04f4857adff74dc1740c93cfd378a345157f21618bb7543a90be1f18777f27  differs
   ``phase_meter.func.sdc``          58,777  52d394c8927faefba576446b57a5d944c0dcf35d230c53830caeedeaf0e3fc57  differs
   ``phase_meter.gds``          161,596,254  80a62471c71203af466e3984b9e56019ba2976b8a19eff8c5c61c0f1d74b663b  differs
   ``phase_meter.lef``               83,175  e0c18350691161b229f08484a8be5d920b857a029f543d33b7daf345663b8e25  differs
   ``phase_meter.lvs.v``         18,598,222  58a12f540da4a38646a86f7fd7b36be8b84c2cbdb230e62b4745fda2de3e2ef4  differs
   ``phase_meter.shift.sdc``         59,033  f9d8b9fce2301a7473abd9c455b110525bfde1114df13a2eaf8b54042045d2c5  differs
   ``phase_meter.spef``          29,878,729  4143716df9a1f440c0668b7d2b87cd35e5c97a2ecec13ff6d448a92d400b23e4  differs
   ``phase_meter.v``             11,681,207  c618e9d1418605e79d2ffa87d3cdf8e543f3d12bfe0fe33bda8965b63d9ed040  differs
   ``phase_meter_fast.lib``         463,947  4a56de2dea8e25798b55b2792bfad080999fd2cc934ce8f911b8b82f1994f446  differs
   ``phase_meter_slow.lib``         450,246  51447f3c3d4266351a195823b8d84035c6dca218dc3645c7f4b9c05413987a6e  differs
   ``phase_meter_typ.lib``          466,695  55ff7da1968406dc566b593eb83eb44461f016ec99f404cbe6103aa776386b3d  differs
   ===========================  ===========  ================================================================  ===========

The files differ from release 1.1 for the reasons below.

.. table:: Changes of the hand-off views since release 1.1

   =====================================  ============================================================
   Files                                  Reason
   =====================================  ============================================================
   ``axis.gds``, ``phase_meter.gds``      decap cells in the free sites; metal fill at both levels,
                                          TopMetal2 fill in the partition; Activ and metal fill in
                                          the converter's ring; split converter straps and their
                                          pins at the top; each library cell read once at the top
   ``axis.v``, ``axis.lvs.v``,            the decap cells, which hold devices and supply pins
   ``axis.cdl``, ``phase_meter.v``,
   ``phase_meter.lvs.v``,
   ``phase_meter.cdl``
   ``axis.lef``                           TopMetal2 blocked in the 77 fill lanes
   ``phase_meter.lef``                    the converter's VSS and VDDA pins split into two shapes each
   ``axis.spef``, ``phase_meter.spef``    the router's extraction counts the fill and the decap cells
   ``axis_*.lib``, ``phase_meter_*.lib``  written from the filled layouts
   ``*.func.sdc``, ``*.shift.sdc``        the commit in the head, and the slacks in the head
   =====================================  ============================================================

The converter's views equal release 1.1's byte for byte.

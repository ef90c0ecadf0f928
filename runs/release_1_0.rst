.. ------------------------------------------------------------------
.. release_1_0.rst             Release 1.0: clean build and sign-off
.. ------------------------------------------------------------------

==========================================
Run release-1.0: clean build and sign-off
==========================================

1 Run
=====

A clean clone of commit 1e47849, with an empty build folder, was built
from RTL to GDS at both levels and signed off by::

   make signoff SIGNOFF_FLAGS=--release

which runs the sign-off command with its release bars on the partition
and then on the top, and then every own check. The run started at
14:58:29 UTC and ended with status 0 after 3,877 s. The final DEFs of
both levels equal those of route-axis-4 and route-top-12 byte for
byte.

2 Sign-off
==========

Both levels passed under the release bars, the record check included.
The verdict lines were:

::

   SIGNOFF PASS axis: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS phase_meter: 31 passed; not applicable: frozen, rebuilt, faults

The figures lines were:

::

   axis: bench_latency_cycles=25 bench_strobe_mhz=20 synth_cells=24410 die_area_um2=1.0301e+06
         core_area_um2=1.019e+06 cell_area_um2=4.0559e+05 wire_length_um=1.0621e+06 power_mw=24.48
         period_ns=7.5 setup_slack_ns=0.12876 hold_slack_ns=0.035026 timed_endpoints=12132
         exceptions=4 excepted_endpoints=0
   phase_meter: bench_latency_cycles=25 bench_strobe_mhz=20 synth_cells=11990 die_area_um2=8.7468e+06
         core_area_um2=8.6457e+06 cell_area_um2=2.8465e+05 wire_length_um=2.2578e+06 power_mw=182.31
         period_ns=7.5 setup_slack_ns=0.2874 hold_slack_ns=0.089543 timed_endpoints=12430
         exceptions=12 excepted_endpoints=1562 max_delays_ns=28.5 die_aspect=1.5977

The goals check passed at both levels: the partition's die covers
1,030,057 um2 (at most 1,031,000), and the top's 8,746,809 um2 (at most
8,747,000) with an aspect of 1.5977 (1.592 to 1.608). The record check compared the figures with
``runs/signoff.csv`` of that commit, which holds those of
signoff-axis-2 and signoff-top-5.

3 Own checks
============

Every own check of ``make signoff`` passed. Their results are listed
below.

.. table:: Own checks of release-1.0

   ===========================  ==========================================================
   Check                        Result
   ===========================  ==========================================================
   floorplan, both levels       0 misses; 291 and 160 signal pins on their sides, channels
                                of 30.24 um, converter centred, nothing routed over it
   hand-off views read back     every GDS, LEF, Liberty and netlist with its SDC
   flat timing                  func slow setup +0.128 ns, func fast hold +0.019 ns,
                                converter +4.088 / +0.618 ns, partition ports
                                +0.625 / +0.283 ns, every net annotated
   skew across the levels       0.135 to 0.195 ns slow, 0.050 to 0.058 ns fast (limit 0.30)
   scan shift                   partition chains 662 to 663, top chains 3,207 to 3,212
   four-state run               3,000 cycles, 7 responses, 288 position words
   analog rail                  VDDA 0.494 mV (0.041%), limit 2.0%
   digital rails, summed        VDD 0.133%, VSS 0.751%, limit 3.0% a rail
   global-route overflow        0 at both levels, after the route stage and the ECO
   bench in four states         all twelve runs pass
   ===========================  ==========================================================

4 Time
======

The time of each part, from the time stamps of the run's log, is
given below.

.. table:: Time by part

   ====================================  ===================  ==========
   Part                                  From, to (UTC)       Minutes
   ====================================  ===================  ==========
   synthesis and layout, both levels     14:58:30, 15:02:34   4.1
   hand-off views and read-back          15:02:34, 15:03:07   0.6
   floorplan check, pictures             15:03:07, 15:03:57   0.8
   sign-off, partition                   15:03:58, 15:13:47   9.8
   sign-off, top                         15:13:51, 15:57:05   43.2
   own checks, bench in four states      15:57:11, 16:03:06   5.9
   ====================================  ===================  ==========

The top's DRC and LVS run beside its other checks and ended 43 and 29
minutes after its run began. Another sign-off run of the same top
layout shared the machine.

5 Not run
=========

Neither level's DRC ran the kit's extra rules. The command leaves them
out of a release of over 10,000 cells, and both reports note it ("the
kit's extra rules were not run: this is a release of over 10,000
cells"), so each level ran 590 rules. The top's configuration turns
them off as well. The partition's extra rules ran outside the release
bars in signoff-axis-3, on a GDS with the same date-free digest, with
862 rules and no marker. Density was not checked at either level, and
the kit's SRAMs are black boxes in DRC and LVS. The equivalence of the RTL with the final
netlists is shown in mode ``func`` only, with 360 compare points of the
partition and 79 of the top resting on random cycles. ``make
check-bad`` was not part of the run.

6 Hand-off views
================

``make views`` wrote the files below into ``build/handoff``. A rebuild
of the same commit can be checked against them. The GDS files hold the
time of their writing in their library and structure headers, so their
bytes differ from build to build. ``scripts/gds_digest.py`` gives a
digest with those dates set to zero, which was
``a44e7f144709a2dd1789dd3ad9cf07379c342d4fe848fb107eae6bb2f0188954``
for ``axis.gds`` and
``d060300cf151a2c7c6298fa93a1c4217318d13ade92d4a9d1caffd1e915cc1bb``
for ``phase_meter.gds``, equal to those of the working build. The
hand-off SDC files name the commit in their heads. Every other file
equalled the working build's byte for byte.

.. table:: Hand-off views of release-1.0

   ===========================  ===========  ================================================================
   File                               Bytes  SHA-256
   ===========================  ===========  ================================================================
   ``axis.func.sdc``                148,943  047a016dc2bee5118f540a40826b31a23660932598ae1332ffd487aaa77c5925
   ``axis.gds``                  36,808,524  badef65ef216dfd09f615c3ccec7d38bd4ff76a9457d3089c2eb1fface5428fd
   ``axis.lef``                     161,897  b68283a0e3a1202ec20cf93e1fb2ee58ee24e6d9284eaea4d43a1c7d50dc6d8e
   ``axis.shift.sdc``               149,238  0d07d1c2037491eb4f1d0cae53368a44c5d003b0e34e2291c672d9e50c5ffe02
   ``axis.spef``                 33,262,811  87eacfb9a9fa6ad70d92cd168b9008294cad484528bb9a00b42f262696a7bd44
   ``axis.v``                     3,314,819  98253ffe57f834e4b31e3dc7b6cd48ecf05c3716671c4e7579e97f61694b05e9
   ``axis_fast.lib``                958,108  a7b5042b1fa3162b570e360ee9a5b7fa9f40b5521f81c52fe0efcd2f7b589fe6
   ``axis_slow.lib``                958,662  8d0a815493c2448312de799ecc39345d36a8c4552c4c675a9272da0a309c3709
   ``axis_typ.lib``                 956,472  faf0ddbf7f2b120b76c09f322ef42d635dab644603f55d3cd0d021abbdec4f86
   ``beat_converter.lef``            18,123  c6c888a6dc69a0b1d443a9fba8a4410215a30558b17e52c6b9365efbeb0c8901
   ``beat_converter_fast.lib``        4,455  7b989ca9a424e922f4577a174f5760196ca7aa6d4a227d2a0cb238217dfb48d9
   ``beat_converter_slow.lib``        4,455  406140e6f0296bd151183c3d92189df93383cbc5ac36ef718a509648654e78a1
   ``beat_converter_typ.lib``         4,448  4d5bd50fced7974913cef55f37e784f0298c268eb22220d74dc8a9178110039a
   ``phase_meter.func.sdc``          63,676  4f0246f75747c3f0885087827a51c3bfcc590f2988b9109a658934892413a8db
   ``phase_meter.gds``          127,459,130  971904b89088184cfc4ed2fec1aba35107805380d406eb77f3b58a960ee2cac9
   ``phase_meter.lef``               83,019  980172e95f58759bc0981414cfad1d80222fe9d3fcd88d04d1d0565389a9df2b
   ``phase_meter.shift.sdc``         63,827  68fe3cb3d1e1a30a2d0d70108056ada77cefdbf1a4e15ab6cedbb1371baa17b9
   ``phase_meter.spef``          29,971,375  a474bc5e5fcc9530b982423be72b0dff41a911197f452ec0d4d3fb5ee3baf5e5
   ``phase_meter.v``              2,152,464  157c71f6fb930c5c2c50423c43edf16265272fa09432c35973bba255e2d0cbdd
   ``phase_meter_fast.lib``         465,114  396b8af299b837b716181676a04338fe8f8fdefe149ba4b8014a342e5d4f744b
   ``phase_meter_slow.lib``         451,227  e310dc82654047435ff7a65ce409f9836ff49477dd1fce169a256d3828cdbd98
   ``phase_meter_typ.lib``          466,741  a73e3fbedf4241ab24c09be0b7b4570b56d9600035f324e1e198a15459ac0cef
   ===========================  ===========  ================================================================

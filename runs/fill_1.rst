.. ------------------------------------------------------------------
.. fill_1.rst                  Slits, metal fill and the extra decks
.. ------------------------------------------------------------------

=======================================================
Runs fill-axis-1 and straps-2: slits, fill and density
=======================================================

1 Cause
=======

The top's DRC with the kit's extra rules (run record of release-1.1)
found 4 markers of Slt.c.TM1 on the 40 um TopMetal1 straps from the
south VDDA and VSS pins to the converter, left two decks without a
result after four and a half hours, and density had not been checked
at either level. Sign-off with the kit's density rules turned on,
run once on the partition of release 1.1 (route-axis-4, drc only),
failed AFil.g, M1.j, M2.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and TM2.c.
The project's own count of that layout gave Activ 32.1%, Metal2 to
Metal5 10 to 15% and TopMetal1 18.1%, and of the top's layout (straps-1)
Activ 25.7%. The kit's deck was not run on the top before fill.

2 GDS of the top
================

Each standard cell and each SRAM leaf cell of the top's GDS held every
shape twice: the GDS merge reads the kit's cell library and then the
partition's GDS, which holds its own copy of the same cells, and
reading a cell of the same name adds to it. The merged geometry was
right, but a flat deck read twice the shapes. The kit's two single-port
SRAMs also name 20 leaf cells alike that they draw differently.
``scripts/gds_library_ghosts.py`` now writes a copy of the partition's
GDS for the merge in which every cell that the kit draws exactly alike
is empty and every cell that it draws differently is renamed (107
and 25 cells). Both SRAM types of the new GDS, flattened, equal the
kit's own layouts on every layer.

3 Slits
=======

``flow/phase_meter/straps.tcl`` now also replaces each 40 um strap,
and its pin shape on the die edge, by two legs 18 um wide at the
strap's outer edges (``converter_straps_split 4``,
``converter_strap_pins_split 4``). A scan of the merged layouts of both
levels for metal over 30 um wide in both directions (drawn, pin and
fill shapes merged, each layer shrunk by 15 um and grown back) found
no shape on any layer from Metal1 to TopMetal2, the converter's 40 x
10 um pins and the 20 um TopMetal2 join across the converter's ring
included. The same scan finds the four 40 um straps, and nothing else,
in the top's GDS of release 1.1. The rail-drop check gives 0.0488 ohm and 1.10 mV (0.091%)
for one leg, against 0.494 mV for the 40 um strap.

4 Metal fill
============

``flow/common/metal_fill.tcl`` runs the layout tool's fill with the
level's rules (``flow/axis/fill.json``, ``flow/phase_meter/fill.json``)
on Metal1 to TopMetal1 in the partition and on Metal1 to TopMetal2 at
the top, where the macros' obstructions keep it out of the partitions
below TopMetal2. Metal fill shapes are 1 to 5 um, TopMetal fill 5 to
10 um. Fill was first drawn 0.5 um from signal wires on Metal2 and
Metal3, with no care for the clock, and the layout tool's extraction of
the partition then put the clock's insertion delay up by 93 ps and
cost a path from an SRAM 70 ps. Fill is therefore kept off a band
around each clock wire on its own layer and the layers above and
below. The table gives the trials on the partition, timed at the slow
corner with the layout tool's extraction.

.. table:: Fill trials on the partition

   ==============  ============  =========================  ======  ======  ===========
   Clock band      Wire space    Fill sizes (um)            Metal2  Metal3  Insertion
   ==============  ============  =========================  ======  ======  ===========
   none            1.0 um        5x2, 2x1, 1x1              29.2%   30.9%   +55 ps
   none            0.5 um        5x2, 2x1, 1x1              38.5%   39.4%   +93 ps
   2.0 um          0.5 um        5x2, 2x1, 1x1              32.7%   32.6%   +1 ps
   1.5 um, own     0.5 um        5x2, 2x1, 1x1              34.7%   36.8%   +60 ps
   layer only
   1.0 um          0.42 um       adds 5x1 and 2x2           35.4%   35.4%   +3 ps
   0.6 um          0.42 um       adds 5x1 and 2x2           36.4%   36.3%   +14 ps
   ==============  ============  =========================  ======  ======  ===========

The densities of the table are the project's own count; the kit's
deck reads about 0.5% less on Metal2 and Metal3. With the band at
1.0 um the kit read 34.77% and 34.98%, so the partition uses 0.6 um
(fill-axis-1). The top keeps 2.0 um and 0.5 um, with which its Metal2
and Metal3 reach 44% (straps-2). The kit's density deck then gives:

.. table:: Density after fill, kit's deck

   =========  ========  =====================  ===========================
   Layer      Limit     Partition, fill-axis-1 Top, straps-2
   =========  ========  =====================  ===========================
   Activ      35..55%   32.15% (fails AFil.g)  25.69% (fails AFil.g, and
                                               AFil.g2 in 15 windows)
   GatPoly    >= 15%    18.84%                 18.89%
   Metal1     35..60%   41.33%                 44.55%
   Metal2     35..60%   35.71%                 44.29%
   Metal3     35..60%   35.85%                 42.80%
   Metal4     35..60%   40.50%                 41.77%
   Metal5     35..60%   48.49%                 46.79%
   TopMetal1  25..70%   39.79%                 38.62%
   TopMetal2  25..70%   0% (fails TM2.c)       43.50%
   =========  ========  =====================  ===========================

The top's figures were read on straps-2 with the partition of the 2.0 um
trial; only the partition's share of the metal layers differs from the
final fill-axis-1.

Sign-off's extraction leaves the fill out: a trial partition with
259,674 fill shapes gave the same SPEF as the partition without fill,
save for its date, and the same slacks to the last digit. The layout
tool's extraction counts it. Its total net capacitance of the partition
rose from 156.9 pF to 166.4 pF with the 2.0 um band. Flat timing of
both levels with that extraction
(``make check-flat-timing-fill``) gives:

.. table:: Flat timing with the layout tool's extraction

   ===================  =========  =========
   Layouts              Setup      Hold
                        slow       fast
   ===================  =========  =========
   without fill         +0.2467    +0.0166
   fill-axis-1,         +0.1748    +0.0127
   straps-2
   ===================  =========  =========

The worst hold is at the ``pos_data`` outputs in both.

5 Activ and TopMetal2
=====================

Activ fill can't be drawn by a metal-only ECO, and there is no room for
it either. The rows are full of cells, and the free sites hold
``sg13g2_fill_2``, whose well ties and dummy Activ give about 21% Activ,
leaving no space for Activ filler 1.1 um from other Activ. The top's
rows south of the partitions hold 931,445 such cells, so every window
of that band fails AFil.g2. Only a layout that replaces those filler
cells by Activ and GatPoly filler shapes, or a smaller core, can meet
AFil.g and AFil.g2, and that changes the cells of release 1.0's
database. The partition has no TopMetal2, which carries the top's
straps over it; at the top TopMetal2 reaches 43.5%.

6 The extra decks
=================

The two decks that did not end, the front-end rules and the latch-up
rules LU.c and LU.c1, write their log only at the end, so the logs of
release-1.1 were empty. Both decks were run on clips of the top's GDS
of release 1.1, 300 um high from y = 400 um, all in fill-cell rows,
flat on one thread as sign-off runs them:

.. table:: Deck time on clips of the top

   ==========  ==========  ===========
   Clip width  Latch-up    Front-end
   ==========  ==========  ===========
   300 um      127 s       72 s
   600 um      671 s       167 s
   1,200 um    3,028 s     not run
   ==========  ==========  ===========

KLayout's profile of the latch-up deck puts 110 s of 135 s (300 um)
and 566 s of 614 s (600 um) in one operation, the test of which Activ
polygons touch a gate or an abutted tie. Each cell's tie strip abuts
its neighbours' along the rail, and the dummy Activ of every
``sg13g2_fill_2`` touches the substrate tie, so each row merges into
one comb-shaped polygon as long as the row: in the 600 um clip, 40
polygons of 5,004 points each span the clip. The test's time grows
with about the square of that length. The top's rows south of the
partitions run 1,469 um on either side of the converter, so the
latch-up deck would take about ten hours for that band and over two
for the partitions, on one thread. The doubled shapes of section 2
added to the input, not to this cost.

This too rests on the filler cells of release 1.0's database and is
not metal. The run of ``signoff/phase_meter_drc.toml`` on straps-2 is
recorded in the run record of release-1.2-first.

7 Sign-off trials
=================

Run signoff-axis-4 judged the filled partition with ``signoff/axis.toml``
before the goals and the open items were settled. Every check passed
but two. DRC failed only AFil.g and TM2.c; the back-end deck and every
deck of the extra rules found no marker, so the fill keeps the kit's
fill and slit rules. Goals failed on ``nets_rerouted`` = 1 against 0:
the frozen figure counts the fill shapes as a net of their own, while
every net of the design compared equal to release 1.0's. The goals are
now 1 at the partition and 4 at the top (VDD, VSS, VDDA and the fill).

Run signoff-top-9 judged the ECO'd top and was stopped once its
deck of the main rules had ended. Its frozen check passed (15 of 15)
and every check that had ended passed, but the deck found two faults:

::

   168  TM1.b              x = 1,627 to 1,631 and 2,107 to 2,111 um, y = 12.6 to 32.6 um
   3072 metal1_pin_Offgrid inside RM_IHPSG13_1P_256x48_c2_bm_bist of each partition

The first were the TopMetal1 pads of the VSS join's TopVia2 array that
fell in the 4 um gaps between the two legs of each converter VSS
strap, 0.1 um apart. The ECO now removes those 40 vias, and TopVia2
left the frozen comparison with that reason; the other vias still join
each leg, and no TopMetal1 space under 1.64 um is left near the pins.
The second come from the kit SRAM's own pins, which the top's deck
reads once the partition's run does not pass; ``make check-kit-offgrid``
stands in for that rule again, as in release 1.0, and finds no off-grid
vertex outside the kit memories.

The run of the extra rules on straps-2 (before the gap fix, which
touches only TopVia2 and TopMetal1 in the two gaps) found the density
window from x = 1,600 to 2,400 um and y = 0 to 800 um under 25% on
Metal2 to Metal5: it holds most of the converter's stub and its ring,
which get no fill. It is listed as open with that reason.


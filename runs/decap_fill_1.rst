.. ------------------------------------------------------------------
.. decap_fill_1.rst            Decap cells and fill for density
.. ------------------------------------------------------------------

===================================================================
Runs fill-axis-2 and straps-3: decap cells, ring fill and TopMetal2
===================================================================

1 Cause
=======

Run release-1.2-first (commit d0c7416) ended ``SIGNOFF FAIL`` at both
levels on density alone. The partition read 32.15% Activ against 35%
(AFil.g) and 0% TopMetal2 against 25% (TM2.c). The top read 25.69%
Activ, 15 windows of 800 um under 25% Activ (AFil.g2), and Metal2 to
Metal5 under 25% in the window from x = 1,600 to 2,400 um and y = 0
to 800 um (M2Fil.h to M5Fil.h). The top's LVS and levels check failed
as well, because both take the partition as clean only from a passing
report of its own run, and the 3,072 off-grid pin markers inside the
kit SRAMs came from the same cause.

The free sites of both levels held ``sg13g2_fill_1`` and
``sg13g2_fill_2``. Measured on abutted runs of each cell, clipped to the
row, the kit's cells give:

.. table:: Activ and GatPoly of the kit's filler and decap cells

   ==================  ========  =======  =======
   Cell                Sites     Activ    GatPoly
   ==================  ========  =======  =======
   ``sg13g2_fill_1``   1         15.7%    13.4%
   ``sg13g2_fill_2``   2         21.5%    23.5%
   ``sg13g2_fill_8``   8         28.8%    36.0%
   ``sg13g2_decap_4``  4         40.8%    35.4%
   ``sg13g2_decap_8``  7         42.1%    40.0%
   ==================  ========  =======  =======

The partition's free sites cover 423,303 um2 (41% of the die) in gaps
between logic cells, so Activ fill shapes, which keep 1.0 um from
NWell and 1.1 um from GatPoly, would find little room there, while
larger filler cells alone would gain about 3 points. The top's free
sites cover 3.39 mm2.

2 Fix
=====

``flow/common/decap_fill.tcl`` removes the filler cells in each ECO
and fills the same free sites with ``sg13g2_decap_8``,
``sg13g2_decap_4``, ``sg13g2_fill_2`` and ``sg13g2_fill_1``, largest
first, then connects their supply pins and stops if any is left
open. No signal wire of either level runs on Metal1, so the decap
cells' Metal1 meets only the rails and the abutting cells. The ECOs
are not metal-only any more: both frozen checks leave the cells named
``FILLER_*`` out (``frozen.except``), with the reason in their
configurations, and every other cell, wire, via and pin is still held.

The partition draws its own TopMetal2 fill (``flow/axis/fill.tcl``):
10 x 7.62 um squares, two rows in each 18.24 um lane between the
top's 6 um straps, 3 um from each strap (TM2Fil.c) and 5 um inside
the outline. The lanes follow from the top's grid (pitch 30.24 um from
y = 49.92 um) and the partitions' place (y = 1,145.34 um). The top
drops its own TopMetal2 fill within 3 um of the partitions.

The top fills the converter's keep-out ring, which the requirements
keep free of cells and signal wires only. Metal1 to Metal5 are filled
there again with 5 um squares (``flow/phase_meter/fill_ring.json``),
and ``scripts/activ_fill.py`` draws 1,890 Activ fill squares of 4 um
(30,240 um2) in the ring, in the top cell of the GDS, clear of every
drawn shape by the kit's Activ fill rules. The converter's outline
and 3 um round it get no fill. The script stops when less than
1,000 um2 fits, which it did on its first run, when the router's fill
cell over the whole die was taken for a keep-out.

3 Results
=========

Run fill-axis-2 gave 28,367 ``sg13g2_decap_8``, 4,440
``sg13g2_decap_4``, 5,404 ``sg13g2_fill_2`` and 6,165
``sg13g2_fill_1`` in the partition, and 5,082 TopMetal2 fill
squares. Run straps-3 gave 263,316 and 2,939 decap cells and 4,202 and
4,605 filler cells at the top. The kit's density deck reads:

.. table:: Density, kit's deck, before and after

   =========  ========  ===========  ===========  ==========  ==========
   Layer      Limit     Partition,   Partition,   Top,        Top,
                        fill-axis-1  fill-axis-2  straps-2    straps-3
   =========  ========  ===========  ===========  ==========  ==========
   Activ      35..55%   32.15%       39.97%       25.69%      37.66%
   GatPoly    >= 15%    18.84%       25.02%       18.89%      28.16%
   Metal1     35..60%   41.33%       41.24%       44.55%      42.08%
   Metal2     35..60%   35.71%       35.71%       44.29%      45.92%
   TopMetal2  25..70%   0%           37.59%       43.50%      49.08%
   =========  ========  ===========  ===========  ==========  ==========

The window over the converter, by the project's own count on
straps-3 (the kit's deck gives no figure for a window that passes):

.. table:: The window x = 1,600 to 2,400 um, y = 0 to 800 um

   =====================  ======  ======  ======  ======  ======
   Layout                 Activ   Metal2  Metal3  Metal4  Metal5
   =====================  ======  ======  ======  ======  ======
   decap cells, ring      23.3%   27.7%   25.7%   24.8%   25.8%
   filled like the rest
   and 5 um squares in    26.8%   27.3%   25.6%   25.2%   26.3%
   the ring, Activ fill
   =====================  ======  ======  ======  ======  ======

The converter's stub covers 35% of that window with no shape, and the
ring, 8% of it, reaches about 60% metal with the kit's 0.6 um fill
spacing, so Metal4 passes by 0.2 points. The delivered converter's own
metal counts there.

Sign-off of the partition (signoff-axis-5, ``--release``) gave
``SIGNOFF PASS axis: 31 passed``, drc 774 s with no marker, and
unchanged slacks (+0.129 and +0.035 ns) and power (24.50 mW against
24.48).

Sign-off of the top (signoff-top-10, ``--release``) passed 31 checks
and failed one:

::

   FAIL  routing      5 of 6 items passed, 3732 s
           fail shorts: 8 shorts: VDD to the obstruction of u_axis0 on TopMetal2
           at 127.560 1171.800 um, ...

DRC passed with no marker in 3,561 s (the density deck alone took
2,710 s, against 1,260 s with filler cells, mostly in the Metal1
window rules), LVS passed with the partition taken as clean from its
passing report, and the levels check passed. The off-grid Metal1 pin
markers inside the kit SRAMs, a 'tool:' item in release-1.2-first, did
not come back. The shorts were the partition's abstract: the writer
blocks a layer that holds any shape over the whole block, so the
partition's TopMetal2 fill made all of it an obstruction under the
top's straps. ``scripts/lef_fill_lanes.py`` now rewrites that
obstruction as the 77 rows of fill squares, from the partition's DEF,
and stops when the layer holds no fill, as it did on the final DEF
without fill. The routing check alone then passed (top-routing-1).

The own flat timing with the layout tool's extraction, which counts
the decap cells' Metal1 and the fill, gives +0.168 ns setup and
+0.0025 ns hold against +0.175 and +0.013 ns before. The worst hold
is still ``pos_data[31]``, whose output delay refers to the clock at
a partition's register, and that clock now arrives later.

==================================
Run 10: Map of the Router Markers
==================================

1 Design and inputs
===================

``lnk_top`` is 188.80 x 146.11 um, with the two ``fakeram_256x128`` replay
macros on the west and east edges, the eight ``fakeregfile_64x64`` data
buffer macros under the north edge and the 30 x 25 um PHY keep-out centred
on the south edge. Every macro has its signal pins on one M4 edge. The
routed database before fill holds 79,690 instances, 8,780 of them hold
buffers.

The map is built from run 10's detailed-routed database
(``5_2_route_drt.odb``), the router's final marker report
(``5_route_drc.rpt``, 3,518 markers after the second pass), the router log,
the global route guides (``route.guide``) and the global router's congestion
report of its fifth iteration (``congestion-5.rpt``). The die is cut into
38 x 30 tiles of 5 um, and the statistics use the 856 tiles that are at
least half open to standard cells. They hold 3,511 of the markers. The
figures are made by two scripts:

.. code-block:: text

   LNK_ODB=.../5_2_route_drt.odb LNK_TILE_DIR=DIR \
     openroad -exit -no_splash -threads 2 scripts/marker_tiles.tcl
   python3 scripts/marker_map.py RUN_DIR DIR --picture runs/10_marker_map.png

``runs/10_marker_map.png`` shows the markers per tile over the outline, with
the macros in blue, their pin edges as heavy blue lines and the keep-out
hatched.

2 Marker mix
============

The second pass left the markers below, by type and layer.

========================= ===== ===== ===== ===== ===== ===== ======
Type                      M1    M2    M3    M4    M5    Vias  Total
========================= ===== ===== ===== ===== ===== ===== ======
End-of-line keep-out      0     1,089 172   143   3     0     1,407
Metal spacing             11    65    539   73    19    2     709
Recheck                   22    410   279   38    2     0     751
End-of-line spacing       0     216   45    39    0     0     300
Short                     0     117   112   23    0     0     252
Cut spacing table         0     0     0     0     0     94    94
Cut short                 0     0     0     0     0     5     5
========================= ===== ===== ===== ===== ===== ===== ======

The two passes are compared by type in the next table, from the router log.
The first pass wrote no marker report, so only its totals are known.

===================== ============ ============ ==========
Type                  Pass 1       Pass 2       Removed
===================== ============ ============ ==========
End-of-line keep-out  8,835        1,407        84%
Recheck               10,258       751          93%
Short                 3,853        252          93%
Metal spacing         2,774        709          74%
End-of-line spacing   1,713        300          82%
Cut spacing table     441          94           79%
All                   27,874       3,518        87%
===================== ============ ============ ==========

M2 carries 1,897 of the markers after the second pass (7,305 of the first
pass's 8,835 end-of-line keep-out markers were on M2). Metal spacing is the
type that the second pass cleared least.

3 Findings
==========

3.1 Causes per tile
-------------------

The rank correlation of the marker count per open tile with each attribute
is listed below, with the mean count per tile in the lowest and highest
quartile of the attribute. Guide usage is the count of nets per gcell and
layer in the global route guides, divided by the layer's tracks less the
0.25 reserve.

=============================== =========== ============ ============
Attribute                       Spearman    Lowest 25%   Highest 25%
=============================== =========== ============ ============
M2 guide usage                  +0.52       0.9          7.0
Signal pins per um2 of tile     +0.49       1.2          6.8
M3 guide usage                  +0.49       1.4          7.1
Cell density                    +0.35       2.6          6.7
M4 guide usage                  +0.33       1.8          6.1
Signal pins per um2 of cells    +0.22       3.7          5.1
Distance to a keep-out corner   -0.10       4.8          4.0
Hold buffers in the tile        +0.09       n/a          5.3
Distance to a macro pin edge    +0.07       4.1          4.5
=============================== =========== ============ ============

More than a quarter of the open tiles hold no hold buffer, so that column
has no lowest quartile. M2 guide usage keeps a partial correlation of +0.29
once the pin density is held, and the pin density keeps +0.19 once the M2
usage is held. The markers therefore follow the M2 and M3 routing load and
the pins that feed it, more than the cell area alone.

3.2 Power grid
--------------

647 markers (18.4%) name VDD or VSS, and 99.7% of them lie within 0.3 um of
an M5 strap. They are M3 metal spacing (464), M3 shorts (78), M3 end-of-line
keep-out (40) and a few on M4 and V3. These are signal wires against the M3
and M4 pads of the M2-to-M5 via stacks that ``add_pdn_connect -layers {M2
M5}`` places on every rail under each strap. The share of markers within
0.1 um of an M5 strap's span is given below, against 0.098 for points spread
evenly over the open area.

===== ======== ===========
Layer Markers  Near M5
===== ======== ===========
M2    1,897    0.093
M3    1,147    0.551
M4    316      0.215
V3    59       0.220
===== ======== ===========

By type, 74% of the metal spacing markers and 47% of the shorts lie there,
against 12% to 14% of the end-of-line markers. The M6 straps show no such
pull (0.499 of the M4, M5, V4 and V5 markers within 0.3 um of an M6 strap,
against 0.474 by chance).

3.3 Hot tiles
-------------

The twenty tiles with the most markers are listed below. The tile is named
by its lower-left corner, the density is cell area over open area, and the
pin density counts signal pins per um2 of cells.

========= ======= ======= ====== ===== ========= ========= ====== ====== ========================
Tile (um) Markers Density Pins   Hold  Pin edge  Corner    M2 use M3 use Main type
========= ======= ======= ====== ===== ========= ========= ====== ====== ========================
50,20     38      0.89    19.4   23    35.8      27.0      0.72   0.61   End-of-line keep-out 18
135,110   38      0.84    17.3   12    3.3       91.9      0.67   0.90   End-of-line keep-out 18
110,80    30      0.43    40.1   0     31.8      57.6      1.07   0.78   End-of-line keep-out 18
55,110    29      0.88    19.8   26    9.4       90.2      0.80   0.79   End-of-line keep-out 13
55,105    28      0.88    18.1   16    11.0      85.4      0.75   0.77   Metal spacing 15
130,70    27      0.76    18.8   0     37.5      52.8      0.98   0.91   End-of-line keep-out 12
125,50    26      0.50    36.0   0     42.5      32.9      0.93   0.69   End-of-line keep-out 18
50,15     23      0.89    18.5   25    37.7      27.9      0.74   0.75   Metal spacing 7
100,35    23      0.93    17.2   16    67.5      14.3      0.80   0.63   Recheck 11
130,110   23      0.82    19.2   19    8.2       90.5      0.67   0.79   End-of-line keep-out 9
125,40    21      0.49    36.7   0     42.5      25.2      0.87   0.78   End-of-line keep-out 11
145,75    20      0.60    24.8   0     22.5      64.9      0.93   0.87   End-of-line keep-out 15
50,70     19      0.71    19.2   0     33.7      54.6      1.08   1.05   End-of-line keep-out 6
50,55     19      0.52    30.7   0     33.7      42.2      0.94   0.67   End-of-line keep-out 9
70,45     19      0.50    28.0   0     53.7      23.5      0.84   0.66   End-of-line keep-out 9
55,70     19      0.72    19.2   0     38.7      52.3      1.07   1.02   End-of-line keep-out 9
10,15     19      0.80    20.5   19    18.0      67.3      0.80   0.59   Recheck 11
160,75    19      0.57    26.6   0     7.5       74.7      0.77   0.80   End-of-line keep-out 15
135,105   19      0.79    20.6   20    6.6       87.2      0.69   0.76   End-of-line keep-out 9
30,105    18      0.81    18.8   21    5.8       94.9      0.68   0.71   End-of-line keep-out 7
========= ======= ======= ====== ===== ========= ========= ====== ====== ========================

The hot tiles are of three kinds. Ten are rows at 0.79 to 0.93 cell density
with 12 to 26 hold buffers. Five are at 0.43 to 0.52 density, but their
cells carry 28 to 40 pins per um2. The other five are at 0.57 to 0.76
density with M2 usage from 0.77 to 1.08.

3.4 Causes not supported
------------------------

The checks below found no pull, or only a small one.

=============================== ==============================================
Suspected cause                 Result
=============================== ==============================================
Macro pin edges                 0.5% of markers within 2 um of a pin edge,
                                against 3.8% of the open area, and 18.9%
                                from 5 to 10 um against 15.5%
Hold buffers                    5.3% of markers name a hold buffer net,
                                against 22.8% of the nets (17,472 of 76,715)
Keep-out corners                0.20 to 0.23 markers per um2 within 10 um of
                                the two inner corners (101 markers), against
                                0.169 over the open area
Global route overflow           468 gcells at the fifth iteration, all on the
                                keep-out (364 name ``phy_tx_data``); none at
                                the end
M6 straps                       ratio 1.05 against chance
=============================== ==============================================

4 Recommended changes
=====================

The changes are ranked by the markers they can be expected to remove, and
each is tied to a finding above.

1. Put the intermediate pads of the M2-to-M5 stacks on the routing grid
   (``add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}`` in
   ``flow/pdn.tcl``). Up to the 647 markers that name VDD or VSS depend on
   these pads, and their type is the one the second pass clears least. The
   cause is tied to each marker, so this is the surest gain.
2. Spread the dense rows with global placement padding
   (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``) so that no tile stays above
   about 0.7 cell density. Open tiles in the densest quartile average 6.7
   markers against 3.4 in the next, so bringing those 214 tiles down would
   remove roughly 700 markers. The die has about 2,100 um2 left under the locked
   29,700 um2 outline, and the padding leaves the outline unchanged.
3. Reserve more of M2 and M3 only where the guide load is high, with
   ``set_global_routing_region_adjustment`` on the hot regions in
   ``flow/grt_layers.tcl``, in place of run 09's reserve over the whole die.
   M2 usage keeps +0.29 partial correlation with the markers, and the
   regional form avoids the longer passes that run 09's 0.50 and 0.40 cost.
4. Keep cells 1 to 2 um back from the two inner corners of the keep-out with
   a placement blockage strip. About 100 markers lie within 10 um of them at
   1.2 to 1.3 times the mean density, so the gain is small.

No change to the macro pin edge spacing or to hold buffer placement is
supported by the data.

5 Not checked
=============

None of the changes was tried, since no router or flow stage was run. The
first pass's markers could not be mapped, since the router wrote only its
final report. Guide usage is recomputed from ``route.guide`` and counts the
tracks in the open area without the grid's own blockages, so it reads above
the global router's 45.0% on M2 and only its ranking is used. The tiles were
read from the routed database, not from ``3_place.odb`` or ``5_1_grt.odb``,
so they include the hold buffers that repair added after placement. The M2
followpin rails were not tested, because signal tracks never lie on them and
an even spread is no fair baseline there.

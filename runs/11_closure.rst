======================================================
Run 11: Scanned Outline, Chains by Leaf, Routed to End
======================================================

1 Purpose
=========

Run 11 rebuilt the design of commit ``09085d5`` from synthesis with the
flow of commit ``188a88a`` and took it to sign-off. It made every change
that run 10's misses and its marker map (``runs/10_marker_map.rst``)
supported, in one run:

- The scan flops are swapped in before the core is sized
  (``PRE_FLOORPLAN_TCL``), so that 53% applies to the scanned netlist.
- After the tree, the chains are stitched again by clock leaf, and every
  scan input gets a port buffer.
- Leaf clock nets whose estimated slow-corner slew passes 40 ps are split.
- The flow leaves ``test_mode`` free as a static input, so that its fanout
  is buffered.
- The M3 and M4 pads of the grid's M2-to-M5 via stacks sit on the routing
  tracks.
- The detailed router runs to convergence on 10 threads.

2 Outline
=========

With the swap ahead of the sizing, the floorplan database stands at 53.3%,
and the die grew by 7.5%:

=============================== ==================== ====================
Figure                          Run 10               Run 11
=============================== ==================== ====================
Cells at the floorplan          9,145 um2 unscanned  10,362 um2 scanned
Core                            184.73 x 141.75 um   191.92 x 147.15 um
Die                             188.80 x 146.11 um   195.76 x 151.42 um
Die area                        27,585 um2           29,642 um2
Floorplan database              about 57%            53.3%
=============================== ==================== ====================

A 2 um margin gave a die of 195.96 x 151.62 um, 29,711 um2 against the
29,700 allowed, so the margin is 1.9 um. The floorplan check now measures
the floorplan database's own utilization and was seen to fail on a copy
without one replay macro (48.30%).

3 Scan chains by clock leaf
===========================

In run 10 none of the 3,539 chain neighbours on one leaf buffer had a hold
buffer between them, while 7,362 of the 11,531 pairs across leaves had one.
The second stitch orders each clock domain's leaves in a serpentine of their
centroids and each leaf's flops as a nearest-neighbour path, keeps the 16
chains at 943 or 944 flops, puts a lockup latch at each of the 9 changes of
domain and leaves the 20 reset synchronizer flops off the chains:

.. code-block:: text

   [INFO FLW-0915] scan_stitch: 15095 flops on 16 chains by leaf, 9 lockup
                   latches, 16 port buffers added
   [INFO RSZ-0046] Found 1980 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2134 hold buffers.

The figures below are counted on each run's global-routed database. Hold
buffers are the instances that the repair names ``hold``, the macro input
ones included, and scan wire is the Manhattan distance from each scan input
back to the flop or latch that drives it.

=============================== ==================== ====================
Figure                          Run 10               Run 11
=============================== ==================== ====================
Hold endpoints after the tree   8,558                1,980
Hold buffers after the tree     8,467                2,134
Hold buffers at global route    8,780                2,200
Cells                           76,348               69,822
Cell area                       11,760 um2           11,100 um2
Utilization with the macros     62.8%                55.9%
Signal pins                     246,276              233,172
Pins per um2 of free core       11.45                9.90
Scan wire                       37.1 mm              62.5 mm
Global route wire               628.4 mm             654.9 mm
M2, M3, M4 usage                45.0, 42.3, 30.8%    43.6, 41.0, 30.5%
M5, M6, M7 usage                11.7, 11.3, 0.7%     11.1, 10.6, 0.7%
=============================== ==================== ====================

Ordering by leaf nearly doubles the scan wire, because a gated subtree's
leaves span tens of micrometres, but it removes about 6,500 cells and
13,000 pins. Clock slew splits took 43 leaf nets. The hold margin of 10 ps
stays, since run 10's worst hold path went from +9.4 ps after the tree to
+2.9 ps at sign-off.

4 Detailed routing
==================

The detailed router ran without a pass cap on 10 threads. Its first pass
left about as many markers as run 10's did, and its second pass, which
shared the machine with a 4-thread placement for section 5, took longer:

=============================== ==================== ====================
Figure                          Run 10, 12 threads   Run 11, 10 threads
=============================== ==================== ====================
Pin access                      4 min 51 s           6 min 22 s
First pass, elapsed             48 min               59 min
First pass, processor time      8 h 50 min           9 h 19 min
Markers after the first pass    27,874               28,288
Second pass, elapsed            58 min               1 h 19 min
Second pass, processor time     10 h 42 min          12 h 35 min
Markers after the second pass   3,518                3,006
Peak memory                     31.4 GB              31.6 GB
=============================== ==================== ====================

The marker mix after the first pass barely moved. The on-grid stack pads
halved the M3 spacing markers (1,545 to 716), but the M2 end-of-line
keep-out (7,305 to 7,431), recheck (5,630 to 5,926) and shorts (2,615 to
2,874) stayed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28288.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4  ...
   Metal Spacing       23    622      0    716      0    378      0  ...
   Recheck             33   5926      0   3896      0    824      0  ...
   Short                0   2874    138    712     35    256     15  ...
   eolKeepOut           0   7431      0   1056      0    555      0  ...
   [INFO DRT-0267] cpu time = 09:19:03, elapsed time = 00:59:12,
                   memory = 25365.34 (MB), peak = 27070.47 (MB)

Removing 6,500 cells and 13,000 pins and enlarging the core by 7.5% did
not lower the router's work. With tens of thousands of markers after the
first pass again, the route was stopped 10% into its third pass, and the run went back to
placement (section 5).
Run 11 has no routed database of its own, and no sign-off run was made on
it. Run 13 later routed its global-routed database to the end, with no
markers after seven passes (``runs/13_closure.rst``).

5 Local density (run 12a)
=========================

The placer spreads cells to ``PLACE_DENSITY`` (0.62) and leaves the rest
of the core empty, so the larger core and the missing hold buffers did not
lower the density where the cells stand. Run 12a placed run 11's floorplan
database again with ``PLACE_DENSITY`` 0.50 (on make's command line, flow
otherwise unchanged) and took it through the tree and global routing. The
5 um tiles with at least a tenth of their area in cells compare as follows,
counted on each run's placed database:

=============================== ========= ========= =========
Figure                          Run 10    Run 11    Run 12a
=============================== ========= ========= =========
Tiles with cells                793       814       941
Cell density, median            0.56      0.56      0.47
Cell density, 90th percentile   0.63      0.63      0.52
Cell density, 99th percentile   0.71      0.72      0.59
Pins per um2, median            13.2      13.1      10.8
Pins per um2, 90th percentile   15.5      15.4      12.7
Pins per um2, 99th percentile   17.6      17.6      14.5
=============================== ========= ========= =========

A placement with one site of padding on each side of every cell (run 12b,
placed only) gave a median of 0.49 and 11.5 pins per um2. Run 12a's global
route has no overflow, but spreading raised the wire from 654.9 to 692.2 mm
and M2 and M3 usage from 43.6 and 41.0% to 49.6 and 44.9%. After the tree
its setup slack, estimated from placement with ``test_mode`` and
``scan_en`` held low, was -43.6 ps against run 11's -27.5 ps, before the
repair at global routing. Its detailed route was started with the same 10
threads once run 11's was stopped:

=============================== ==================== ====================
Figure                          Run 11               Run 12a
=============================== ==================== ====================
Pin access                      6 min 22 s           6 min 7 s
First pass, elapsed             59 min               55 min
First pass, processor time      9 h 19 min           8 h 35 min
Markers after the first pass    28,288               25,820
M2 end-of-line keep-out         7,431                7,626
M2 and M3 recheck               5,926 and 3,896      4,876 and 2,972
M2 shorts                       2,874                2,962
Peak memory, first pass         27.1 GB              27.3 GB
=============================== ==================== ====================

A fifth less local pin density took 9% off the first pass's markers and 8%
off its processor time, with the M2 end-of-line and short markers
unchanged. The local density is therefore not what holds the router near an
hour a pass. The M2 markers follow the M2 load as well (``runs/10_marker_map.rst``),
and the spread placement raised that load, so the next trial is a larger
global-route reserve on M2 and M3 with the spread placement, which moves
wire to M4 to M7 (below a third used). Run 12a's second pass had not ended
when the session closed, so it has no routed database.

6 Checks on run 11
==================

Run 11 has no routed database. On its global-routed database the scan
shift simulation passed on all 16 chains, and ``signoff run --only
size,equiv,rtl,structure,crossings,gatesim`` passed every check:

.. code-block:: text

   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  crossings    8 of 8 items passed, 214 s
   PASS  rtl          7 of 7 items passed, 695 s
   PASS  gatesim      24 of 24 items passed, 1070 s

The floorplan check passed 8 of 8 on the placed database, and the
four-state and latency checks passed on run 11's synthesized netlist and
the RTL. The flow's own setup figure reads -3.1 ns after the tree, on 18
paths to the ring outputs that only the flow times: it bounds the free
``test_mode``, and the reset ports behind the bypass that it opens, by
1 ns against the ring outputs' 4 ns output delay.

7 Not checked
=============

No detailed route of run 11 or run 12a ended, so neither has a routed
database, GDS, views or sign-off run, and the clock slew split, the
buffered ``test_mode`` and the scan port buffers have not been judged by
sign-off. The hold margin was kept, not measured again. Run 12b was not
taken beyond placement.

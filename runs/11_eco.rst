=========================================
Run 11e: ECO Stage That Adds Cells
=========================================

1 Purpose
=========

Run 11e took a copy of run 10's detailed-routed database of ``lnk_top``
(``5_2_route_drt.odb``, before the ECO) and looked for the reason why a
single footprint change sent the router's ECO pass to over a million faults.
The ECO stage (``flow/eco.tcl``) was then changed so that it can legalize
and route new and resized cells, and it was run on the copy and on a small
block. Every router and timing run used 4 threads under a 13 GB address
limit.

The copy holds the following, counted in a session of its own:

=============================== ============================================
Item                            Count
=============================== ============================================
Signal nets, all ROUTED         76,715
Routing guides                  734,997, on every net
Filler cells                    0
Router markers (category DRC)   3,518
=============================== ============================================

2 Run 10's log
==============

Run 10's first ECO extracted the parasitics in the session that then
legalized and routed. The extraction came first, and the router's pass
after it:

.. code-block:: text

   [INFO RCX-0045] Extract 76715 nets, 737210 rsegs, 737210 caps, 1053852 ccs
   [INFO FLW-0950] eco: routed setup -16.3 ps, hold 4.5 ps
   [INFO FLW-0952] eco: 12 nets routed again
   [INFO DRT-0157] Number of guides:     734997
   [INFO DRT-0184] Done with 329299 vertical wires in 7 frboxes and 241879 horizontal wires in 6 frboxes.
       Completing 20% with 0 violations.
       elapsed time = 00:08:47, memory = 28894.26 (MB).
   Warning: marker bloat 4x width but could not find two grids to add marker cost
     marker -- src: net6687
       Completing 30% with 1042905 violations.

The markers named nets that the ECO had not touched. The router read every
net's guides and had no fill cells to contend with. The run 10 record,
section 7, gives the count at 40%; the log has it at 30%.

3 Cause
=======

Extraction rewrites the wires of the database that it runs in. In a session
that read the copy, ran ``extract_parasitics`` and wrote DEF before and
after, every one of the 76,715 nets changed its encoding, and all 120,276
patch rectangles were dropped (the 798,936 vias stayed). The router's own
checker (``drt::check_drc``) on a window of 20 x 20 um at (40, 40) um then
found the following.

=============================== ============ ==================
Markers in the window           Copy as read After extraction
=============================== ============ ==================
Short                           11           10,000 (cap)
Min Area                        0            10,000 (cap)
Rect Only                       0            10,000 (cap)
Metal Spacing                   17           5,390
EOL keep-out and end-of-line    82           5,475
Corner Spacing, enclosure,      2            965
min width
Total                           112          at least 41,830
=============================== ============ ==================

Run 10's router had left 99 markers in the same window, so the copy reads
back as it was routed. The window is 1.5% of the die, and the count after
extraction scales to millions over the block. The router's first pass on a
database with wires leaves the wired nets in place and cannot rip them up,
so those faults stay and are counted, which accounts for the million of
run 10.

Commit ``ee745e0`` had already moved the extraction into a session of its
own (``::eco_parasitics``), which removes this cause. The other suspects
were checked on the copy and ruled out:

- The old markers cause no rerouting in the first pass, since a net that
  still has its wires cannot be ripped up there. The markers themselves are
  only reports in the database.
- After ``global_route -end_incremental`` the router read 734,997 guides,
  the same as in the first route, so no untouched net lost its guide.
- The routed database holds no filler cells, since fill runs after the ECO.
- The ECO's ``detailed_route`` takes the same layers and via settings as
  ORFS's detailed route script for this platform. Only the pass count
  differs (``ECO_ROUTE_ITERATIONS``, 0).
- DRT-1231 did not occur, and no run got far enough to meet it.

4 Cost of the pass on lnk_top
=============================

The one-cell case without extraction swapped ``hold9161`` from
``HB4xp67`` to ``BUFx4`` (same width), destroyed the wires of its two nets
(``net9160``, ``net17548``), ran the incremental global route and one
detailed routing pass. Pin access and track assignment cover the whole
block, and the pass visits every worker of it:

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:11:46, elapsed time = 00:18:00, memory = 1378.79 (MB), peak = 1396.26 (MB)
   [INFO DRT-0157] Number of guides:     734997
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:12:36, memory = 11225.05 (MB).
   Error: out of memory.

The pass needed as much processor time per tenth as run 10's first routing
pass, and passed the 13 GB limit after 33 minutes. A detailed route of the
whole database does not fit 4 threads and 12 GB, so the routing of added
cells on ``lnk_top`` was not measured.

5 Changes to the ECO stage
==========================

The stage keeps its order: timing on extracted parasitics, Vt swaps with
the hold buffers held, hold repair only when hold slack is negative, and
extraction of the result in a session of its own. The changes are:

- Every unchanged cell is LOCKED while ``detailed_placement`` legalizes
  the new and resized ones, and PLACED again after. Where that fails, the
  stage warns (FLW-0958) and legalizes with every cell free. Moved cells
  then lose their wires with the others.
- After ``global_route -end_incremental`` the stage counts nets without a
  guide (FLW-0956).
- Around the detailed route it logs the router markers before and after,
  and the nets whose wires changed, with those it had not touched
  (FLW-0957).
- The comments name the extraction hazard in place of the router.

On the copy of ``lnk_top``, where hold slack is positive, the changed
stage took the Vt swap path as before and kept every wire:

.. code-block:: text

   [INFO FLW-0950] eco: routed setup -16.3 ps, hold 4.5 ps
   [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
   [INFO FLW-0954] eco: Vt swaps only, every wire kept
   [INFO FLW-0953] eco: setup 0.0 ps, hold 4.5 ps after the repair

Run 10 reported +6.3 ps after the same seven swaps, timed on parasitics
that the in-session extraction had taken from the rewritten wires.

6 Results on a small block
==========================

The stage was run unchanged through ORFS on ORFS's own ``gcd`` design for
ASAP7 (441 nets), routed with two passes like ``lnk_top`` so that 9 router
markers were left. Its lab copy of the SDC had 20 ps of hold uncertainty
added, so that hold repair had work to do. Nets with changed geometry were
counted from DEF written before and after the stage.

.. code-block:: text

   [INFO FLW-0950] eco: routed setup -787.8 ps, hold -33.5 ps
   [INFO RSZ-0032] Inserted 19 hold buffers.
   [WARNING FLW-0958] eco: no legal site with the other cells locked, legalizing with them free
   [INFO FLW-0952] eco: 47 nets routed again
   [INFO FLW-0956] eco: 0 nets without a routing guide
   [INFO FLW-0957] eco: router markers 9 before, 60 after; 109 nets with new wires, 62 of them untouched
   [INFO FLW-0953] eco: setup -796.3 ps, hold 17.4 ps after the repair

The figures of this run and two smaller cases on the same block are listed
below. The detailed route without edits changed no wire, which shows that
the pass keeps wired nets.

=============================== ============ ============ ==============
Figure                          No edit      One resize   19 hold buffers
=============================== ============ ============ ==============
Cells added or resized          0            1            19
Neighbours moved                0            1            5
Nets with wires destroyed       0            2            47
Nets with new geometry          0            4            70
New geometry, untouched nets    0            0            38
Router markers before, after    9, 13        9, 18        9, 60
Hold slack before, after        --           --           -33.5, +17.4 ps
Setup slack before, after       --           --           -787.8, -796.3 ps
Router pass                     13 s         14 s         21 s
=============================== ============ ============ ==============

The resize case is a script of its own without the lock, in which the
legalizer moved one neighbour and its two nets were routed again. In the
hold buffer case, 38 untouched nets near new cells were routed again. In
two of the three checked, the via onto a neighbouring cell's pin had moved,
which points to new access points computed next to the new cells. The block's
clock is set for a smoke test, so setup misses there before and after.

7 Not checked
=============

- No cell-adding ECO was routed on ``lnk_top``, since one pass needs more
  than 12 GB at 4 threads (section 4). Run 10's first routing pass took 48
  minutes and 26.8 GB on 12 threads, and the ECO pass is expected to cost
  about as much.
- The locked legalization failed for 2 of the 19 buffers on ``gcd``, so
  that case used the fallback, and the lock has not yet been seen to
  succeed.
- ``detailed_route -no_pin_access``, which would keep the neighbours'
  access points, stopped with DRT-0218 on the resized cell's nets and was
  dropped.
- The DRT-1231 recovery from the tool notes (destroy the named nets' wires
  and route again) is not in the stage, since the error never appeared.
- Router passes beyond the first, and sign-off on any ECO result, were not
  run.

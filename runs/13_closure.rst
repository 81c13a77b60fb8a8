=====================================================
Run 13: Run 11 Routed to Convergence, ECO, Sign-off
=====================================================

1 Purpose
=========

Run 13 took run 11's global-routed database (RTL ``09085d5``, flow of
commit ``188a88a``) through detailed routing without a pass cap, the ECO
stage, fill, the final report, the GDS and a full sign-off run. Nothing
before detailed routing changed, so run 11's figures for the floorplan,
placement, tree and global route (``runs/11_closure.rst``, sections 2 and
3) hold for run 13. The detailed route and the ECO ran on 14 threads
(commit ``1a033c4``), where run 11's stopped route had 10.

Run 11's route was stopped after its second pass because its first pass
left tens of thousands of markers. Its second pass had already cut them
from 28,288 to 3,006, and run 12a showed that a fifth less local pin
density took only 9% off the first pass, so this run let the router go on
from the same global route rather than change the placement again.

2 Detailed routing
==================

The router's own lines, one row for each pass (``5_2_route.log``):

===== ========================== ============ ============== =========
Pass  Kind                       Elapsed      Processor time Markers
===== ========================== ============ ============== =========
--    pin access                 4 min 56 s   1 h 8 min      --
1     optimization               41 min 22 s  8 h 57 min     28,288
2     optimization               52 min 57 s  11 h 29 min    3,006
3     optimization               25 min 26 s  5 h 24 min     1,992
4     optimization               15 min 41 s  3 h 12 min     41
5     guides tiles               5 min 29 s   7 min          4
6     guides tiles               4 s          4 s            4
7     stubborn tiles             26 s         5 min          0
===== ========================== ============ ============== =========

The markers are the router's count after each pass (``DRT-0199``). The whole step took 2 h 28
min on 14 threads, with 29 h 14 min of processor time and a peak of 33.1
GB. The first pass left the same counts at each tenth as on 10 threads
(5,594, 10,998, 14,327, 17,518 found), 30% faster. From the third pass on,
each pass took about half the time of the one before, and the route ended
clean after seven passes:

.. code-block:: text

   [INFO DRT-0195] Start 6th stubborn tiles iteration.
       Completing 100% with 0 violations.
   [INFO DRT-0267] cpu time = 29:14:08, elapsed time = 02:21:32,
                   memory = 27565.71 (MB), peak = 32364.11 (MB)

The first pass's markers did not predict the result: the router converges
from 28,288, and a route is judged after its third pass, not its first.

3 ECO stage
===========

3.1 Run 13a: Vt swaps that opened their nets
--------------------------------------------

The routed database missed setup at the ECO stage's own extraction, with
``test_mode`` and ``scan_en`` held low as sign-off holds them. The stage
repaired it by Vt swaps alone and, as designed, did not route again:

.. code-block:: text

   [INFO FLW-0950] eco: routed setup -21.6 ps, hold 5.8 ps
   [INFO RSZ-0094] Found 38 endpoints with setup violations.
   [INFO RSZ-0051] Resized 78 instances: 0 up, 0 up match, 0 down, 78 VT
   [INFO FLW-0954] eco: Vt swaps only, every wire kept
   [INFO FLW-0953] eco: setup 5.9 ps, hold 5.8 ps after the repair

The views' read-back then found 158 loaded nets without parasitics. Each of
them had a wire in the router's database and none in the ECO's, and every
one of them connects to one of the 78 swapped cells (118 to one, 38 to two,
2 to 38 of them). Swapping a master with ``replace_cell`` in a plain session
kept the wires. The swaps run inside ``global_route -start_incremental``,
where the resizer takes each touched net's parasitics from a new global
route, and that destroyed the net's detailed wire. Without the incremental
global route, the first swap crashed the resizer in the global router's
callback (``grt::GlobalRouter::addDirtyNet``).

Run 10's 16 open nets, which its records put down to the capped route, have
the same cause: counted on run 10's databases the same way, all 16 nets
without a wire connect to one of its 7 swapped cells, and the router's own
database has a wire on every net.

3.2 Runs 13b and 13c: swaps that keep their wires
-------------------------------------------------

Run 13b let the stage count the signal nets without a wire after the
repair and route them again from their guides. It found the 158 nets
(``FLW-0959``), but the router's first pass over the routed block reached
only 10% in 5 minutes, about 50 minutes for 158 nets, and it was stopped.

Run 13c keeps the repair in the incremental global route, only to choose
the swaps. When the repair changed no footprint, the stage writes the swaps
to a list and applies them with ``replace_cell`` to the routed database as
read, in a session of its own (``flow/eco_swaps.tcl``), which fails
(``FLW-0960``) if any net is then without a wire. A route again remains for
added or moved cells, and it also fails on a net left without a wire:

.. code-block:: text

   [INFO FLW-0950] eco: routed setup -21.6 ps, hold 5.8 ps
   [INFO RSZ-0051] Resized 78 instances: 0 up, 0 up match, 0 down, 78 VT
   [INFO FLW-0954] eco: 78 Vt swaps, 158 nets left without wires by the
                   repair here, swaps applied to the routed database
   [INFO FLW-0963] eco_swaps: 78 Vt swaps applied, every net keeps its wire
   [INFO FLW-0953] eco: setup 5.9 ps, hold 5.8 ps after the repair, with
                   the swapped cells' nets estimated by the global route

The whole stage took about 6 minutes.

4 Sign-off
==========

``signoff run signoff/lnk_top.toml -j 8 --record`` ran once on run 13c's
routed database, on commit ``068040b`` with ``signoff/pending`` emptied, so
that every check was judged without a listed miss. Its lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 398 s
   PASS  lvs          7 of 7 items passed, 407 s
   PASS  equiv        6 of 6 items passed, 448 s
   PASS  parasitics   3 of 3 items passed, 544 s
   FAIL  electrical   7 of 13 items passed, 545 s
   PASS  slack        39 of 39 items passed, 551 s
   PASS  corners      11 of 11 items passed, 552 s
   PASS  crossings    8 of 8 items passed, 657 s
   PASS  rtl          7 of 7 items passed, 851 s
   PASS  power        12 of 12 items passed, 972 s
   PASS  macros       11 of 11 items passed, 979 s
   PASS  bench        24 of 24 items passed, 1061 s
   PASS  ir           2 of 2 items passed, 1312 s
   PASS  routing      5 of 5 items passed, 1904 s
   PASS  gatesim      24 of 24 items passed, 1963 s
   PASS  drc          3 of 3 items passed, 2196 s
   PASS  mutants      2 of 2 items passed, 2387 s
   PASS  constrained  19 of 19 items passed, 2643 s
   PASS  clocks       64 of 64 items passed, 2644 s
   PASS  exceptions   3 of 3 items passed, 2644 s
   PASS  sdc          31 of 31 items passed, 2646 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lnk_top (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical fails on slew over the Liberty limit of 0.32 ns, on 84 pins at
the slow corner, 94 at the fast and 78 at the typical one, and on three
nets, traced on the routed database:

=============== ================ ======= ===================== =============
Net             Driver           Loads   Pins over, slow       Worst, slow
=============== ================ ======= ===================== =============
``net8136``     ``place8137``,   112     66                    0.350 ns
                BUFx10
``net6572``     ``place6573``,   84      17                    0.330 ns
                BUFx10
``scan_out[8]`` ``scan_out_      port    1                     0.323 ns
                buffer_8``,
                BUFx2
=============== ================ ======= ===================== =============

Placement's repair built the two high-fanout nets with one BUFx10 each,
sized by estimated wires with no slew margin, and the flow sets no fanout
limit (sign-off notes that neither Liberty nor the SDC limits fanout). A
fix adds buffers, either in the flow's repair (a slew margin and a fanout
limit, from synthesis on) or in the ECO stage, and both need the touched
nets routed again; neither was made in run 13, so the miss is listed in
``signoff/pending``. Run 10's 43 slew misses on the unbuffered ``test_mode``
fanout are gone, and so are its 8 register clock pins over 60 ps of clock
slew: clocks passes with every leaf over 40 ps estimated split after the
tree.

5 Own checks
============

The own checks ran on run 13c's routed database, the timing ones with
sign-off's extracted parasitics (``make checks``, ``scripts/check_floorplan.tcl``
and ``scripts/scan_shift_sim.py``). Every one passed:

=============================== ========================== ============================
Check                           Limit                      Run 13
=============================== ========================== ============================
Four-state, control outputs     all known after reset      15 of 15 (synthesized netlist)
Receive and transmit latency    8 and 10 cycles            7 and 8
SLVT share                      32%                        16.0%
core_clk insertion and skew     350 and 80 ps              314.9 and 57.2 ps (slow)
rx_clk insertion and skew       350 and 80 ps              205.1 and 22.8 ps at most (slow)
Macro clock pins                not after their registers  lead 25.7 ps or more
Gray buses, delay and skew      700 and 120 ps             140.2 and 23.2 ps (slow),
                                                           69.5 and 14.1 ps (fast)
PHY receive from the lane pin   0                          +327.5 ps setup (slow),
                                                           +14.0 ps hold (fast)
Scan shift                      every chain                16 of 16
Floorplan and scan targets      8 checks                   8 of 8
=============================== ========================== ============================

The clock report is in ``runs/13_clocks.txt``, the Gray bus report in
``runs/13_gray_bus.rpt`` and the worst setup and hold path of each mode and
corner in ``runs/13_worst_paths.txt``.

6 Hand-off views
================

``make views`` built every view from run 13c's routed database, the timing
models now in sessions of their own from the functional SDC without driving
cells. ``make check-views`` passed four of its six sessions:

.. code-block:: text

   PASS  layout
   PASS  netlist_pg
   PASS  func_slow
   PASS  func_fast
   FAIL  shift_slow, exit status 1
   Warning: There are 11607 unconstrained endpoints.
   FAIL  shift_fast, exit status 1
   2 failed

The functional sessions time the routed netlist with the written SPEF and
SDC at setup +15.8 ps and hold +18.4 ps at the slow corner, as sign-off
does. Run 10's 16 open nets, which failed every timing session there, are
gone. The shift sessions fail as on run 10: on the kit's Liberty files, the
``when`` conditions of the clock gate cells' arcs leave 11,607 endpoints
unchecked, where sign-off reads copies without them.

7 Before and after
==================

=============================== ==================== ====================
Figure                          Run 10               Run 13
=============================== ==================== ====================
Die area                        27,585 um2           29,642 um2
Cells, without fill and taps    76,348               69,832
Hold buffers                    about 8,780          2,200
Router markers, last pass       3,518 (capped)       0
Detailed route, elapsed         1 h 53 min, 2 passes 2 h 28 min, 7 passes
Open nets at sign-off           16                   0
Setup slack, sign-off           +17.2 ps             +15.8 ps
Hold slack, sign-off            +2.9 ps              +5.8 ps
Clock slew misses               8 pins               0
Data slew misses (slow)         43 pins              84 pins
Sign-off checks failed          7                    1 (electrical)
=============================== ==================== ====================

================================================================
Run 15: Macro Clock Fix and Clock Gate Swap, to Sign-off
================================================================

1 Purpose
=========

Run 15 rebuilt ``lnk_top`` with the clock tree hook of commit ``13a3da3``,
which hangs every macro clock about 50 ps ahead of the registers that feed
it (``runs/14b_macro_clocks.rst``), to close run 14's one own miss: a macro
write clock that arrived 10.7 ps after its registers at the fast corner.
The RTL is the frozen one of commit ``09085d5``; the rest of the flow is
that of run 14.

It was built in two parts on one build folder:

- ``make signoff`` in a clean clone of commit ``13a3da3``, with ``build/``
  linked to an empty folder, from synthesis to the routed database. Its ECO
  stage found a setup miss, could not repair it, and began to route the
  block again around one resized cell; it was stopped there (section 4).
- The ECO stage was changed (commits ``595f796`` and ``176c6dc``), the clone
  was brought forward to ``176c6dc``, and ``make signoff-steps``, the steps
  of ``make signoff`` without its cleaning, redid the ECO stage and every
  step after it: fill, final report, GDS, views, their read-back, sign-off
  and the own checks.

The two commits changed only ``flow/eco.tcl`` and the ``Makefile``'s
sign-off targets, which the stages before the ECO do not read, so that
these stages are those that a clean ``make signoff`` of ``176c6dc`` would
run. That was not run: the block was not rebuilt from synthesis at
``176c6dc`` in one command.

2 Flow
======

Both parts ran on 8 threads for the flow and 14 for detailed routing and
sign-off. Their steps are listed below, with the end time of each.

=============================== ========== ==========================================
Step                            Ended      Figures
=============================== ========== ==========================================
Synthesis                       16:41      65,266 cells
Floorplan, scan swap, grid      16:45      53.27% of the core at the floorplan
Placement, scan stitch          17:00      as in run 14
Clock trees, hold repair        17:08      1,972 hold buffers, 193 of them on macro
                                           inputs
Global route, repair            17:20      no overflow; 79 hold buffers
Detailed route                  18:51      0 markers after 9 passes
ECO stage, first try            19:18      setup -20.2 ps; stopped (section 4)
ECO stage, fill, final report,  19:43      1 clock gate swapped, every wire kept
GDS (second part)
Views, read-back                19:54      12 files; 6 of 6 sessions passed
Sign-off, 14 threads            20:17      SIGNOFF FAIL, electrical (section 5)
Own checks                      20:28      every own check passed (section 6)
=============================== ========== ==========================================

The second part took 1 h 5 min. To the detailed route, run 15 repeats run
14b step for step: the same macro clock leads at the tree (42.9 to 55.5 ps
by the hook's report), 1,972 hold buffers after the tree, 79 at the global
route, and 27,565 markers after the router's first pass. The global route
used 43.6% of M2, 41.2% of M3, 30.5% of M4, 11.3% of M5, 10.4% of M6 and
0.4% of M7, with no overflow.

3 Detailed routing
==================

The router's own lines, one row for each pass (``5_2_route.log``):

===== ========================== ============ ============== =========
Pass  Kind                       Elapsed      Processor time Markers
===== ========================== ============ ============== =========
--    pin access                 2 min 36 s   36 min         --
1     optimization               19 min 32 s  4 h 11 min     27,565
2     optimization               28 min 25 s  6 h 8 min      3,098
3     optimization               19 min 56 s  4 h 8 min      2,022
4     optimization               9 min 24 s   1 h 55 min     45
5     guides tiles               2 min 44 s   5 min          8
6     guides tiles               40 s         1 min          7
7     guides tiles               38 s         1 min          4
8     guides tiles               35 s         1 min          4
9     stubborn tiles             5 min 0 s    1 h 3 min      0
===== ========================== ============ ============== =========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:32:26, elapsed time = 01:27:01,
                   memory = 29468.09 (MB), peak = 33462.71 (MB)

The route took 1 h 27 min against run 14's 1 h 17 min, with two more
passes at the end.

4 ECO stage
===========

4.1 First try
-------------

The ECO stage of commit ``13a3da3`` found one setup miss on the routed
database at its own extraction, and its repair, which swaps Vt flavours
and may size a cell up, brought it only to -13.6 ps:

.. code-block:: text

   [INFO FLW-0950] eco: routed setup -20.2 ps, hold 3.9 ps
   ...  0* | ... |  -20.230 | ... | u_rx_databuf.u_skid_gate.u_icg/ENA
   final | ...  |  -13.616 | ... | u_rx_databuf.u_skid_gate.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0955] eco: _111038_ was INVx3 {94500 94230}, now INVx4 {94500 94230}
   [INFO FLW-0952] eco: 8 nets routed again

The path runs from ``fab_rx_data_ready``, whose budget is 500 ps after the
mean register arrival of ``core_clk``, through four gates to the enable of
the clock gate of the receive data buffer's skid register. That gate is
clocked from the upper tree at 121.2 ps, about 170 ps before the registers
it gates, as every clock gate is, and the ``ICGx1_ASAP7_75t_R`` needs 73.8
to 76.5 ps of setup at the 54 to 65 ps slew that its enable sees. The
enable logic stands near the middle of the block, about 86 um of Manhattan
distance from the gate at (50.9, 135.5) um, so that the inverter drives
16.3 fF, mostly wire. In run 14 the same path met by 9.6 ps, with an
``INVx5`` and an ``OR3x2`` where run 15 has an ``INVx4`` and an ``OR3x1``,
a setup of 67.5 ps and 7.8 ps of wire delay.

With the one inverter resized, the stage legalized it with every other cell
locked and sent the 8 nets on its pins back to the router. The router's
first pass over the block took 19 min 26 s and left 1,924 markers; the
stage was stopped there, since the repair had not met timing and the
route would have cost several more passes.

4.2 Fix
-------

The resizer changes the cells along a path, never the cell at its end, so
a clock gating check keeps the setup of its gate. The ECO stage now swaps
a clock gate whose enable misses to its SLVT flavour before the repair
(commit ``595f796``, log line corrected in ``176c6dc``). The flavours share
one footprint and pin layout, so the swap needs no routing, and it is
applied to the routed database as read, with the stage's other swaps. A
trial in a scratch session on the routed database, with the stage's
extraction, gave the following setup slack at the gate for each cell:

=============================== ========================
Cell at u_skid_gate             Enable slack, slow
=============================== ========================
``ICGx1_ASAP7_75t_R`` (placed)  -12.5 ps
``ICGx2_ASAP7_75t_R``           -11.9 ps
``ICGx1_ASAP7_75t_L``           +9.4 ps
``ICGx1_ASAP7_75t_SL``          +22.1 ps
``ICGx2_ASAP7_75t_SL``          +20.8 ps
=============================== ========================

The stage's second run, its own lines:

.. code-block:: text

   [INFO FLW-0950] eco: routed setup -20.2 ps, hold 3.9 ps
   [INFO FLW-0965] eco: clock gate u_rx_databuf.u_skid_gate.u_icg from
                   ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_SL, enable slack
                   -20.2 ps before, 14.3 ps after
   [INFO FLW-0954] eco: 1 Vt swaps, 0 nets left without wires by the repair
                   here, swaps applied to the routed database
   [INFO FLW-0963] eco_swaps: 1 Vt swaps applied, every net keeps its wire
   [INFO FLW-0953] eco: setup 6.9 ps, hold 3.9 ps after the repair, with the
                   swapped cells' nets estimated by the global route

The cause in the placement, the enable logic of a gate far from both its
port and its gate, is not removed: the swap takes back the gate's setup
time, and the next worst path is of the same kind (section 5).

5 Sign-off
==========

``signoff run signoff/lnk_top.toml -j 14 --record``, step four of ``make
signoff-steps``, on signoff 1.6d. Its verdict and the failing check:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 260 s
   FAIL  electrical   7 of 13 items passed, 264 s
           fail slew/func/SS: 24 pins over; worst _097230_/A 0.3323 ns (at most 0.32)
           fail slew/func/TT: 20 pins over; worst _097230_/A 0.329 ns (at most 0.32)
           fail slew/func/FF: 33 pins over; worst _097230_/A 0.3432 ns (at most 0.32)
           (the same three lines for mode shift)
   PASS  slack        39 of 39 items passed, 270 s
   ...
   SIGNOFF FAIL lnk_top (not signed off): 26 passed; failed: electrical;
                not applicable: lock, frozen, antenna, rebuilt, levels,
                faults, record

Every other check passed as in run 14: placement, size, structure, grid,
design, bench, macros, coverage, equiv, crossings, parasitics, slack,
corners, lvs, rtl, power, gatesim, routing, drc, ir, mutants, clocks,
constrained, exceptions, sdc and goals. ``--record`` wrote the run's
figures to the clone's ``runs/signoff.csv``; the repository keeps the
record of run 14, the release run, since run 15 is not signed off.
``signoff run --release`` was not run on run 15.

Every pin over the limit is a load of one net, ``net8603``: 110 loads
(``NAND2x1`` and ``OA211x2`` pairs, and the buffer ``place8603``) in a
cluster of about 18 x 8 um at (158 to 176, 23 to 31) um, near the east
replay macro, driven by one ``BUFx10_ASAP7_75t_L`` that the placement's
repair inserted. Its load is 84 to 108 fF, 16.6 fF of it wire. A trial in a
scratch session on the final database with sign-off's parasitics changed
the driver alone:

=============================== ======================= ========================
Driver of net8603               Worst slew, fast        Worst slew, slow
=============================== ======================= ========================
``BUFx10_ASAP7_75t_L`` (placed) 0.343 ns, 33 pins over  0.332 ns, 24 pins over
``BUFx10_ASAP7_75t_SL``         0.340 ns, 28 pins over  0.323 ns, 9 pins over
``BUFx12f_ASAP7_75t_SL``        0.336 ns, 27 pins over  under 0.32 ns
``BUFx16f_ASAP7_75t_SL``        0.331 ns, 20 pins over  under 0.32 ns
=============================== ======================= ========================

The slew is set by the net's wire and its 110 pins, not by the driver, so
no swap or size of one cell mends it; the net must be split. The flow's
repair, which fixes slew to 80% of the limit on estimated wires, passed
this net at the placement and the global route. Run 14, on the same netlist
with other hold buffers and macro clock nets, read no pin over.

A split in the ECO stage was tried in a copy of the build, with
``repair_design -slew_margin 10`` on the extracted database inside the
stage's incremental global route. It stopped before changing anything:

.. code-block:: text

   [INFO FLW-0950] eco: routed setup -20.2 ps, hold 3.9 ps, 33 pins over their slew limit
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6514/Y'
                    and net 'net6513' at grid (22515, 34485): found route to 1
                    pins, expected 18

A second trial, in the same copy, split each net with a pin over the limit
by hand: the half of its loads farthest from the driver moved to a new
``BUFx10_ASAP7_75t_L`` at their centre (``insert_buffer -load_pins``),
inside the same incremental global route. The split itself worked, and the
stage sent the touched nets to the router:

.. code-block:: text

   [INFO FLW-0966] eco: net8603 split, 55 of 110 loads on eco_slew_0 at (171.1, 26.5) um
   [INFO FLW-0967] eco: 1 nets split for slew, 0 pins over their slew limit now
   [INFO FLW-0955] eco: eco_slew_011240 was new, now BUFx10 {171126 26460}
   [INFO FLW-0952] eco: 6 nets routed again

The router did not converge: its first pass over the block took 13 min
55 s and left 1,964 markers, its second 12 min 29 s and left 1,894, all of
them metal spacing, 987 on M1 and 907 on M2, where the block's own route
had ended with none and has no M1 wire. The trial was stopped there. The
first ECO try's first pass (section 4.1) had left the same 987 M1 and 908
M2 spacing markers among its 1,924, so the stage's route of a few nets
meets about 1,900 spacing markers that the block's own route never had;
their cause was not traced in this run, and the split is not in the
repository. The miss
stays open (README, open items) after these two attempts, and it is not
listed in ``signoff/pending``.

The worst paths, from sign-off's timing reports (``runs/15_worst_paths.txt``):

=========== ======= ========= =================================================================
Check       Mode    Corner    Worst path
=========== ======= ========= =================================================================
Setup       func    slow      +14.7 ps, ``fab_tx_hdr_valid`` to the enable of
                              ``u_tx_hdrq.g_entry[14].u_gate``
Hold        func    slow      +8.2 ps, ``scan_in[10]`` to a scan input in ``u_rx_hdrq``
Setup       func    fast      +206.4 ps, ``fab_tx_data_valid`` into ``u_tx_databuf``
Hold        func    fast      +3.9 ps, inside ``u_rx_hdrq``, from its header input
                              register to an entry
Setup       shift   slow      +442.5 ps, inside lane 1's elastic buffer
Hold        shift   slow      +8.2 ps, as in func
Setup       shift   fast      +618.4 ps, lane 4's write pointer to its synchronizer
Hold        shift   fast      +3.9 ps, as in func
=========== ======= ========= =================================================================

The worst setup path is again a port to a clock gate's enable.

6 Own checks
============

The own checks of ``make signoff-steps`` ran on the routed database with
sign-off's extracted parasitics, and all passed:

=============================== ========================== ===============================
Check                           Limit                      Run 15
=============================== ========================== ===============================
Floorplan and scan targets      8 targets                  8 of 8
Scan shift, every chain         16 chains                  16 of 16, 943 or 944 flops
Four-state, control outputs     all known after reset      15 of 15 (synthesized netlist)
Receive and transmit latency    8 and 10 cycles            7 and 8
SLVT share of cells             32%                        16.0%
core_clk insertion, skew        350 ps, 80 ps              319.8 ps, 78.2 ps (slow);
                                                           199.5 ps, 50.7 ps (fast)
rx_clk insertion, skew          350 ps, 80 ps              208.8 ps, 24.2 ps at most (slow)
ring_clk insertion, skew        350 ps, 80 ps              146.7 ps, 12.0 ps (slow)
Macro clock lead                0 to 100 ps, each corner   33.0 to 63.1 ps (slow);
                                                           25.1 to 41.6 ps (fast)
Gray pointer buses              700 ps, 120 ps             137.9 ps, 25.4 ps (slow);
                                                           68.6 ps, 12.4 ps (fast)
PHY receive from the lane pin   setup and hold at least 0  +330.4 ps setup (slow),
                                                           +14.8 ps hold (fast)
=============================== ========================== ===============================

The macro clock pins, all 18, now arrive 25.1 ps or more ahead of their
registers at both corners; run 14's missed pin, the write clock of
``u_rx_databuf.g_macro[2]``, leads by 63.1 ps (slow) and 41.6 ps (fast).
The ``core_clk`` skew at the slow corner rose from 61.0 to 78.2 ps, 1.8 ps
under its limit: the earliest register clock pin arrives at 241.6 ps
against run 14's 261.7 ps. Its cause was not traced in this run.

7 Views and their read-back
===========================

``make views`` wrote the twelve views in 8 minutes and ``make check-views``
passed all six sessions (layout, netlist with supplies, func and shift at
both corners).

8 Before and after
==================

=============================== ==================== ====================
Figure                          Run 14               Run 15
=============================== ==================== ====================
Build                           one make signoff,    make signoff to the
                                clean clone          route, then make
                                                     signoff-steps
Placed cells                    70,021               69,681
Cell area                       11,120 um2           11,087 um2
Hold buffers, tree and GRT      2,270 and 124        1,972 and 79
Wire length                     526.3 mm             525.5 mm
Router markers, last pass       0, after 7 passes    0, after 9 passes
Detailed route, elapsed         1 h 17 min           1 h 27 min
ECO stage                       no change            1 clock gate to SLVT
Setup slack, sign-off           +9.6 ps              +14.7 ps
Hold slack, sign-off            +1.1 ps              +3.9 ps
Slew, pins over 0.32 ns         0                    33 (fast), one net
Static drop, worst rail         2.61%                2.61%
Power, workload, typical        114.1 mW             114.0 mW
Sign-off                        PASS                 FAIL (electrical)
Own checks failed               1 (macro clock lead) 0
View read-back sessions failed  0                    0
=============================== ==================== ====================

Run 15 closes run 14's own miss and gains 5.1 ps of setup and 2.8 ps of
hold, and opens one electrical miss on one net. Release 1.0 stays the
design of run 14.

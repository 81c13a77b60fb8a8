================================================================
Run 16: Load Bound on High-Fanout Nets, Clean make signoff
================================================================

1 Purpose
=========

Run 15 failed sign-off's electrical check on one net: ``net8603``, 110 loads
on one ``BUFx10_ASAP7_75t_L``, read up to 0.343 ns of slew at the fast
corner against 0.32 ns (``runs/15_release.rst``, section 5). Two splits of
the net in the ECO stage had failed there. Run 16 removes the cause in the
flow, before routing, and is one ``make signoff`` in a clean clone of
commit ``42f3048``, with ``build/`` linked to an empty folder, from
synthesis to the GDS, the views and their read-back, sign-off and the own
checks, followed by ``signoff run signoff/lnk_top.toml --release`` on the
same build. The RTL is the frozen one of commit ``09085d5``.

2 Cause of run 15's slew miss
=============================

A session on run 15's routed database timed ``net8603`` twice at the slow
corner: once with the flow's wire model (``estimate_parasitics
-placement``, the platform's layer resistance and capacitance), once with
sign-off's extracted parasitics.

=============================== ============================ ============================
Figure, net8603, slow corner    Flow's estimate              Sign-off's extraction
=============================== ============================ ============================
Wire capacitance                15.0 fF                      16.6 fF
Pin capacitance                 56.0 to 76.9 fF              the same
Worst load slew                 0.163 ns (``_097325_/A``)    0.332 ns (``_097230_/A``)
=============================== ============================ ============================

The wire capacitance agrees within 10%, but the extracted slew is twice the
estimate, so the difference is in the resistance. Sign-off's extraction,
whose script is in its parasitics folder, reads the platform's extraction
rules with the same via resistances as the model (17.2 ohm at V1 to V3);
its ``net8603`` has 317 resistor segments of 9.50 kOhm in all. At the
model's 0.17 to 0.18 fF per um, 16.6 fF is about 90 um of wire, which the
model's 32 to 46 ohm per um puts at 3 to 4 kOhm; this comparison is an
estimate from the totals, not a segment-by-segment one. A repair
that fixes slew to 80% of the limit on the estimate (``SLEW_MARGIN = 20``)
therefore passes a net whose routed slew is 107% of it. The slew that the
estimate misses grows with the loads on one driver and the area they span,
so bounding the loads bounds the miss.

Run 15's routed database had 847 nets of more than 32 loads, 147 of more
than 64, 29 of more than 80 and 9 of 100 or more. Of the 147, 144 are
driven by ``place`` buffers (``BUFx5``, ``BUFx6f`` and ``BUFx10``) of the
timing-driven placement's buffering and 3 by inverters from synthesis; all
147 were already there after global placement.

3 Fix
=====

Commit ``42f3048`` adds ``flow/fanout.tcl``, which sets ``set_max_fanout``
to ``LNK_MAX_FANOUT`` (64) on the design before the placement's repair
(``PRE_RESIZE_TCL``) and again before the global route's repair (sourced
from ``flow/grt_layers.tcl``, since the SDC read there is the one written
by the clock tree stage). The bound lives in the flow's sessions only; the
project's SDC, which sign-off reads, is unchanged, and sign-off notes that
neither Liberty nor the SDC limits fanout. A trial of the placement's repair
on run 15's global placement, on 4 threads, found the 147 nets and left
none over the bound:

.. code-block:: text

   [INFO FLW-0966] fanout: repair keeps every net to 64 loads or fewer
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0035] Found 147 fanout violations.
   [INFO RSZ-0039] Resized 144 instances.
   [INFO RSZ-0038] Inserted 343 buffers in 160 nets.
   max fanout violation count 0

Run 16's placement repeated these lines exactly.

4 Flow
======

The flow ran on 8 threads, detailed routing and sign-off on 14. The steps,
with the end time of each (``make signoff`` began at 21:43:00):

=============================== ========== ==========================================
Step                            Ended      Figures
=============================== ========== ==========================================
Synthesis                       21:44      65,266 cells
Floorplan, scan swap, grid      21:46      53.3% of a 191.92 x 147.15 um core
Placement, scan stitch          21:57      343 buffers for the load bound
Clock trees, hold repair        22:03      1,975 hold buffers, 207 of them on macro
                                           inputs
Global route, repair            22:13      no overflow; 158 buffers on 89 nets for
                                           slew, 83 hold buffers
Detailed route                  23:16      0 markers after 7 passes
ECO stage                       23:18      setup +2.8 ps, hold +4.4 ps at its own
                                           extraction: no change, database kept
Fill, final report, GDS         23:24
Views, read-back                23:33      12 files; 6 of 6 sessions passed
Sign-off, 14 threads            23:48      SIGNOFF PASS, 27 checks (section 6)
Own checks                      23:59      every own check passed (section 7)
=============================== ========== ==========================================

The whole ``make signoff`` took 2 h 16 min 39 s and ended with 0 of its 7
steps failed. The global route used 43.8% of M2, 41.4% of M3, 30.9% of
M4, 11.4% of M5, 10.2% of M6 and 0.6% of M7, with no overflow (run 15:
43.6, 41.2, 30.5, 11.3, 10.4 and 0.4%). Its repair found 93 slew
violations where run 15's found 25, on the new buffers' nets among others,
and fixed them with 158 buffers.

5 Detailed routing
==================

The router's own lines, one row for each pass (``5_2_route.log``):

===== ========================== ============ ============== =========
Pass  Kind                       Elapsed      Processor time Markers
===== ========================== ============ ============== =========
--    pin access                 1 min 45 s   24 min         --
1     optimization               15 min 56 s  3 h 22 min     28,063
2     optimization               19 min 57 s  4 h 16 min     3,225
3     optimization               13 min 5 s   2 h 46 min     2,013
4     optimization               7 min 10 s   1 h 24 min     13
5     guides tiles               1 min 19 s   2 min          5
6     guides tiles               1 min 19 s   1 min          5
7     stubborn tiles             1 min 56 s   25 min         0
===== ========================== ============ ============== =========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:16:13, elapsed time = 01:00:46,
                   memory = 27892.46 (MB), peak = 32759.08 (MB)

The route took 1 h 0 min 46 s, against run 15's 1 h 27 min.

6 Sign-off
==========

``signoff run signoff/lnk_top.toml -j 14 --record``, step four of ``make
signoff``, on signoff 1.6d:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 171 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        39 of 39 items passed, 184 s
   PASS  routing      5 of 5 items passed, 643 s
   PASS  drc          3 of 3 items passed, 726 s
   PASS  clocks       64 of 64 items passed, 884 s
   ...
   SIGNOFF PASS lnk_top: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record

The electrical items: worst data slew 0.2668 ns at ``place7333/A`` (slow),
0.2595 ns (typical) and 0.2679 ns at ``place7025/A`` (fast), no pin over
0.32 ns in either mode; worst capacitance 20.22 fF against 23.04 fF. Clock
slew at the register pins is at most 58.11 ps against 60 ps. The static
drop is 2.61% on VDD and 2.49% on VSS, and the workload's power at the
typical corner 114.3 mW. The clean clone had no lock folder beside it, so
its lock check was not applicable.

``signoff run signoff/lnk_top.toml --release -j 14 --out
build/signoff_release`` then ran on the same build, after ``make signoff``
had ended, in 16 min 6 s:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lnk_top: 28 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults

The record check found all 16 figures of the clone's ``runs/signoff.csv``,
written by ``--record`` in step four, measured again within their bounds;
that file is the repository's ``runs/signoff.csv``.

The worst paths, from sign-off's timing reports (``runs/16_worst_paths.txt``):

=========== ======= ========= =================================================================
Check       Mode    Corner    Worst path
=========== ======= ========= =================================================================
Setup       func    slow      +9.1 ps, ``fab_tx_data_valid`` to
                              ``u_tx_databuf.write_data[221]``
Hold        func    slow      +13.5 ps, ``scan_in[10]`` to a scan input in ``u_rx_hdrq``
Setup       func    fast      +198.4 ps, as at the slow corner
Hold        func    fast      +4.4 ps, ``u_tx_databuf.write_address[0]`` to a scan input
                              in ``u_rx_hdrq``
Setup       shift   slow      +384.7 ps, inside lane 6's elastic buffer
Hold        shift   slow      +13.5 ps, as in func
Setup       shift   fast      +617.5 ps, lane 4's write pointer to its synchronizer
Hold        shift   fast      +4.4 ps, as in func
=========== ======= ========= =================================================================

The worst setup path runs from the port through the write enable's buffer
tree of the transmit data buffer: ``place6544`` (41 loads), ``place6539``,
``fanout9121`` (the load bound's buffer), two slew buffers of the global
route's repair, and two gates to the register. It meets by 9.1 ps.

7 Own checks
============

The own checks of ``make signoff`` ran on the routed database with
sign-off's extracted parasitics, and all passed:

=============================== ========================== ===============================
Check                           Limit                      Run 16
=============================== ========================== ===============================
Floorplan and scan targets      8 targets                  8 of 8
Scan shift, every chain         16 chains                  16 of 16, 943 or 944 flops
Four-state, control outputs     all known after reset      15 of 15 (synthesized netlist)
Receive and transmit latency    8 and 10 cycles            7 and 8
SLVT share of cells             32%                        15.9%
core_clk insertion, skew        350 ps, 80 ps              331.5 ps, 71.2 ps (slow);
                                                           209.0 ps, 52.0 ps (fast)
rx_clk insertion, skew          350 ps, 80 ps              206.4 ps, 24.4 ps at most (slow)
ring_clk insertion, skew        350 ps, 80 ps              147.3 ps, 13.9 ps (slow)
Macro clock lead                0 to 100 ps, each corner   36.4 to 55.9 ps (slow);
                                                           24.3 to 44.1 ps (fast)
Gray pointer buses              700 ps, 120 ps             139.8 ps, 27.1 ps (slow);
                                                           69.5 ps, 13.4 ps (fast)
PHY receive from the lane pin   setup and hold at least 0  +333.6 ps setup (slow),
                                                           +14.1 ps hold (fast)
=============================== ========================== ===============================

The clock report is ``runs/16_clocks.txt`` and the Gray report
``runs/16_gray_bus.rpt``. ``core_clk`` insertion at the slow corner rose
from 319.8 to 331.5 ps, 18.5 ps under its limit, and its skew fell from
78.2 to 71.2 ps. In run 15 the earliest register clock pins were the
receive data buffer's skid registers (about 200 at 240 to 250 ps, behind
the clock gate ``u_rx_databuf.u_skid_gate``), with the bulk of the
registers at 260 to 320 ps; in run 16 the earliest arrives at 260.2 ps.

8 Views and their read-back
===========================

``make views`` wrote the twelve views in 7 minutes, one timing corner to a
session, and ``make check-views`` passed all six sessions (layout, netlist
with supplies, func and shift at both corners).

9 Before and after
==================

=============================== ==================== ====================
Figure                          Run 15               Run 16
=============================== ==================== ====================
Build                           make signoff to the  one make signoff,
                                route, then make     clean clone
                                signoff-steps
Standard cells, routed          69,139               69,566
Cell area                       11,087 um2           11,185 um2
Hold buffers, tree and GRT      1,972 and 79         1,975 and 83
Wire length                     525.5 mm             528.9 mm
Router markers, last pass       0, after 9 passes    0, after 7 passes
Detailed route, elapsed         1 h 27 min           1 h 1 min
ECO stage                       1 clock gate to SLVT no change
Setup slack, sign-off           +14.7 ps             +9.1 ps
Hold slack, sign-off            +3.9 ps              +4.4 ps
Worst data slew, fast corner    0.343 ns (33 over)   0.268 ns (0 over)
Static drop, worst rail         2.61%                2.61%
Power, workload, typical        114.0 mW             114.3 mW
Sign-off                        FAIL (electrical)    PASS
Own checks failed               0                    0
View read-back sessions failed  0                    0
=============================== ==================== ====================

The load bound closes run 15's electrical miss with 98 um2 more cells and
takes 5.6 ps from the worst setup path, which now passes one of its
buffers.

10 Not done
===========

- The ECO stage's route of a few touched nets was not exercised in run 16,
  whose ECO stage changed nothing. Its artifact of about 1,900 M1 and M2
  spacing markers (``runs/15_release.rst``, sections 4 and 5) is not
  traced. A check of the router's rules on run 15's routed database as read
  (``drt::check_drc``) gave 794 markers on a grid of 570 nm cells and 181 on
  sign-off's grid, where sign-off's own routing check, which reads the
  wires back from a DEF, gave none; a DEF round trip in that session also
  gave 181, so the round trip is not what clears them.
- The slew margin and the load bound cover the flow's wire model; the model
  itself was not fitted to sign-off's extraction.

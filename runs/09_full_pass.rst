=========================================
Run 09: Full Pass Into Detailed Routing
=========================================

1 Purpose
=========

The RTL of commit ``09085d5``, unchanged since run 07, was built from
synthesis toward the GDS on a new build folder. Four changes were made before
the run, each from a finding of runs 07 and 08:

- The scan chains are stitched after global placement, once the pins are
  placed, in place of before the IO placement.
- The flow's SDC gives the PHY receive window at the lane clock pin, so that
  hold repair covers the lane tree (review case S2). Sign-off still counts
  the budget from the mean register arrival.
- Global routing reserves 0.50 of M2, 0.40 of M3, 0.25 of M4 and 0.10 of M5
  to M7, in place of 0.25 everywhere (``flow/grt_layers.tcl``).
- Detailed routing runs on 12 threads, the other stages on 8.

2 Synthesis and placement
=========================

Synthesis gave 65,140 cells and 13,812 um2, and the floorplan the same outline
as runs 03 and 07 (core 184.63 x 141.75 um, die 188.72 x 146.05 um). The
stitch put 15,069 flops on 16 chains of 941 or 942 flops with 9 lockup
latches. Detailed placement met timing on ideal clocks with +71.3 ps, against
+47.6 ps in run 07.

3 Hold repair after the tree
============================

The first attempt used the platform's list of barred cells, which includes
every ``*xp*`` cell and so the HB delay cells. Hold repair strung BUFx2 cells
of about 11 ps each and stopped at its allowance of new buffers, a fifth of
the design:

.. code-block:: text

   [INFO RSZ-0046] Found 8847 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13212 hold buffers.
   worst slack min -30.09

The worst endpoint was a PHY receive input, whose path needs about 100 ps of
delay at the fast corner once hold is counted from the lane clock pin. The
hook after the tree now frees ``HB1xp67`` to ``HB4xp67`` for this repair
only. The second attempt met hold with a third fewer buffers:

=============================== =============== ===============
Figure                          BUFx2 only      HB cells freed
=============================== =============== ===============
Hold endpoints before repair    8,847           8,847
Hold buffers inserted           13,212          8,835
Worst hold slack, fast (1)      -30.1 ps        +9.4 ps
Worst setup slack, slow (1)     +2.0 ps         +1.8 ps
Hold buffers on macro inputs    471             246
Most on one macro input         4               1
=============================== =============== ===============

(1) Estimated wires, with the flow's margin of 10 ps on hold.

4 Clock trees
=============

The tree figures at the register clock pins after the repair, with estimated
wires, one corner at a time (``make check-clocks`` on ``4_cts.odb``), are
listed below.

========== ============== ============== ============== ==============
Clock      Slow, max (ps) Slow, skew     Fast, max      Fast, skew
========== ============== ============== ============== ==============
core_clk   368.1          64.6           209.5          42.3
rx_clk0..7 240.2 or less  23.7 or less   130.1 or less  10.0 or less
ring_clk   170.1          12.6           94.1           4.5
========== ============== ============== ============== ==============

The core_clk insertion misses 350 ps by 18 ps at the slow corner, with a
mean of 339.2 ps. The PHY receive check from the lane clock pin
(``make check-phy-rx``) passed at both corners, with the worst hold slack
+10.1 ps at the fast corner and the lane trees at 109 to 130 ps there.

5 Global route
==============

Global routing had no overflow. The reservation moved demand off M2 and M3,
as listed below against run 07, whose demand is derived from its usage and
the stock reservation.

====== ================= ================= =================
Layer  Run 07 demand     Run 09 demand     Run 09 usage
====== ================= ================= =================
M2     about 264,800     179,715           51.9%
M3     about 334,500     267,141           47.4%
M4     --                192,378           33.5%
M5     --                126,977           19.3%
M6     --                83,044            17.2%
M7     --                5,966             1.0%
====== ================= ================= =================

Repair on the global route found 4 setup and 249 hold endpoints, inserted
173 buffers and left setup at -6.24 ps. The worst path runs from
``scan_en`` to a clock gate's test enable, which only the flow times in the
functional mode, with a bound of 1,000 ps. Sign-off holds ``scan_en`` at 0
in that mode and times it at 100 MHz in the shift mode.

The same database timed as sign-off reads the SDC, with ``scan_en`` held at
0 and wires estimated from placement, gave +3.0 ps of setup slack at the
slow corner and +9.4 ps of hold slack at the fast one.

6 Detailed route
================

Detailed routing ran on 12 threads with the stock settings. The passes are
listed below against run 08.

=========== ================ ================ ================ ================
Pass        Run 08 markers   Run 08 time      Run 09 markers   Run 09 time
=========== ================ ================ ================ ================
0           33,802           44 min (8 thr.)  25,771           56 min
1           5,811            about 55 min     3,319            71 min
2           --               --               2,413            57 min
=========== ================ ================ ================ ================

The first pass put 94,561 um of wire on M2 and 163,548 um on M3, against
117,595 and 200,343 um in run 08. Its markers were still mostly on M2 and
M3:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0    871      0    146      0    206
   Metal Spacing       13      0    490      0   1969      0    660
   Recheck             30      0   5766      0   3551      0    855
   Short                0      1   1437     50    563     37    366
   eolKeepOut           0      0   5853      0    559      0    824

After the third pass the markers were fewer but of the same kinds, with
spacing on M3, end-of-line keep-out on M2 and cut spacing on V3 and V4:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     58      0     40      0
   EOL                  0    101      0     27      0     14      0      2
   Metal Spacing        3     21      0    550      0     66      0     17
   Recheck             14    339      0    240      0     37      0      1
   Short                0     46      1     81      0     23      0      1
   eolKeepOut           0    525      0    112      0     73      0      9

The first pass took 9 h 45 min of processor time on 12 threads, against
5 h 45 min on 8 threads in run 08, so the extra threads went into more work
rather than a shorter pass. Each pass takes about an hour, while 'signoff
help', section closing, gives about 50 minutes for the whole detailed route
of a flat ASAP7 block of 59,000 cells on 8 cores. The power grid is the likeliest cause. Its M5 straps stand at 2.7 um,
half the stock pitch (run 05), so every M2 rail has a via stack up to M5
every 2.7 um, about 36,000 stacks (526 rails of about 68 each), each with
landing pads on M3 and M4 next to cell pins. Widening that pitch again and carrying the drop on M6 to M9
was not tried.

7 Not checked
=============

The detailed route was in its fourth pass when this record was written, and
it is not known whether it would have ended clean. The ECO stage,
fill, the final database, the GDS, the hand-off views and the full sign-off
run were therefore not reached. The routed timing, the clock figures on extracted
parasitics, the Gray pointer bus report, the scan shift simulation and the
floorplan check on the routed database were not run. The sign-off checks of
the function group pass on the RTL (``signoff run --only
lock,design,bench,coverage,mutants --record``), and size, structure, equiv,
crossings and gatesim pass on the global-routed netlist, while rtl fails
there (``signoff/pending``). In that check, the RTL registers that drive a
module output directly carry the top level's wire name without their
module (``flit_seq`` in place of ``u_tx_select.flit_seq``), which may keep
them from their netlist partners. That was not confirmed.

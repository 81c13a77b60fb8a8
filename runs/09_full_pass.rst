==================================
Run 09: First Full Pass to GDS
==================================

1 Purpose
=========

The RTL of commit ``09085d5``, unchanged since run 07, was built from
synthesis to the GDS on a new build folder. Four changes were made before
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
as listed below against run 07.

====== ================= ================= =================
Layer  Run 07 demand     Run 09 demand     Run 09 usage
====== ================= ================= =================
M2     264,800           179,715           51.9%
M3     334,500           267,141           47.4%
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

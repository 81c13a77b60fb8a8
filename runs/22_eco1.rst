============================================
Run 22: ECO 1 with the Mends, Laid Out Again
============================================

1 Purpose
=========

Run 22 lays out the ECO patch of commit ``67900cc`` (ECO 1, the lane flush
and the ring reset mend) again on release 1.1's routed database, with the
ECO script of commit ``3fdc21a``, which mends the three causes of run 21's
sign-off misses (``runs/21_eco1.rst``, section 5). It ran on run 21's build
folder, whose release 1.1 database was rebuilt from a clean clone of commit
``22bccbd``.

2 Release 1.1's database
========================

Commit ``dfd2691`` changed ``flow/eco_route_held.py``, which is also an
input of the block's own ECO stage, so ``make eco1-gds`` first ran that
stage again:

.. code-block:: text

   [INFO FLW-0950] eco: routed setup 2.8 ps, hold 4.4 ps
   [INFO FLW-0951] eco: no violation, the routed database is kept

The rebuilt ``5_route.odb`` and ``6_final.odb`` are byte for byte those of
run 21 (equal MD5 sums), so the ECO starts from the same database.

3 ECO placement
===============

The cones and the frozen table were those of run 21: 85 cone cells and 8
registers added, 43 gates and 43 empty nets removed, and the frozen table
rebuilt equal to the committed one. The new register names now carry
escaped brackets, each lane reset port's only load is its input buffer, and
41 new BUFx4 cells carry the new loads of the nets that release 1.1 cells
drive (17 loads on ``_032243_``, run 21's slew miss, behind
``eco1_load_buffer_9``).

.. code-block:: text

   [INFO FLW-1019] eco1: before repair, worst max slack into the changed registers 158.6 ps
   [INFO FLW-1019] eco1: after repair, worst max slack into the changed registers 109.5 ps
   [INFO FLW-1019] eco1: after repair, worst min slack into the changed registers 16.2 ps
   [INFO FLW-1015] eco1: 403 cells added (fillers among them), 43 gates and 167 fillers removed, 211 nets to route

4 ECO route
===========

The held-net route took three rounds, 18 min of routing and 11 min of
checks on 14 threads.

===== ================================================ ===================================================
Round Router markers per pass                          Outcome
===== ================================================ ===================================================
1     1,402 141 89 32 28 28 16 16 16 16 16             12-pass probe; 13 held nets in markers, released
2     1,516 142 50 11 7 6 6 1 ... 1 0                  clean after 33 passes; one end-of-line marker on M3
                                                       (``eco1__047913_`` against held ``_001433_``) in
                                                       the written database, which became a gap
                                                       obstruction
3     1,516 142 50 11 7 6 6 1 ... 1 0                  clean after 33 passes, no counted marker in the
                                                       written database, passed
===== ================================================ ===================================================

Round 3 is the round that stopped run 21 at its 12-pass cap. With the fix
of ``dfd2691`` it ran to the end iteration unattended.

.. code-block:: text

   [INFO FLW-0983] eco_route_held:   Corner Spacing on M3 at 79.794 82.781: _000415_ against _000236_, no corner pair in the drawn boxes, not counted
   [INFO FLW-0983] eco_route_held: round 3: 0 markers counted
   [INFO FLW-0978] eco_route_held: 247 nets with changed wires, 0 of them untouched, 13 released, 414 of 414 non-default rules kept, 1082 s in all

``scripts/wire_compare.py`` on the finished database read 43 nets removed
as listed, 247 nets with changed wires and none of them outside the allowed
list, and 414 of 414 clock rules kept.

5 Sign-off
==========

``make eco1-signoff-steps`` ran at commit ``d4e712e``. Bench (30 of 30),
the depth-20 slip, the ECO's finish, GDS and patched netlist, the frozen
check, the views and their read-back and the wire comparison passed.
``signoff run signoff/lnk_top_eco1.toml --record`` then gave

.. code-block:: text

   SIGNOFF FAIL lnk_top_eco1 (not signed off): 25 passed; failed: power, ir, parasitics, electrical; not applicable: antenna, rebuilt, levels, faults, record

where each of the four failed only on its own pending row, which now
matched nothing ("nothing fails under the pending row ... remove the row").
Run 21's misses are gone:

=============================== ====================================== ===================================
Item                            Run 21                                 Run 22
=============================== ====================================== ===================================
Partial parasitics (SS, TT, FF) 13 of 70,558 nets                      0 of 70,599 nets
Slew, worst pin (SS)            0.364 ns on ``_032243_``, 20 pins over 0.273 ns, 0 pins over (limit 0.32)
Capacitance, worst pin          23.52 fF at TT, 1 pin over             20.25 fF at FF, 0 over (limit 23.04)
Port buffers                    8 lane reset ports fail                pass
Power, workload, TT             not run                                114.31 mW
Static drop, VDD and VSS        not run                                2.61% and 2.49% (limit 3%)
Setup and hold, extracted       +8.0 ps, +4.2 ps                       +8.0 ps, +4.4 ps
Cells added, removed            93, 43                                 134, 43 (goals 675, 497)
Nets routed again               256                                    290 (goal 377)
=============================== ====================================== ===================================

The frozen comparison passed 6 of 6 with no change of pins, outline,
placement or clock tree outside the table, and equivalence proved every
output, register and macro input equal to the patched netlist. Gate
simulation passed 24 of 24. Mutants were 26 of 30 (86.7%, bar 85%) and
19 of 20: the core reset's test-mode bypass survived again, with the
bench of ``d4e712e``. The four pending rows were removed in commit
``f545819``.

The floorplan check passed 8 of 8 on the ECO database. The scan shift
simulation and ``make -k checks`` at the ECO level were stopped with the
steps' make (section 8) and ran again on their own with the same commands
at the same commit. Both passed: 16 of 16 chains shifted 128 bits through
943 to 949 flops, four-state 15 of 15 outputs known, receive latency 8
cycles over 1,438 uncontended headers (limit 8) and transmit 8 (limit 10),
SLVT share 15.8%, the clock reports at both corners (``core_clk`` 331.5 ps
of insertion and 71.3 ps of skew at the slow corner), the Gray pointer
buses and PHY receive at both corners.

.. figure:: 22_eco1.png

   The ECO level's routed layout in run 22, M3 to M6, with the PLL keep-out
   on the south edge.

6 Bench and sign-off at the final commit
========================================

Commit ``bc59627`` added a check to the ECO bench's ``ring`` run: with
``test_mode`` high, ``core_rst_n`` is asserted between clock edges while
traffic runs, and the ports and ``LINK`` must show the core in reset until a
``LINK`` read has ended. It answers the survivor above and fails on it
(``BENCH FAIL``, "transmit ready still high as a core reset asserts in test
mode", ``LINK`` read ``00000003``). The same commit took the bench out of the
inputs of the ECO's synthesis, so that a bench change does not place and
route the ECO again.

Run 21's build was then moved to commit ``f545819``, without a ``make`` of
any layout stage. ``make eco1-source``, ``make eco1-bench`` (30 of 30) and
``make eco1-bench-depth`` (1 of 1) passed, and sign-off ran on the
databases of sections 3 to 5:

.. code-block:: text

   SIGNOFF PASS lnk_top_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lnk_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first is ``signoff run signoff/lnk_top_eco1.toml --record``, with the
bench 24 of 24, gate simulation 24 of 24, lines 99.3%, branches 99.0% and
mutants 28 of 30 (93.3%) and 19 of 20. The test-mode bypass was caught, and
the gearbox mutant that survived section 5 was proved equivalent this time.
The second is ``signoff run signoff/lnk_top.toml --release`` on the block.
``signoff run signoff/lnk_top_eco1.toml --release`` then gave ``SIGNOFF
PASS lnk_top_eco1: 30 passed``. ``runs/signoff.csv`` takes the ECO level's figures of the
first run; the block's rows stay those of run 21, which the release run
compared equal.

7 The ECO steps again in one make
=================================

``make eco1-signoff-steps`` then ran on the same build at ``f545819`` in
95 min, with every step passing (``0 failed``). The ECO's synthesis ran
again once, since its list of inputs had changed, and gave the same netlist.
The placed and routed databases came out byte for byte equal to those of
sections 3 and 4, the route with the same markers at every pass. Sign-off
gave

.. code-block:: text

   SIGNOFF PASS lnk_top_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the figures of section 6. Mutants were 27 of 30 and 19 of 20 this
time: the gearbox mutant survived again. The floorplan check, the scan
shift through 16 chains and every own check passed.

8 What ran where
================

- ``make eco1-signoff-steps`` at ``d4e712e`` on run 21's build folder,
  which redid the block's ECO stage (section 2) and then the ECO level
  from its placement on, through sign-off and the floorplan check.
- A clean clone of ``d4e712e`` was started on ``make signoff`` beside it,
  at the lowest priority, as the release run. Its detailed route was
  killed by the kernel's out-of-memory handler (31 GB in the route beside
  the ECO sign-off on 47 GB), which failed its ``make gds`` step, and the
  run was stopped. Stopping it also ended the ECO steps' make during the
  scan shift simulation, since both had been started from one shell.
- The scan shift simulation and ``make -k checks`` at the ECO level at
  ``d4e712e``, by the commands that ``eco1-signoff-steps`` lists.
- ``make eco1-source``, ``make eco1-bench``, ``make eco1-bench-depth`` and
  the sign-off runs of section 6 at ``f545819`` on the same build.
- ``make eco1-signoff-steps`` at ``f545819`` on the same build (section 7).

The block's level was built at ``22bccbd`` in run 21, so no part of run 22
is one ``make signoff`` from a clean checkout.

================================================================
Run 19: ECO 1, the Held Wires' Ends
================================================================

1 Purpose
=========

Run 19 is the fourth attempt at the ECO level's routing and drc misses
(Run 18: ECO 1, Third Attempts at Equivalence and Routing, section 6), on a
new machine. It has three parts:

- ``make signoff`` on a clean clone of commit ``2f9744d`` beside the lock,
  with ``build/`` linked to an empty folder, which rebuilt release 1.1's
  routed database from synthesis (section 2). The session ended before its
  later steps; no sign-off verdict of it is recorded.
- Two probes of the router's reading of a database (section 3): how it
  reads a held wire, which is the cause of the corner markers, and how it
  reads the clock trees' rule wires.
- The ECO route of commit ``f321e33``, which holds the untouched nets with
  wire ends read as drawn, on a copy of that clone's release 1.1 database
  (section 4).

2 Release 1.1 on the new machine
================================

The clone's flow repeated run 16 so far as it ran: detailed routing gave
28,063, 3,225, 2,013, 13, 5, 5 and 0 markers after its seven passes, and the
ECO stage found nothing to repair and kept the routed database. The machine
is slower than that of runs 16 to 18: detailed routing took 2 h 51 min on
14 threads (1 h 1 min in run 16), and the flow reached the GDS after 4 h 14
min.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28063.
   [INFO DRT-0267] cpu time = 11:00:50, elapsed time = 00:51:12, ...
   [INFO DRT-0199]   Number of violations = 2013.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 34:37:47, elapsed time = 02:51:21, ...

The clone's later block steps ran beside the ECO route below, at lower
priority: views and their read-back passed, and
``signoff run signoff/lnk_top.toml -j 14 --record`` gave

.. code-block:: text

   SIGNOFF PASS lnk_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the lock check among the 28, setup +9.1 ps, hold +4.4 ps and 114.28 mW
as in runs 16 and 17, and the clone's ``runs/signoff.csv`` unchanged. The
floorplan check and the scan shift passed, and the own checks passed as far
as they had run when this record was written (SLVT share 15.9%). The
clone's ECO steps, at commit ``2f9744d``, had not started; its make was left
running and its end is not recorded.


3 How the router reads a database
=================================

3.1 Held wires
--------------

The ECO route holds every untouched net by turning its wire into special
wires, one box for each wire shape, which the router reads as fixed shapes
(specification, section 14.2). Its reader turns a special wire's box into a
segment along the box, and where the box's shape type is ``NONE``, as the
route wrote them up to commit ``2f9744d``, it gives the segment extended
ends, half the width beyond each end of the box (OpenROAD's detailed router,
``io::Parser::updateNetRouting``, read in its public source). A held wire
then looked 9 nm longer at each end on M2 and M3, and 12 nm on M4 to M7,
than the deck sees it. Where a touched wire ended diagonally within that
reach of a held wire's end, the router saw the two run side by side at the
plain spacing, which is legal, and the deck saw two corners closer than the
corner rule (20 nm on M2 and M3, 40 nm on M4 to M7). Held wires of any
other shape type are read with truncated ends, as drawn.

``scripts/held_wire_probe.py`` shows it in the router's own checker
(``drt::check_drc``) on a copy of the clone's ``5_1_grt.odb``. In an empty
stretch of M4 it draws a routed wire that ends 20 nm short of another net's
wire on the next track, diagonally, once with the second wire routed and once
held:

.. code-block:: text

   held shape COREWIRE:  routed wire: 1 markers Corner Spacing on M4 20 x 24 nm
                         held   wire: 1 markers Corner Spacing on M4 20 x 24 nm
                         PASS: a held wire of shape COREWIRE gives the routed wire's marker
   held shape NONE:      held   wire: 1 markers Corner Spacing on M4 8 x 24 nm
                         FAIL: the router reads a held wire of shape NONE otherwise than a routed one

With the held wire of shape ``NONE`` the checker measures 8 nm between the
corners, 12 nm less than drawn; at a true gap of 12 nm or less it would
measure none. A dbObstruction of the same box gave the routed pair's 20 nm
marker as well. Run 18's probe (section 3.1 of its record), which found no
corner marker with the held nets special, had held them as ``NONE`` boxes,
and its conclusion that the router holds no corner or end-of-line rule
against a held wire was wrong: it holds them against the wire it reads,
which was longer than the real one. Commit ``f321e33`` writes the held
boxes with shape type ``COREWIRE``, which the router reads as drawn; the
probe fails with ``NONE``, as above.

3.2 Clock rule wires and the stand-alone checker
------------------------------------------------

Run 17 traced why the router reads its own clock wires back as spacing
markers (Run 17: ECO 1 on Release 1.1's Routed Database, section 5.1): it
writes the tapered pin access of a net with a non-default rule without the
rule, and its reader skips each path's rule and applies the net's rule to
every segment. On the clone's ``5_2_route_drt.odb``,
``scripts/ndr_readback_probe.py`` counted 414 nets with a rule and 13,448
wire shapes on them, 3,313 of them in paths written without the rule.

The same probe ran the router's stand-alone checker (``drt::check_drc``) on
a 30 um box around the die's centre (83 to 113 um by 60 to 90 um) of that
database, whose router had ended with no marker:

.. code-block:: text

   48 markers in the box 83.0 60.0 113.0 90.0 um
         4  Corner Spacing on M2        2  Corner Spacing on M3
        21  Lef58EolKeepOut on M2       7  Lef58EolKeepOut on M3
         3  Lef58EolKeepOut on M4       3  Lef58SpacingEndOfLine on M2
         1  Lef58SpacingEndOfLine on M4 4  Metal Spacing on M2
         2  Metal Spacing on M3         1  Metal Spacing on M4

None names a net with a rule: the stand-alone checker does not judge the
rule's spacing, so it cannot show the clock markers of run 16b. 42 of the
48 name one net alone, and the six corner markers name two nets each.
``scripts/corner_marker_geometry.py`` looked for those six in the drawn
boxes (wires, vias and pins of both nets within 0.3 um): none has two
facing convex corners of the two nets closer than the layer's rule, and in
the one read by hand (``_004134_`` against ``net10030`` on M2) the two nets
run side by side 18 nm apart, and the corner that the checker took lies on a straight edge, a via pad flush with its own wire. On
the synthetic pair of section 3.1 the script does report the 20 by 24 nm
corner pair. The release 1.1 GDS passes the deck (runs 16 and 17), so the
stand-alone checker's count on a written database is not the deck's: it
reports corner markers that the drawn boxes do not hold.

4 ECO route
===========

Commit ``f321e33`` ran ``make`` on the ECO's route target in a second
build folder that held copies of the clone's ``6_final.odb``,
``6_final.sdc``, ``1_2_yosys.v`` and scan chain report, with the block's
own stages excluded from the make (``-o``), so that it made the patch's
synthesis, cones and netlist, the database edit and the route. The later
comment changes of ``flow/eco_route_held.py`` change no step. The cones and
the edit came out as in runs 17 and 18: 34 cone cells and 4 registers
added, 26 gates and 26 empty nets removed, 133 cells added with fillers, 45
fillers removed, 74 nets to route, the worst slack into the changed
registers +415.2 ps (max) and +19.9 ps (min) with no repair needed.

===== ============================================= ============================== ===================
Round Nets routed, held nets released               Router, markers per pass       Written database
===== ============================================= ============================== ===================
1     74 and 15 beside new cells                    613 68 52 11 11 3 3 3 3 3      --
      (3 held nets in the router's markers)         (839 s)
2     92, the three released                        642 56 43 10 10 0 (821 s)      12 markers (611 s)
3     92, with 12 gap obstructions                  648 60 43 7 7 0 (702 s)                  not ended
===== ============================================= ============================== ===================

Round 1 repeats run 18's: the same 15 nets beside new cells and the same
three held nets, ``_002874_``, ``_005981_`` and ``net9400``, in the router's
markers. The written database of round 2 held 12 markers between a touched
and a held net, against 76 in run 18's second round with the held boxes of
shape type ``NONE``: nine corner spacing markers on M2 and M3 and three
end-of-line keep-out markers on M4 at one spot (``net6635`` against
``_001624_``). ``scripts/corner_marker_geometry.py`` on that database found
no pair of corners closer than the rule at any of the nine; in two read by
hand (``net9400`` against ``_042724_``, ``_040791_`` against ``_040798_``)
a touched wire's end on M2 stands 26 nm in x and 18 nm in y from a held
net's stacked via pads, against the rule's 20 nm for the larger gap. The
three end-of-line markers were not measured.

Round 3 routed around the 12 gap obstructions with no router marker left.
Its check of the written database had not ended when this record was
written, and the route's later rounds, fill, GDS, views and sign-off of the
ECO level are not recorded.

5 What stays open
=================

- The ECO level is not signed off. The route of ``f321e33`` did not reach
  its end within the session, and neither sign-off's routing and drc checks
  nor the deck have judged a database with the held wires read as drawn.
  Routing, drc and the goal on nets routed again stay in
  ``signoff/pending`` with run 17b's figures.
- The route's backstop, the stand-alone checker on the written database,
  reports corner markers that the drawn boxes do not hold (section 3.2).
  While it does, the route's rounds put gap obstructions over such spots
  and release held nets for them, which costs nets routed again, and the
  stage ends in its fault if any is left after eight rounds. Whether the
  deck flags them is not known: no deck ran on this route.
- The three end-of-line keep-out markers on M4 (``net6635`` against
  ``_001624_``) were not measured against the drawn boxes.
- The machine of this run routed about 2.8 times slower than that of runs
  16 to 18, so a clean ``make signoff`` of both levels takes longer than a
  session's six hours here unless it starts at the session's beginning.

================================================================
Run 20: ECO 1 and the Router's Patches
================================================================

1 Purpose
=========

Run 20 is the fifth attempt at the ECO level's routing and drc misses
(Run 19: ECO 1, the Held Wires' Ends, section 5). It has four parts:

- Release 1.1's block steps, continued in run 19's clone at commit
  ``942b9a2`` (section 2).
- A trial of the ECO's later steps and sign-off on the route database of
  run 19, which found the remaining cause: the router's patches of held
  nets were not held (section 3).
- The ECO route at commit ``61599c7``, which holds them, in the same clone
  (section 4).
- The ECO level's sign-off and own checks on that route, and the block's
  release run (sections 5 and 6).

It ran on the machine of run 19. No part of it is a ``make signoff`` from a
clean checkout: section 7 says which steps ran at which commit.

2 Release 1.1 at commit 942b9a2
===============================

Run 19's clone, whose build started empty at commit ``2f9744d`` and had
rebuilt release 1.1 up to sign-off, was moved to commit ``942b9a2`` and ran
``make signoff-steps``. Since the ECO stage's inputs had changed
(``flow/eco_route_held.py``), the block's flow ran again from its ECO
stage: the stage found nothing to repair and kept the routed database, and
fill, the final report and the GDS followed. The new ``6_final.odb`` is
byte for byte the database of run 19 (the same MD5 sum as the copy that run
19's ECO route read). Views and their read-back passed, and

.. code-block:: text

   SIGNOFF PASS lnk_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +9.1 ps, hold +4.4 ps and 114.28 mW, and ``runs/signoff.csv``
unchanged. Every own check passed: the floorplan check (8 items), the scan
shift through all 16 chains (943 or 944 cycles each), four-state (15
outputs known for 600 cycles), latency (receive 7 cycles over 129 headers,
limit 8; transmit 8, limit 10), SLVT share 15.9%, the clock reports and the
Gray pointer buses at both corners, and PHY receive from the lane clock
pins at both corners.

``signoff run signoff/lnk_top.toml --release -j 4`` on the same build, at
commit ``61599c7``, whose changes reach only the ECO route, gave

.. code-block:: text

   SIGNOFF PASS lnk_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 The router's patches
======================

3.1 Sign-off of run 19's route
------------------------------

Run 19's ECO route had ended its third round, with 12 gap obstructions, with
no router marker; its written database held three corner spacing markers on
M2, all ``net8208`` (routed again) against a held net, and
``scripts/corner_marker_geometry.py`` found no pair of corners closer than
the rule at any of them. With commit ``942b9a2``, whose route counts only
corner markers that the drawn boxes hold, that database would have passed
the route. The ECO's later steps ran on it in a second build folder, with
its fill, GDS and views, and ``signoff run signoff/lnk_top_eco1.toml -j 6``
gave

.. code-block:: text

   OPEN  routing      4 of 5 items passed
         fail rules/Corner_Spacing/M2: 3 ...: _001487_ and net8208 at 65.295 45.225 um,
         _006175_ and net8208 at 61.718 44.451 um, _006239_ and net8208 at 57.721 47.115 um
   OPEN  drc          3 of 4 items passed
         fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (65.30, 45.23)
   FAIL  goals        5 of 6 items passed
         fail pending/nets_rerouted: nothing fails under the pending row ...: remove the row
   SIGNOFF FAIL lnk_top_eco1 (not signed off): 27 passed; failed: goals; open: routing, drc

Every other check passed, equiv, frozen and lvs among them, with setup +5.6
ps and hold +4.1 ps. The deck ran on 64 of the die's 320 windows; the other
two markers lay outside them.

3.2 Cause
---------

In the GDS, ``_001487_`` has an M2 box from 65.273 to 65.291 um in x and
45.234 to 45.252 um in y, which no shape of the database's wire paths
gives. The DEF writes it as a patch of the wire, ``NEW M2 ( 65259 45243 )
RECT ( 14 -9 32 9 )``: a box that the router adds for minimum area or a
notch, stored as a RECT step relative to the path's last point. OpenDB's
path iterator (``dbWirePathItr``), which the ECO route used to turn each
held wire into special boxes and which every comparison and the corner
script used to read a wire, leaves RECT steps out, and so does
``dbWire.getShape``. The router therefore never saw the held nets' patches,
and routed ``net8208``'s via pads 8 nm in x and 18 nm in y from
``_001487_``'s patch, and 17 by 18 nm from patches of ``_006175_`` and
``_006239_``: all three under the 20 nm corner rule.

Release 1.1's routed database holds 120,568 patches on 44,734 nets. The
Python decoder cannot read a patch's offsets, so ``patch_boxes`` in
``scripts/wire_compare.py`` (commit ``61599c7``) reads them from the wire's
opcode stream, a RECT step and three operands, and places them at the
decoder's point and layer. With it, ``scripts/corner_marker_geometry.py``
finds the three markers above REAL (8 by 18, 17 by 18 and 17 by 18 nm), and
still finds no pair at the six corner markers of the stand-alone checker in
release 1.1's own database (Run 19, section 3.2).
``tests/cases/corner_marker_pair.sh`` (in ``check-faults``) draws a pair 26
by 18 nm apart with an 18 nm patch on the far wire's end and requires REAL
from the script, as it requires REAL at 10 by 10 nm and no pair at 26 by 18
nm without the patch; all three passed on release 1.1's database.

Since ``61599c7`` the ECO route holds each held net's patches as
``COREWIRE`` special boxes, counts them in its nearness scan and its
written-database check, and ``scripts/wire_compare.py`` compares them, so
that a changed patch of an untouched net counts as a changed wire.

4 ECO route at commit 61599c7
=============================

``make eco1-signoff-steps`` ran in the clone at commit ``61599c7``. Its
first step rebuilt the block's database from the ECO stage once more (a
sub-make does not inherit ``-o``), with the same result, and then made the
patch's cones, the database edit and the route. The cones and the edit came
out as in runs 17 to 19: 34 cone cells and 4 registers added, 26 gates and
26 empty nets removed, 74 nets to route, the worst slack into the changed
registers +415.2 ps (max) and +19.9 ps (min) before and after repair.

===== ============================================= ============================== ===================
Round Nets routed, held nets released               Router, markers per pass       Written database
===== ============================================= ============================== ===================
1     74 and 15 beside new cells                    606 53 51 8 8 3 3 3 3 3        --
      (3 held nets in the router's markers)         (971 s)
2     92, the three released                        594 56 32 4 4 0 (766 s)        1 marker, not
                                                                                   counted (414 s)
===== ============================================= ============================== ===================

The route held 70,431 nets as 1,565,820 special boxes in its first round,
120,029 of them patches, and 14,824 rule keep-outs. The held nets in the
router's markers after round 1 were ``_002788_``, ``_005981_`` and
``net9400``. In round 2's written database the one marker between a touched
and a held net was a corner marker on M3 at 79.794 82.781 um,
``_000415_`` against ``_000236_``: the two wires run side by side 18 nm
apart, overlapping in y, with no pair of corners facing diagonally, so it
was listed and not counted. The route then passed its own checks:

.. code-block:: text

   [INFO FLW-0978] eco_route_held: 92 nets with changed wires, 0 of them untouched, 3 released,
                   414 of 414 non-default rules kept, 1318 s in all
   [INFO FLW-0979] eco_route_held: passed

92 nets routed again and 26 removed make 118, against the goal of 120.

The route's first session was then ended by the kernel for lack of memory
(``Out of memory: Killed process ... openroad.bin``, 14.5 GB resident): it
kept its two databases and the router's state while the fresh session of
round 2 routed and ran six checker sessions, and the block's release run
(section 2) ran beside it. Round 2 had written its database and passed, but
the make step failed, so its last commands (the SDC copy and the touched
net list) were done by hand and ``make eco1-signoff-steps`` was started
again on the same build, which took the route database as it stood. Commit
``8205956`` makes the fresh session replace the first one's process, so
that only one holds memory; no route has run at that commit.

5 Sign-off of the ECO level
===========================

The second ``make eco1-signoff-steps`` ran fill, the final report and the
GDS on the route database of section 4, then the frozen table's check (the
rebuilt table equals ``signoff/lnk_top_eco1.frozen.toml``), the views and
their six read-back sessions, and ``scripts/wire_compare.py`` against
release 1.1's ``6_final.odb``, which passed: 92 nets with changed wires, all
of them routed again, 26 removed nets, and 414 of 414 non-default rules
kept, patches compared. The three pending rows of the ECO level were taken
out of the clone's ``signoff/pending`` before sign-off, since their items
were expected to pass and a row whose item passes fails the goals check (as
in section 3.1). ``signoff run signoff/lnk_top_eco1.toml -j 14 --record``
gave

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS lnk_top_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +8.2 ps (func, slow), hold +4.4 ps (fast), 114.29 mW and the
lock check among the 29. The deck ran, as for the block, on 64 of the die's
320 windows. The frozen check counted 38 cells added, 26 removed, none
resized or moved and 118 nets routed again, against goals of 280, 213 and
120; pins, pin order, outline, placement and clock tree had no change
beyond the listed cells.

The own checks on the ECO database:

================================= ===================================================
Check                             Result
================================= ===================================================
Floorplan check                   8 of 8, 70,520 nets routed, none above M7
Scan shift                        16 of 16 chains
Four-state                        15 of 15 outputs known for 600 cycles
Latency, ECO bench                receive 8 cycles over 1,438 uncontended headers
                                  (limit 8), transmit 8 (limit 10)
SLVT share                        15.9% (limit 32%)
Clocks, slow                      ``core_clk`` 331.5 ps insertion, 71.2 ps skew;
                                  ``rx_clk`` 206.4 ps insertion at most; pass
Clocks, fast                      ``core_clk`` 209.0 ps, 52.0 ps; pass
Gray pointer buses                139.8 ps delay, 27.1 ps skew (slow); 69.5 ps,
                                  13.4 ps (fast); pass (limits 700 and 120 ps)
PHY receive                       every lane meets setup and hold from its clock
                                  pin at both corners
================================= ===================================================

6 Release runs
==============

``signoff run signoff/lnk_top.toml --release`` gave SIGNOFF PASS with 29
checks (section 2). ``signoff run signoff/lnk_top_eco1.toml --release -j 12``
on the ECO build, beside the last own checks, gave

.. code-block:: text

   SIGNOFF PASS lnk_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The layout is drawn in ``runs/20_eco1.png`` from the ECO's
``6_final.odb``: the 92 nets routed again and the 38 added logic cells over
the block's units, as in run 17's picture.

7 What ran where, and what stays open
=====================================

- Release 1.1's database of this run was built from an empty build folder
  at commit ``2f9744d`` up to the route (run 19), and from the ECO stage on
  at commit ``942b9a2``; its sign-off and own checks ran at ``942b9a2`` and
  its release run at ``61599c7``. The ECO level ran at commit ``61599c7``,
  with ``signoff/pending`` removed by hand, as the commit that lands this record removes
  it. No single ``make signoff`` from a clean checkout has yet given both
  verdicts; on this machine one takes longer than a session.
- Commit ``8205956`` (a fresh session of the route replaces the first
  process) has not run. It changes the route's input, so the next ``make``
  routes the ECO again.
- The route's corner filter leaves one marker of the stand-alone checker
  uncounted in this run, at a place where the drawn boxes run side by side
  at the plain spacing; the deck, on its sample of windows, passed the
  database. The deck does not cover every window, so a marker outside its
  sample is judged only by the route's check.

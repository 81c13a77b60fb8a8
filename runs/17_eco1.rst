================================================================
Run 17: ECO 1 on Release 1.1's Routed Database
================================================================

1 Purpose
=========

Run 17 is the first release run of release 1.2: one ``make signoff`` on a
clean clone of commit ``4adc583``, with ``build/`` linked to an empty folder
and the lock beside the clone, so that sign-off's lock check ran. It rebuilt
release 1.1's routed database from synthesis, signed it off with the own
checks, then made ECO 1 on that database (specification, section 14) and
signed off the ECO level ``lnk_top_eco1`` with its own checks. The block
passed. The ECO level did not: sign-off failed five checks and three own
checks failed. Run 17b repeats the ECO steps on the same build after the
fixes of commit ``23558b6`` (section 8).

2 Block
=======

The block's half of the run repeated run 16 exactly. Detailed routing gave
28,063 and 3,225 markers after its first two passes and none after the
seventh, as in run 16, and the ECO stage found no violation and kept the
routed database. ``signoff run signoff/lnk_top.toml --record`` gave:

.. code-block:: text

   SIGNOFF PASS lnk_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check was among the 28. The floorplan check passed 8 of 8, the scan
shift passed on 16 of 16 chains, and every own check passed (four-state 15
of 15 outputs, receive latency 7 cycles, transmit latency 8 cycles, SLVT
share 15.9%, clocks, Gray pointer buses and PHY receive at both corners).
Every figure of ``runs/signoff.csv`` came out as in run 16: setup +9.1 ps,
hold +4.4 ps, 114.3 mW. The flow reached the GDS in 1 h 37 min and the block's
steps ended after 2 h 9 min.

3 Patch
=======

``flow/eco_cones.py`` compared release 1.1's synthesized netlist with the
patched RTL's, synthesized with the block's settings:

.. code-block:: text

   eco_cones: 65276 cells before, 65475 after
   eco_cones: 4 registers added, 0 removed, 0 of another type
   eco_cones: 18 sinks with a changed cone, 34 cells in their cones
   eco_cones: estimate 38 logic cells added, 30 gates removed, 58 nets on the patch, 10 nets left by changed sinks

The new registers are ``u_ring.config_ask``, ``u_ring.config_loaded`` and the
two stages of ``u_ring.u_ask_sync``. The changed sinks are the D pins of
``u_link_ctrl.quiet``, its eight count bits, ``u_ring.config_request`` and the
new registers, and the clock pins of the new registers. The patched
synthesis has 199 cells more than release 1.1's for a change of 38, because
the resynthesis also restructured logic that the patch does not touch
(section 6.2).

4 Applied to the database
=========================

``flow/eco1_apply.tcl`` copied the cones into release 1.1's routed database,
placed them with every other cell locked, and hung each new flop on an
ungated leaf of its clock next to a chain neighbour on the same leaf:

.. code-block:: text

   [INFO FLW-1009] eco1: 34 cone cells and 4 registers added, 26 gates and 26 empty nets removed
   [INFO FLW-1014] eco1: u_ring.config_ask on leaf clknet_leaf_14_core_clk_regs (core_clk), chain 5 ...
   [INFO FLW-1014] eco1: u_ring.config_loaded on leaf clknet_leaf_41_core_clk_regs (core_clk), chain 5 ...
   [INFO FLW-1014] eco1: u_ring.u_ask_sync.stage1 on leaf clknet_3_0__leaf_ring_clk_regs (ring_clk), chain 0 ...
   [INFO FLW-1014] eco1: u_ring.u_ask_sync.sync_out on leaf clknet_3_1__leaf_ring_clk_regs (ring_clk), chain 0 ...
   [INFO FLW-1019] eco1: before repair, worst max slack into the changed registers 415.2 ps
   [INFO FLW-1019] eco1: before repair, worst min slack into the changed registers 19.9 ps
   [INFO FLW-1015] eco1: 133 cells added (fillers among them), 26 gates and 45 fillers removed, 74 nets to route

The repair ran in the functional mode with ``scan_en`` free, which times the
new flops' shift paths too, and could change only the new cells and the
touched nets. It found nothing to do on them. Its placement estimate read
-15.2 ps of setup at ``u_rx_databuf.u_skid_gate.u_icg/ENA`` and 240 hold
endpoints inside its 10 ps margin, the worst at -20.8 ps on a data buffer
macro's write data pin. All of these lie outside the change and were held,
and sign-off's extraction times them with positive slack (section 6). Chain
0 grew to 945 flops and chain 5 to 946, so the chains stay within three
flops of each other.

5 Route of the touched nets
===========================

5.1 Why the router marks its own clock wires
--------------------------------------------

The clock tree stage gives the 414 clock nets the rule ``CTS_NDR_*``, with the
layers' own widths and twice their spacing (36 nm on M1 to M3 against 18 nm).
The router routes such a net under the rule and tapers it to the default near
the pins, and the database keeps that distinction for each path of the wire.
In run 17's routed database of release 1.1 the 414 nets have 15,211 paths,
5,076 of them tapered, with 550 tapered segments (all on M2) and the tapered
vias down to the M1 pins.

When the router reads a routed net back from the database, its reader
(``io::Parser::updateNetRouting`` in OpenROAD's detailed router, read in the
public source and not in the installed build) skips the rule entry of each
path, gives every segment the layer's width and applies the net's rule to the
whole net. Every tapered shape near a pin is then held to 36 nm. This fits
the 1,895 markers of run 16b: 987 on M1 and 908 on M2, every one on a clock
net, most of them against a rail. Their share on tapered shapes was not
counted again in this run.

5.2 Held nets
-------------

``flow/eco_route_held.py`` therefore never lets the router read a held net as
a routed net. In a scratch copy of the database every untouched net becomes
special, its wire turned into fixed shapes, and each clock rule shape is
covered by an obstruction wider by the rule's extra spacing. The touched
nets are routed there, and only their wires are copied into the ECO's
database. A held net that stays in a touched net's markers after a short
first route is released and routed again with the touched nets in a fresh
session. The router's passes:

===== ======================= =========== ======================
Pass  Session                 Markers     Elapsed
===== ======================= =========== ======================
1     74 touched nets         317         59 s
2                             12          1 min 17 s
3 - 7                         3           1 min 17 s in all
1     77, three released      306         1 min 4 s
2                             9           1 min 15 s
3                             0           9 s
===== ======================= =========== ======================

Pin access took about 1 min before each session's first pass. The three
held nets in the markers (``_002788_``, ``_005981_`` and ``_009847_``) ran
over new cells' pins. The comparison after the route:

.. code-block:: text

   [INFO FLW-0978] eco_route_held: 77 nets with changed wires, 0 of them untouched, 3 released,
                   414 of 414 non-default rules kept, 258 s in all

6 Sign-off of the ECO level
===========================

Fill, the GDS, the frozen table's rebuild and comparison, the views and their
read-back in six sessions passed. ``signoff run signoff/lnk_top_eco1.toml
--record`` gave:

.. code-block:: text

   SIGNOFF FAIL lnk_top_eco1 (not signed off): 24 passed; failed: equiv, frozen, routing, drc, lvs;
   not applicable: antenna, rebuilt, levels, faults, record

6.1 Failures and causes
-----------------------

The failed checks, their figures and causes are listed below.

=========== ========================================================= ============================================================
Check       Figure                                                    Cause
=========== ========================================================= ============================================================
lvs         9 shorts, ``_001646_`` to ``net8224`` through             Held M2 wires run over the M2 pins and obstructions of the
            ``u_ring.config_ask`` and 8 more                          four new scan flops (``SDFHx1``). The router checks no fixed
                                                                      shape against another, so it reported none.
routing     19 M2 shorts (the same), 34 corner spacing markers on     The router keeps the spacing from a held wire but not the
            M2 to M4, 4 end-of-line markers on M4                     corner and end-of-line rules, which it holds between its own
                                                                      wires.
drc         13 corner spacing markers (M2.S.6, M3.S.6)                The same, each between a touched and a held net.
frozen      45 names under ``except`` match no change                 The table listed the removed fillers, which sign-off's
                                                                      placement comparison passes over.
equiv       64 of 15,146 registers undecided                          The patched synthesis restructured the CRC units
            (``u_rx_crc.first_remainder_held``,                       (``u_rx_crc``, ``u_tx_crc``), which the ECO database keeps
            ``syndrome_held``, ``u_tx_crc.out_half``)                 from release 1.1, and the proof of their XOR trees against
                                                                      each other does not end.
=========== ========================================================= ============================================================

The rtl check, which compares the ECO's final netlist with the patched RTL,
passed 7 of 7, with the same 64 CRC compare points resting on random
simulation as at the block (README). Gate simulation passed 24 of 24.

6.2 Timing and figures
----------------------

Sign-off's extracted slack of the block (run 17) and of the ECO level is
listed below, worst over each mode's corners.

=============================== =============== ===============
Figure                          Block           ECO level
=============================== =============== ===============
Setup, func, slow               +9.1 ps         +8.1 ps
Hold, func, fast                +4.4 ps         +4.4 ps
Setup, shift, slow              +384.7 ps       +384.7 ps
Hold, shift, fast               +4.4 ps         +4.4 ps
core_clk insertion, skew, slow  331.5, 71.2 ps  331.5, 71.2 ps
Placed cells                    70,108          70,120
Cell area                       11,185 um2      11,187 um2
Wire length                     528,881 um      529,924 um
Power, workload                 114.28 mW       114.29 mW
Cells added, removed            --              38, 26 (goals 280, 213)
Nets routed again               --              103 (goal 120)
=============================== =============== ===============

The 103 nets routed again are the 77 routed nets and the 26 nets that the
sweep removed.

6.3 Own checks
--------------

The scan shift passed on 16 of 16 chains, the four-state check on 15 of 15
outputs, and the SLVT share (15.9%), clocks, Gray pointer buses and PHY
receive checks passed at both corners. Three failed:

- The wire comparison with release 1.1 counted the 26 removed nets as
  changed (``26 of them not allowed``); with those nets listed as removed it
  passes on run 17's database, 77 changed nets, all touched, and 414 of 414
  rules kept.
- The floorplan check looked for the starting floorplan in the ECO's own
  results folder (``FAIL start``); the other 7 items passed.
- Receive latency read 9 cycles against 8 in the ECO bench's ``latency``
  entry at seed 3 (8 cycles at seeds 1 and 2, over about 590 headers). The
  release 1.1 bench gives 7 cycles over 129 headers. The ECO bench's entry
  also runs the scenarios ``eco_both_resets`` and ``eco_core_in_ring_reset``,
  whose headers the figure includes.

7 Bench and mutants
===================

Commit ``71a2321``, after ``4adc583``, adds three bench runs to the ECO
patch, so run 17 did not include them: ``eco_ring_far_restart`` (a far-end
restart whose first Init arrives while the node sends its value after a
ring reset must drop ``fab_link_up`` within 16 core cycles, specification
section 5.2), ``eco_ring_flow`` (STATUS after a ring reset, one frame per
three ring cycles, one frame held on each side) and a step of
``crc_errors`` that flips each CRC field bit alone. They catch the survivors
14 (``u_link_ctrl.quiet`` stuck as its own condition, which brings the quiet
time back after a ring reset), 21, 19 and 27 of a second mutant draw (seed
3), which then passes with 29 of 30 caught against 25 of 30 before. Survivor
13 (the replay read count overstated by one while the read pipeline is
empty) changes no choice of flit, as the survivor analysis in the README
states. ``signoff run signoff/lnk_top_eco1.toml --only
lock,design,bench,coverage,mutants`` passed at commit ``f84ca42``: bench 24
of 24, lines 99.3%, branches 99.0%, mutants 28 of 30 and 19 of 20.

8 Run 17b
=========

8.1 Fixes
---------

Commit ``23558b6`` answers four of run 17's causes:

- Before its first route, ``flow/eco_route_held.py`` releases every held net
  whose wire comes closer than the layer's spacing (plus 2 nm on M2 and M3,
  the deck's corner rule) to a cell on a touched net that the base database
  lacks or holds as another master. On run 17's placed ECO database this
  named 18 nets, the same nets as the 9 LVS shorts and the one M2 corner
  marker with no touched net beside it.
- ``flow/eco1_apply.tcl`` writes the nets that its sweep removes, and
  ``scripts/wire_compare.py`` takes them as removed, failing on any that is
  still there. The case ``tests/cases/wire_compare_changed_net.sh`` passed
  its six parts on run 17's block database, three of them failures that it
  expects, among them a removed net left unlisted and a listed net left in.
- ``eco/eco1/frozen_toml.py`` leaves the fillers out of the frozen table.
- The ECO level's floorplan check reads the block's starting floorplan.

A trial of a further fix, obstructions grown around held shapes near the
touched nets by 2 nm on M2 and M3 and by the layer's spacing on M4 to M7,
was stopped in a scratch route of run 17's placed ECO database: the router
left 6,496, 3,170 and 2,731 markers after its first three passes, against
625, 74 and 70 without them. It is not in the commit.

8.2 Result
----------

Run 17b is ``make eco1-signoff-steps`` at ``23558b6`` on run 17's build.
The block's ECO stage ran again, because its route script had changed,
found no violation and kept the routed database. The ECO's patch and
placement repeated run 17's exactly. The route, with 92 touched nets in its
first session and 95 in its second:

===== ======================= =========== ======================
Pass  Session                 Markers     Elapsed
===== ======================= =========== ======================
1     92 nets, 18 released    625         1 min 0 s
2                             74          1 min 6 s
3-10                          70 to 3     2 min 23 s in all
1     95, three more          618         1 min 2 s
2                             76          1 min 6 s
3 - 6                         71 to 0     47 s in all
===== ======================= =========== ======================

.. code-block:: text

   [INFO FLW-0978] eco_route_held: 95 nets with changed wires, 0 of them untouched, 3 released,
                   414 of 414 non-default rules kept, 309 s in all
   wire_compare: 26 nets listed as removed, 0 of them not removed
   wire_compare: 70484 nets before, 70522 after, 95 with changed wires, 0 of them not allowed
   SIGNOFF FAIL lnk_top_eco1 (not signed off): 25 passed; failed: equiv, routing, drc, goals;
   not applicable: antenna, rebuilt, levels, faults, record

The new cells and the 95 routed nets are drawn over the block's units in
``runs/17_eco1.png``: the link control's cells at the centre, the new core
flops on two leaves in the receive alignment region, and the ring node's
cells at the west edge. The checks that changed between the two runs are
listed below.

=============== ================================= =====================================
Check           Run 17                            Run 17b
=============== ================================= =====================================
lvs             9 shorts                          pass
frozen          45 exceptions match no change     pass
routing         19 shorts, 38 other markers       0 shorts, 92 corner and end-of-line
                                                  markers
drc             13 corner markers                 59 corner markers (21 M2, 38 M3), on
                                                  64 of 320 windows
goals           nets routed again 103 of 120      121 of 120
equiv           64 registers undecided            the same
Wire comparison fail, 26 removed nets             pass
Floorplan check 7 of 8                            8 of 8
Setup, func     +8.1 ps                           +5.6 ps
=============== ================================= =====================================

The corner markers grew with the number of routed nets, and every one named
in the routing check pairs a routed net with a held one. The goal on nets
routed again counts the 95 routed nets and the 26 removed ones; its
derivation (specification, section 14.3) did not allow for held nets that
lie over a new cell. The goal was left as it was set.

9 Not done and open
===================

- The ECO level is not signed off. Its equiv miss had two attempts: run 17
  with the configuration's patience of 3, and a run of the equiv check alone
  on run 17's ECO database with a patience of 12, in a scratch copy of the
  configuration, which left the same 64 registers undecided in 403 s (the
  solver's conflict limit stayed at 50,000). The next attempt is a patched
  netlist as ``files.synth``: release 1.1's synthesized netlist with the
  ECO's cones, whose CRC units then match the database's, while the rtl
  check holds the final netlist to the patched RTL.
- The corner and end-of-line markers had two attempts (run 17b's releases
  and the stopped trial of obstructions). The next is to check the spliced
  database with the router's own checker and release the held nets that it
  names.
- The ECO bench's receive latency of 9 cycles: headers that wait in the
  receive header queue while ``fab_rx_hdr_ready`` is low are timed, in the
  random traffic of the ECO scenarios that the ``latency`` entry also runs.
  The same bench on release 1.1's RTL gave the same figures header by
  header, and with those headers left out the worst is 8 cycles on every
  seed. These figures come from a scratch copy of the latency probe with
  extra prints, not from a committed check. The check and the
  specification's definition of receive latency are unchanged.
- No single ``make signoff`` has passed at both levels, and ``--release``
  was not run on either level in runs 17 and 17b. Run 17b remade the
  block's routed database at ``23558b6`` without running its sign-off
  again, since its ECO stage kept the database as run 17's had.

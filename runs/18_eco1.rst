================================================================
Run 18: ECO 1, Third Attempts at Equivalence and Routing
================================================================

1 Purpose
=========

Run 18 was meant to be ``make eco1-signoff-steps`` at commit ``41b1140`` on
run 17's build, in a clone beside the lock. It is the third attempt at each of run 17b's misses at the ECO level
``lnk_top_eco1`` (Run 17: ECO 1 on Release 1.1's Routed Database, section
9): the equivalence check, the corner and end-of-line markers between routed
and held wires, the goal on nets routed again, and the receive latency check
on the ECO bench. It is not a release run: release 1.2 still needs one
``make signoff`` on a clean clone that passes at both levels, and
``--release`` was not run.

The run is not valid as a whole. A first ``make eco1-signoff-steps`` at
commit ``8fe9342`` was still running its later steps when the route of its
first step failed, and a second one at ``41b1140`` was started in the same
build folder beside it. The first went on to fill, views and sign-off on a
route database that the second was rewriting, and the second's route session
was killed, most likely for memory, after its seventh round. Its sign-off
verdict and figures are therefore not recorded here. What stands from the run
is listed in sections 2 to 4: the route's rounds, which are the second
make's own (its route log and work folder), and the bench-level latency
check, which reads no layout.

2 Equivalence
=============

Runs 17 and 17b compared the ECO's layout with the patched RTL's own
synthesis, which restructured the CRC units that the ECO leaves as release
1.1 built them, and 64 CRC registers stayed undecided with a patience of 3
and of 12. Commit ``e6ea207`` names as ``files.synth`` the netlist that the
ECO means to build: release 1.1's synthesized netlist with the patch's cones
copied in and the same gates swept, written by ``flow/eco_netlist.py`` from
the patch description that the database edit reads. The script then
simulates the written netlist against the patched synthesis at every
register input and output port:

.. code-block:: text

   eco_netlist: 38 cells added (4 registers), 26 gates removed, 14 registers reconnected, 38 new nets
   eco_netlist: 32963 register inputs and output ports simulated against 1_2_yosys.v with 16384 patterns:
                0 differ, 0 clock pins on another source

The case ``tests/cases/eco_netlist_swapped_sinks.sh`` passed on run 17's
netlists: the script accepts the patch and refuses a copy in which two
changed registers take each other's cone, naming both. On run 17b's ECO
database, ``signoff run signoff/lnk_top_eco1.toml --only equiv`` with the new
``files.synth`` proved all 15,146 registers' next states, 15,119 clocks and
resets, 1,430 macro inputs and 655 outputs in 33 s. The rtl check still
compares the layout with the patched RTL itself.

3 Route
=======

3.1 Cause of the corner markers
-------------------------------

The router's checker (``drt::check_drc``) was run in four 4 um boxes around
markers of run 17b's routing check, on run 17b's routed ECO database twice:
as written, and with every untouched net turned into special wires as the
ECO route holds them. It found 5, 2, 4 and 1 markers (corner spacing between
a touched and a held net) in the first and none in the second. The router
therefore holds no corner spacing or end-of-line rule between its own wires
and held ones, and its own count of 0 at the end of the route says nothing
about them.

3.2 Method
----------

Commit ``8fe9342`` runs the router's checker on the written database, in 10
um tiles around the touched nets' wires (six sessions of one thread; one box
over all of them took over 30 GB on one thread and was stopped). Each marker
between a touched and a held net becomes an obstruction over its gap, and
the touched nets are routed again in a fresh session. A gap that comes back,
or whose obstruction lies in a marker that the router cannot clear, releases
its held nets instead, as do the held nets in such markers; commit
``41b1140`` takes a gap away once its held nets are released. The pre-release
of held nets beside new cells now counts the corner rule only between
corners: on run 17's placed ECO database 15 nets, against 18 in run 17b, the
other three meeting the spacing exactly, edge to edge.

3.3 Rounds
----------

The second make's route of 74 touched nets, from its own log. The router's
passes are counts of its own markers; the checks count the markers between
a touched and a held net in the written database. The elapsed times are
longer than in the probes beside the first make's steps.

===== ========================================= ================== ===============================
Round Nets routed, held nets released           Router, last pass  Written database
===== ========================================= ================== ===============================
1     74 and 15 beside new cells                3 (11 passes)      --
2     92, three in the router's markers         0 (6 passes)       76 markers
3     92, with 76 gap obstructions              7 (10 passes)      --
4     97, five released, 72 gaps                0 (6 passes)       34 markers
5     97, with 106 gaps                         19 (12 passes)     --
6     104, seven released, 90 gaps              1 (10 passes)      --
7     105, one released, 90 gaps                0 (7 passes)       21 markers
===== ========================================= ================== ===============================

The seventh round's check finished in all six sessions before the route was
killed, and its reports give 21 corner spacing markers, every one on a
released net against one of its own held neighbours: 15 on nets that the
marker rounds released (``net8219`` alone in 9) and 6 on nets released
beside new cells. None is on a net of the patch itself. Each released net carries the same blindness of the router
to its own neighbours, so the method does not converge within its eight
rounds: the ECO route stage at ``41b1140`` ends in its fault (FLW-0979)
unless a round leaves no marker, and a ``make signoff`` at that commit gives
no ECO database. With 105 routed and 26 removed nets the count of nets
routed again would be 131 against the goal of 120.

Probes before the run repeated rounds 1 to 3 exactly (``41b1140`` changes
only how a released net's gaps are dropped, from round 4 on).

4 Receive latency
=================

The requirements bound receive latency without contention. Commit
``6a30d90`` times a header only if the fabric held no header back (valid
with ``fab_rx_hdr_ready`` low) between its first lane word and its arrival,
counts the others apart, and fails if that count is missing; specification
section 12.3 says so. Before the run, on the ECO bench the three latency
runs read 8 cycles over 473, 475 and 490 timed headers, with 110, 105 and
107 held back (9 cycles before the change, at seed 3), and on release 1.1's
bench 7 cycles over 43 headers each, none held back, as in runs 16 and 17.

5 Sign-off and own checks
=========================

No valid sign-off of the ECO level came out of run 18 (section 1). The
latency check of the first make, which reads only the ECO bench, gave:

.. code-block:: text

   test-latency_seed-1   rx  8 cycles over 473 headers (110 held back by the fabric, not timed), tx  8 cycles
   test-latency_seed-2   rx  8 cycles over 475 headers (105 held back by the fabric, not timed), tx  8 cycles
   test-latency_seed-3   rx  8 cycles over 490 headers (107 held back by the fabric, not timed), tx  8 cycles
   PASS  receive latency 8 cycles over 1438 headers, limit 8
   PASS  transmit latency 8 cycles, limit 10

``.ci/run`` on a clean clone of ``8fe9342`` with an empty home folder ended
with 5 passed and 0 failed in 12 min 29 s; the ECO level's ``design`` and
``bench`` passed there with ``files.synth`` not yet built.

6 Attempts and what stays open
==============================

=================== ============================================ ==========================================
Miss                Attempts                                     Best figure and cause
=================== ============================================ ==========================================
equiv               patience 3 (run 17), patience 12 (scratch),  closed on run 17b's database: 15,146 of
                    patched netlist as ``files.synth``           15,146 registers proved; not yet in a
                                                                 full sign-off run
routing, drc        release over new cells (run 17b),            run 17b: 92 routing and 59 deck markers,
                    obstructions around held shapes (stopped),   all corner and end-of-line rules between
                    gap obstructions and releases from the       a routed and a held wire, which the
                    written database's markers (run 18)          router does not hold
nets routed again   the goal as derived (run 17: 103 with LVS    run 17: 103, but with 9 LVS shorts; with
                    shorts), release over new cells (run 17b:    the shorts cleared 121 (run 17b); the
                    121), corner rule only between corners       pre-release names held nets that the
                    (run 18: 15 in place of 18, then 131 after   derivation did not allow for, and each
                    the marker rounds)                           marker round adds more
receive latency     closed by timing only uncontended headers    8 cycles on the ECO bench
=================== ============================================ ==========================================

After run 18, a scratch route of run 18's placed ECO database with every
untouched net but the 414 clock nets left as ordinary routed wires, from a
copy of the route script that only counted the changed nets, gave 12,213
router markers in its first pass and 11,100 in its second, and stopped there
with DRT-1231 (pins of untouched flops without an access point) after 828 s.
Holding the untouched nets as ordinary wires is therefore no way forward as
it stands. The copy is not committed.

The routing, drc and nets-routed misses have had three attempts each and
stand in ``signoff/pending`` with these figures and causes. The ECO level is
not signed off, no ``make signoff`` on a clean clone has passed at both
levels, and ``--release`` was run on neither level.


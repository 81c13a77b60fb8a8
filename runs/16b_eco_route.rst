================================================================
Run 16b: The ECO Stage's Route and Swaps on lnk_top
================================================================

1 Purpose
=========

In run 15 the ECO stage's route of a few touched nets left about 1,900
spacing markers on M1 and M2 after each pass, twice, and was stopped both
times (``runs/15_release.rst``, sections 4 and 5); the cause was not traced.
Run 16b traces it, fixes it in ``flow/eco.tcl`` (commit ``471eb85``) and
shows the stage on ``lnk_top`` with added cells. Every session below ran on
a copy of a routed database in a scratch folder; none changed run 16's
build, and release 1.1 (run 16) is not rebuilt by them.

2 Cause
=======

A scratch session repeated the stage's steps on run 15's routed database
(``5_2_route_drt.odb``) for run 15's first ECO case, the inverter
``_111038_`` from ``INVx3_ASAP7_75t_SL`` to ``INVx4_ASAP7_75t_SL``: the
incremental global route, ``replace_cell``, ``detailed_placement`` with
every other cell locked, the wires of its two nets destroyed, the end of
the incremental global route. Counting every net's wire after each step,
no wire other than the two destroyed ones changed, and the 712,045 guides
stayed. The detailed route from there, on 14 threads, reproduced run 15:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1898.
   [INFO DRT-0267] cpu time = 03:04:56, elapsed time = 00:14:31, ...
   [INFO DRT-0199]   Number of violations = 1895.
   [INFO DRT-0267] cpu time = 03:00:24, elapsed time = 00:14:08, ...

Its marker report: 987 metal spacing markers on M1 and 908 on M2, and every
one of the 1,895 names a clock net; 1,246 name a root net ``clknet_0_*``.
1,217 pair a clock net with ``VDD`` or ``VSS``, 444 name one clock net
alone, and the rest pair it with another net or a cell. The clock tree stage gives 414 clock nets a non-default rule
(``CTS_NDR_*``): the layers' own widths and twice their spacing, for
example 18 nm wide and 36 nm apart on M1 to M3. The block's own route had
routed these nets under these rules and ended with no marker. Read back from
the database, the same wires break the doubled spacing on M1 and M2 in the
router's judgement, most of them against the supply rails.

The same session with the rule taken off all 414 nets before the route
(``setNonDefaultRule NULL``), on 14 threads:

.. code-block:: text

   DIAG 414 nets lost their non-default rule
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0267] cpu time = 00:52:40, elapsed time = 00:04:27, ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:46:09, elapsed time = 00:08:57, ...

=============================== ===================== =====================
Figure                          Rules kept            Rules taken off
=============================== ===================== =====================
Markers after pass 1            1,898                 3
Markers after pass 2            1,895                 0
Time, two passes                28 min 39 s           8 min 57 s
=============================== ===================== =====================

Not traced further: why the router judges its own wires differently once
read from the database. Sign-off's routing check holds nets with a
non-default rule to the technology's spacing, not to the rule's, and
passes the block's routed databases.

3 Fix
=====

Before its detailed route, the ECO stage takes the rule off every net that
has one, and puts each rule back after the route (``flow/eco.tcl``,
``FLW-0967``). The router writes the 414 clock nets back with the same number
of wire entries (segments and vias) each and 10 um less length in all, at
most 0.13 um on one net, also with the rules put back; the stage counts
them among the nets with new wires. Whether a segment moved was not
compared shape by shape. A net
that the stage itself routes again is routed to the default spacing, so a
clock net touched by an ECO loses the rule's extra space.

The same trial brought out a fault of the swap session: it read each line
of its swap list as a Tcl list, which takes the backslashes out of an
escaped instance name, so a swap of ``u_tx_hdrq.g_entry\[0\].u_gate.u_icg``
stopped it with ``FLW-0961 eco_swaps: no instance``. It now takes the name
as the text before the line's last space (``flow/eco_swaps.tcl``). Runs 13
and 15 swapped only cells whose names have no brackets.

4 Cases on run 16's routed database
===================================

Both cases ran the ECO stage of commit ``471eb85`` as the flow runs it
(``make -C $FLOW_HOME ... run RUN_SCRIPT=flow/eco.tcl``) on copies of run
16's ``5_2_route_drt.odb`` and ``5_1_grt.sdc``, with one line of the copied
SDC changed so that the stage has something to repair. The changed line is
a test input, not the block's constraint.

4.1 Added cells: hold uncertainty 20 ps
---------------------------------------

With ``core_clk``'s hold uncertainty raised from 8 to 20 ps, on 10
threads:

.. code-block:: text

   [INFO FLW-0950] eco: routed setup 2.8 ps, hold -7.6 ps
   [INFO RSZ-0046] Found 399 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 378 hold buffers.
   [INFO FLW-0952] eco: 756 nets routed again
   [INFO FLW-0956] eco: 0 nets without a routing guide
   [INFO FLW-0967] eco: non-default rules taken off 414 nets for the route
   [INFO FLW-0957] eco: router markers 0 before, 0 after; 1177 nets with
                   new wires, 421 of them untouched
   [INFO FLW-0953] eco: setup 2.9 ps, hold 1.1 ps after the repair

===== ========================== ============ ============== =========
Pass  Kind                       Elapsed      Processor time Markers
===== ========================== ============ ============== =========
--    pin access                 2 min 40 s   27 min         --
1     optimization               5 min 54 s   52 min         272
2     optimization               5 min 58 s   53 min         23
3     optimization               9 s          29 s           11
4     guides tiles               4 s          10 s           0
===== ========================== ============ ============== =========

The 378 delay cells (``HB4xp67``) were legalized with every other cell
locked, the 756 nets on them routed again, and the route ended with no
marker after four passes in 12 min 6 s. Of the 1,177 nets with new wires,
756 are the touched ones and 421 untouched: by count, the 414 clock nets
written back (section 3) and 7 others. Setup stayed at +2.9 ps and hold
went from -7.6 to +1.1 ps under the raised uncertainty, timed on the
stage's own extraction of the routed result.

4.2 Vt swaps: clock period 950 ps
---------------------------------

With ``core_clk``'s period cut from 1,000 to 950 ps, on 4 threads:

.. code-block:: text

   [INFO FLW-0950] eco: routed setup -47.2 ps, hold 4.4 ps
   [INFO FLW-0965] eco: clock gate u_tx_hdrq.g_entry\[14\].u_gate.u_icg from
                   ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_SL, enable slack
                   -32.7 ps before, 2.3 ps after
   ...
   [INFO FLW-0954] eco: 27 Vt swaps, 68 nets left without wires by the
                   repair here, swaps applied to the routed database
   [INFO FLW-0963] eco_swaps: 27 Vt swaps applied, every net keeps its wire
   [INFO FLW-0953] eco: setup -6.5 ps, hold 4.4 ps after the repair, with
                   the swapped cells' nets estimated by the global route

The stage swapped 17 clock gates and 10 other cells to faster flavours and
applied them to the routed database with every wire kept; the stage
repairs setup by Vt swaps alone, so 6.5 ps of the 47.2 ps miss stayed, as
it must at a period that the block was not built for. Before the fix of
the swap session, the same case stopped with ``FLW-0961``.

5 Not done
==========

- Neither case was taken on through fill, the GDS and sign-off; their
  figures are the stage's own, on its own extraction.
- A clock net that an ECO routes again loses its non-default rule's
  spacing (section 3); no case here touched one.
- The router's different reading of its own wires under a non-default
  rule is worked around, not explained.

================================================================
Run 21: ECO 1 with the Realignment and Ring Reset Mends
================================================================

1 Purpose
=========

Run 21 lays out the ECO patch of commit ``67900cc`` on release 1.1's routed
database. The patch adds two mends to ECO 1: a loss of lane alignment
flushes every lane's elastic buffer, and the core loads no ``CONFIG`` value
while it sees the ring node in reset (specification, section 14.1). The
ECO's goals were set from the patch's synthesis before the run
(specification, section 14.3).

It ran on a new machine whose build folder started empty. Section 6 lists
which steps ran at which commit and which were started by hand.

2 Release 1.1 rebuilt
=====================

``make gds`` on a clean clone of commit ``22bccbd`` rebuilt release 1.1 in
1 h 54 min, the detailed route taking 1 h 8 min on 14 threads. The router's
passes gave the markers of run 16 (28,063, 3,225, 2,013, 13, 5, 5, 0). No
input of the block's stages changed up to commit ``dfd2691``, at which the
block's sign-off steps ran: views and their read-back passed, and

.. code-block:: text

   SIGNOFF PASS lnk_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +9.1 ps, hold +4.4 ps and 114.28 mW, as in runs 16 and 20.
Every own check passed: the floorplan check, the scan shift through all 16
chains, four-state (15 outputs), latency (receive 7 cycles over 129
headers, transmit 8), SLVT share 15.9%, the clock reports, the Gray pointer
buses and PHY receive at both corners.

3 Bench
=======

The two new scenarios were written from the specification and the fault
reports, and run first on ECO 1 as it stood (commit ``22bccbd``) and then
on the mended patch.

============================================ ===================== ==================
Run                                          ECO 1 at ``22bccbd``  Mended patch
============================================ ===================== ==================
``eco_lane_slip``, depth 12, 3.9 ns          FAIL, STATUS 0x73A    pass
``eco_lane_slip``, depth 20, 11.9 ns         FAIL, STATUS 0x70A    pass
``eco_ring_clock_stopped``, seed 1           FAIL, gaps 350 cycles pass
``eco_ring_clock_stopped``, seed 6           FAIL, gaps 65 cycles  pass
``eco_ring_clock_stopped``, seed 10          FAIL, gaps 998 cycles pass
``eco_ring_clock_stopped``, seeds 2 and 9    pass                  pass
12 bench entries and 12 earlier ECO runs     pass                  pass
============================================ ===================== ==================

Seeds 2 and 9 give the ring node's request flop a power-up value of 0, so
ECO 1 passes them too. On the mended patch every slip is followed by
alignment again within 126 to 1,090 ns. A slip on lane 3, the earliest
lane, also overflows lane 3 itself in this draw (STATUS 0x708): its extra
word puts it one word ahead of the earliest channel delay, past the 4 ns
for which the depth budget of specification section 12.4 has room. The run
allows that lane alone to overflow before the next marker. The overflow
clears alignment, the flush empties every lane, and no further overflow
follows.

``signoff run signoff/lnk_top_eco1.toml --only
lock,design,bench,coverage,mutants`` at commit ``61e72b1`` passed: lines
99.3%, branches 99.0%, mutants 27 of 30 and 19 of 20. A survivor new to
this draw inverts the core reset's test-mode bypass (``test_mode ?
async_rst_n : stage2`` with the reset stuck high); no bench run drives
``test_mode``, so it stays open.

4 ECO on the routed database
============================

``flow/eco_cones.py`` found 8 new registers, 50 sinks with a changed cone
and 85 cone cells, which the ECO copied into the routed database, removing
43 gates. Among the sinks are the clear pins of the 16 lane reset
synchronizer flops. Timing into the changed registers before repair was
+158.6 ps setup and +16.2 ps hold, and repair changed nothing. The new
aligner registers went on core_clk leaves and scan chains 4 and 5. In all
324 cells were added, fillers among them, and 43 gates and 122 fillers
were removed, with 178 nets to route.

The held-net route took three rounds.

===== ===================================== ===================================================
Round Router markers per pass               Outcome
===== ===================================== ===================================================
1     1,259 134 64 27 24 13 13 13 13 13     12-pass probe; 12 held nets in markers, released
2     1,408 100 39 11 11 4 ... 2 ... 0      clean after 25 passes; one end-of-line marker on M3
                                            (``eco1__047913_`` against held ``_001433_``) in
                                            the written database, which became a gap
                                            obstruction
3     1,408 100 39 11 11 4 4 4 4 4          stopped at its 12-pass cap with 4 M3 spacing
                                            markers of two new nets against the PLL keep-out's
                                            top edge (y = 25 um), and the script failed
3     1,408 100 39 11 11 4 ... 2 ... 0      again with the fix below: clean after 25 passes,
                                            no counted marker in the written database, passed
===== ===================================== ===================================================

The script cut every round with gap obstructions to the 12 passes of the
release probe. Round 3's passes matched round 2's, which needed 25, and
since no marker lay on the gap or a held net the script had nothing to
release. Commit ``dfd2691`` routes such a round to the end iteration. Round 3
was then started again by hand with the environment that round 2's session
gave it, which the fixed script reproduces, since rounds 1 and 2 do not
take the changed branch. The final check read 213 changed nets, none of
them untouched, 12 held nets released, and 414 of 414 clock rules kept. One
corner marker between two untouched nets (``_000415_`` and ``_000236_`` on
M3, as in run 20) has no corner pair in the drawn boxes and is not counted.

5 Sign-off of the ECO level
===========================

The ECO's finish and GDS, the frozen table (equal to the committed one),
the views and their read-back, and ``scripts/wire_compare.py`` (no untouched
wire or patch changed, 414 of 414 clock rules kept) passed.
``signoff run signoff/lnk_top_eco1.toml`` failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 13 of 70558 loaded nets have no or partial parasitics (unrouted or open?):
                _002305_, _002325_, _003209_, clknet_leaf_359_core_clk_regs, clknet_leaf_354_core_clk_regs and 8 more
   FAIL  electrical   8 of 13 items passed
           fail slew/func/SS: 20 pins over; worst eco1__091333_/C 0.3641 ns (at most 0.32)
           fail capacitance/func/TT: 1 pins over; worst _077827_/Y 23.52 fF (at most 23.04)
           fail port_buffers: 8 ports meet logic with no buffer or pad between: rx_rst_n0, rx_rst_n1, ...
   power  error: the parasitics do not fit the layout (instance u_rx_align.flush_count\[0\]$_SDFFE_PN0P_:SI not found)

Routing (no open net), the deck, LVS, the frozen comparison, the goals
(93, 43 and 256 against 675, 497 and 377), timing (setup +8.0 ps at the slow
corner, hold +4.2 ps at the fast), clocks, crossings (9 of 9, the flush's
reset entry among them), the RTL comparison, the bench, coverage and mutants
passed. Size, equivalence and gate simulation failed for a missing
``1_2_patched.v``, which ``make eco1-gds`` writes and the step by step run
had left out. Written by ``flow/eco_netlist.py`` (93 cells added, 50 gates
removed, 0 of 32,971 register inputs and ports differing from the patched
synthesis), it gave size and equivalence a pass with ``--only`` in a folder
of its own, and gate simulation 24 of 24 (synthesized and routed netlists).

The causes, read from the reports and the netlists:

- Parasitics, power and drop. Every instance of release 1.1 is named with
  escaped brackets (``g_lane\[0\].u_eb...``), as the Verilog reader stores
  them, but ``flow/eco1_apply.tcl`` creates a new register's instance with
  the name as the patch spells it. ECO 1's registers had no brackets. The
  SPEF writes both alike, so the extraction's pins of the three
  ``flush_count`` registers are not found on reading back, and the 13 nets
  on those pins read as partial.
- Slew and capacitance. The cones reuse the release 1.1 net ``_032243_``,
  driven by ``_077827_`` (AOI21x1), and load it with new gates. The ECO
  repairs setup and hold on the touched nets but runs no design repair.
- Port buffers. The patch's reference to ``rx_rst_nN`` is wired to the port
  net itself, ahead of the input buffer that the flow had put there.

All three are in the ECO script and need its placement, route and sign-off
again. ``runs/signoff.csv`` keeps run 20's ECO figures, since this sign-off
failed and recorded no power. Every own check on the ECO database passed:
the ECO bench 30 of 30 and the depth-20 slip, the floorplan check, the scan
shift through 16 chains, four-state (15 outputs), latency (receive 8 cycles
over 1,438 uncontended headers, transmit 8), SLVT share 15.8%, the clock reports (``core_clk`` 331.5 ps of insertion and
71.2 ps of skew at the slow corner), the Gray pointer buses and PHY receive
at both corners. The checks that read the extracted SPEF warned that the
three ``flush_count`` instances were not found, so their pins had no
parasitics there. None of them lies on a path that those checks time.

.. figure:: 21_eco1.png

   The ECO level's routed layout in run 21, M3 to M6, with the PLL keep-out
   on the south edge.

6 What ran where
================

- The block's flow, ``make gds``, at commit ``22bccbd``, and its sign-off
  steps at ``dfd2691`` (``make views``, ``check-views``, ``signoff run``,
  the floorplan check, the scan shift and ``make -k checks``, run one by one
  as ``make signoff-steps`` lists them).
- The ECO's synthesis, cones and placement (``make eco1-frozen``) at
  ``61e72b1``, whose frozen table commit ``6a0c932`` holds.
- The ECO route by ``make eco1-gds`` at ``6a0c932``, which failed in round
  3, and round 3 again by hand at ``dfd2691``, followed by the recipe's copy
  of the SDC.
- The ECO's later steps at ``dfd2691``, one by one as
  ``eco1-signoff-steps`` lists them, with the ORFS finish and GDS steps and
  the frozen table built by their own commands: ``make eco1-gds`` would
  have placed the ECO again, since the route script is an input of the
  ECO's stages.

No part of run 21 is one ``make signoff`` from a clean checkout.

7 The mends of the ECO script, on a trial placement
===================================================

After the sign-off, ``flow/eco1_apply.tcl`` was changed for the three
causes of section 5: a new register's instance name gets its brackets
escaped, a port reference is taken at the output of the port's input
buffer, and the new loads of every net that a release 1.1 cell drives go
behind a BUFx4 of their own, since the frozen driver cannot be resized. A
design repair with the frozen cells held could not serve, because it
stopped at the first frozen load (RSZ-3006), and ``insert_buffer`` without
``-buffer_name`` crashed in the database's naming.

The ECO placement ran again with these changes on run 21's build, in a
variant of its own, and gave

.. code-block:: text

   [INFO FLW-1019] eco1: after repair, worst max slack into the changed registers 109.5 ps
   [INFO FLW-1019] eco1: after repair, worst min slack into the changed registers 16.2 ps
   [INFO FLW-1015] eco1: 403 cells added (fillers among them), 43 gates and 167 fillers removed, 211 nets to route

with 41 load buffers. The database holds ``u_rx_align.flush_count\[0\]$_SDFFE_PN0P_``
and no unescaped name, the net of ``rx_rst_n0`` has its input buffer as its
only load, and ``signoff run --only frozen,goals`` on the trial's placed
database passed the frozen comparison (6 of 6) against the committed table,
which the trial rebuilt equal, and the three ECO goals. The trial was not
routed, so the slew of ``_032243_`` after extraction, the parasitics and
the rest of sign-off are not yet known.

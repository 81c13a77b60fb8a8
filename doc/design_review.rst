=================================
Kamchatka-LNK Design Review
=================================

1 Scope
=======

The architecture of Kamchatka-LNK was reviewed against its requirements before
any design work, by working concrete cases through it. Each fault that was
shown with a failing case is listed below, with its fix and the test or run
that covers it. A second review of the plan added the cases of section 3, and
ECO 1 was reviewed as section 4 describes.

2 Findings of the first review
==============================

The findings of the first review are listed in the following table.

===== ========== ======================================================== ============================================================ ================================================
ID    Severity   Failing case                                             Fix                                                          Covered by
===== ========== ======================================================== ============================================================ ================================================
R1    high       An all-data flit fails its CRC and is replayed with a    A 128 x 1 kind array beside the replay macros, written at    bench run ``crc_errors`` (errors on protocol and
                 header rebuilt from the replay pointer alone, so its     first send and read with the body (specification section     all-data flits, scoreboard on every header and
                 carriers are decoded as headers with a fresh, good CRC.  5.6).                                                        carrier); transmit pipeline model
R2    high       Sixty-four-byte writes at 8 ns of skew with 16 header    A 32-entry receive header queue with 32 credits, and the     bench run ``workload``, figure
                 credits reach about 800 half-flits per 1,000 cycles      credit loop counted stage by stage (specification section    ``halfflit_rate_permille``
                 against the goal of 930.                                 12.2).
R3    high       Select of flit k writes credits and window two cycles    Credits, unacknowledged count and next sequence number are   transmit pipeline model; bench run ``credits``
                 later, so the next select reads old state, overruns the  updated in the select cycle (specification section 5.7).
                 far queue and overwrites an unacknowledged body.
R4    high       A corrupted retry request, two errors crossing, or an    Retry request, replay start and Init are acted on in any     message model; bench run ``crc_errors`` (errors
                 Init during a wait leaves both ends waiting for each     state with a good CRC (specification section 5.5).           on retry requests and replayed flits, crossing
                 other for ever.                                                                                                       errors)
R5    high       After a core reset of one end alone, Init restarts       Init carries the sender's free entries, and credits load     bench run ``core_reset`` (far-end fabric stalled,
                 credits at full while the far queue is still full.       from the far end's Init (specification section 5.2).         core reset in mid-traffic)
R6    high       A ring reset after an odd number of writes flips a       Four-phase request and acknowledge, load on a rising         bench run ``ring`` (ring reset after one and two
                 toggle and loads reset values into the core shadow.      request, each side's reset drives only its own signal        writes, core reset alone)
                                                                          (specification section 9).
R7    medium     At depth 19 or 20, 2 x EB_DEPTH Gray codes exceed the    Gray counts through all 32 codes at every depth, local       own test ``make bench-depth`` (depths 12 and 20,
                 32 of a 5-bit bus, so full and empty alias.              addresses modulo EB_DEPTH (specification section 6.1).       wrapped pointers, tolerated skew)
R8    medium     A header is counted as taken by a queue in reset, and    Every ready output is forced low by the synchronized         bench runs ``core_reset``, ``lane_reset`` and
                 the ring drops a beat during its reset.                  reset, and the ring has ready signals (specification         ``ring``
                                                                          section 2).
R9    medium     Both replay macros and the transmit buffer in the east   One replay macro on each side edge, pins facing the core.    runs 03 and 07: 52.9% west, 50.5% east,
                 half give 71% utilization there against 45% west.                                                                     no overflow at global route
R10   medium     Five hold buffers on each of about 1,400 macro input     Macro inputs registered beside the macro, macro clock pins   runs 06 and 07: macro clock lead 38 to 96 ps,
                 pins add about 7,000 cells and slow macro writes.        taken early on the register tree.                            259 of 1,430 macro inputs hold-buffered
R11   low        The 20 reset synchronizer flops are left off the scan    No change. They must assert with no clock, and ASAP7 has no  floorplan and scan check: the 20 are listed by
                 chains.                                                  scan flop with an asynchronous clear. They are bypassed in   name, any other unscanned flop fails
                                                                          test mode.
===== ========== ======================================================== ============================================================ ================================================

3 Cases of the second review
============================

The cases of the second review are listed below, with their outcome.

===== ========== ======================================================== ============================================================ ================================================
ID    Severity   Failing case                                             Outcome                                                      Covered by
===== ========== ======================================================== ============================================================ ================================================
S1    high       A core reset at one end leaves headers paired with the   Fixed in the specification. A far-end restart (an Init with  bench run ``core_reset`` and ``far_restart``;
                 wrong carriers at the other, because the end that was    acknowledge 0 in ``UP``) drops ``fab_link_up`` and empties   message model (carrier pairing)
                 not reset keeps its traffic.                             every queue and buffer at the end that was not reset
                                                                          (specification sections 5.2 and 8).
S2    high       PHY receive hold is signed off from the mean register    Fixed in the flow. Its SDC gives the PHY window at the lane  own check ``make check-phy-rx`` at both corners
                 clock arrival, so a late lane clock tree hides a hold    clock pin, so hold repair adds the lane tree's delay to each (``scripts/phy_rx_pin_check.tcl``); run 09
                 failure against the lane clock pin.                      receive input. Sign-off keeps the budget from the mean
                                                                          arrival (interface section 2.2).
S3    high       A late copy of a repeated Init restarts a link that is   Fixed in the specification. Init carries an acknowledge bit, message model; bench run ``far_restart``
                 already carrying traffic.                                and an Init with acknowledge 1 is ignored in ``UP``
                                                                          (specification section 5.2).
S4    medium     The credit loop is longer than the 86 cycles that the    Recounted stage by stage with an 8-cycle PHY and channel     bench run ``workload``, figure
                 receive data buffer covers.                              allowance each way: 79 cycles against 91 covered at the      ``halfflit_rate_permille``
                                                                          lane rate (specification section 12.2).
===== ========== ======================================================== ============================================================ ================================================

4 Faults found later
====================

The faults below were found after the reviews, by the protocol models, the
testbench and the mutant analysis.

===== ========== ======================================================== ============================================================ ================================================
ID    Severity   Failing case                                             Fix                                                          Covered by
===== ========== ======================================================== ============================================================ ================================================
L1    high       An end reset while Init copies of the far end with       The end ignores every received flit for 128 core cycles      message model (stale Init case); bench run
                 acknowledge 1 are on the lanes takes one of them after   after a core reset (specification section 5.2).              ``core_reset``
                 the reset and comes up on the far end's old credits.
L2    high       A sequenced flit lost while the receiving end is in      A CRC error or alignment loss in ``INIT_GOT`` starts a       message model (lost flit in ``INIT_GOT``);
                 ``INIT_GOT`` goes unseen, and the sender waits for       retry wait, and the request goes once the end is up          bench run ``far_restart``
                 credits for ever.                                        (specification section 5.2).
L3    high       After a far-end restart the Init offers the receive      The free counts are set to the queue sizes by the flush      bench runs ``core_reset`` and ``far_restart``
                 queues' sizes from before the flush, 0 when the fabric   itself (specification section 5.2).
                 was stalled, and the far end never gets credits.
L4    medium     With skips dropped above half the depth, a fast lane     Skips are dropped above a fill of six entries at every       own test ``make bench-depth``
                 that is also the latest settles at half the depth, and   depth (specification section 6.1).
                 depths 16 and 20 overflow at their tolerated skews.
===== ========== ======================================================== ============================================================ ================================================

4 ECO 1
=======

The plan of ECO 1 (specification, section 14) was reviewed against the
requirements and the architecture, which gave the findings E1 to E5 below and
shaped the change.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - After a short core reset alone the value reaches the core 25 to 50 ns later, while an Init exchange on short channels can bring the link up first, and a CRC error on the first flit then times its retry request at the default.
     - The link keeps its quiet time after a core reset until the value is loaded, so it takes no far-end flit before. The interface states what happens while the ring node is in reset (interface, section 5.4).
     - bench run ``eco_e1`` (no channel delay, no skew, a CRC error on the first flit after link up, retry requests spaced by the written interval on the lanes), and ``eco_core_reset``
   * - E2
     - medium
     - A long core reset raises the ask at its first edge, so the node opens a request that the core cannot acknowledge, and a ``CONFIG`` write during the reset then stops the ring for microseconds.
     - The core reset drives the ask low. It rises after the reset and falls at the load, and the core's request synchronizer and edge history reset low.
     - bench run ``eco_long_core_reset`` (10 us reset, one write inside it, frames pass, interval after the reset equal to the write)
   * - E3
     - medium
     - A new core flop hung on the nearest leaf beside the ring node can sit on a gated branch of the replay macro's registers, whose gate is closed after a core reset, so the flop never sets.
     - Each new flop takes the nearest leaf of the clock that the patched netlist gives it, traced to the clock port through buffers alone, so never behind a clock gate.
     - ECO stage (message FLW-1014 names each leaf and its port), and equivalence at ``lnk_top_eco1`` (clocks item)
   * - E4
     - medium
     - A new flop stitched between chain neighbours on different leaves meets shift hold only if its clock to output covers the skew, and the plan adds no buffer.
     - Setup and hold are repaired on the new cells and the nets whose pins changed, with every other cell and net held, and the buffers count as added cells. The new flops are stitched between two flops of their own leaf.
     - sign-off of ``lnk_top_eco1``, both modes at both corners
   * - E5
     - low
     - The goals on cells added, cells removed and nets routed again stand outside the lock.
     - No change to the locked limits. The goals are set from the patch's synthesis before the ECO runs, with their derivation in the specification.
     - ``signoff/lnk_top_eco1.toml`` and specification, section 14.3

The change as specified was then reviewed once against the requirements, the
specification and the plan of the change alone. The review worked each phase
of the handshake, both reset orders and the synchronizers' two or three edges
through the plan. Its findings are listed below. Findings C1, C2 and C4 changed
the design or its bounds.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - With both resets asserted and the ring reset released first, a re-send flag in the node opens a request that the core in reset cannot acknowledge, so the first ``CONFIG`` write stops the ring for the whole core reset.
     - The node no longer sends its value on its own after a ring reset. The core asks for it after a reset of either domain, and its ask is low while it is in reset. A core reset asserted again while the ask is still crossing can still meet a request, as a second write does in release 1.1, which interface section 7 states.
     - bench runs ``eco_both_resets`` and ``eco_core_in_ring_reset``
   * - C2
     - high
     - A quiet time that lasts until the value is loaded or the ring node is seen in reset would restart when the ring reset ends with the link up, send Init and restart the far end.
     - The quiet time ends once and starts again only at the next core reset, which the specification now states.
     - bench runs ``eco_core_in_ring_reset`` (link up while the ring node is in reset, and still up after the ring reset ends) and ``eco_ring_far_restart`` (a far-end restart whose first Init arrives while the node sends its value after a ring reset is taken within the bound of specification section 5.2)
   * - C3
     - medium
     - With ``ring_clk`` stopped and the node out of reset, a core reset never gets its value and the link never comes up, where release 1.1 did.
     - The interface now requires ``ring_clk`` to run when a core reset ends with the node out of reset.
     - not tested, because the bench always runs ``ring_clk``
   * - C4
     - low
     - The bounds left out the wire of each crossing.
     - Every bound includes 1 ns for each crossing, the maximum delay that the constraints set between the two clocks.
     - the eco bench runs, each of which checks its bound
   * - C5
     - low
     - The release 1.1 entry for a ring reset during a write said that the core keeps the written value, but a request that had not yet been seen can be lost.
     - The entry now reads that the core keeps the written value or the previous one.
     - none, since it describes release 1.1, which is not changed
   * - C6
     - medium
     - A new flop on a clock leaf changes that leaf, and the arrival at its other flops moves.
     - The leaf counts as a touched net and is routed again with every other net held. Sign-off times every flop on it.
     - ECO run record (``runs/17_eco1.rst``) and the clock report on the ECO database
   * - C7
     - low
     - A request that is already open when a core reset ends meets an ask pulse of two or three core cycles into ``ring_clk``.
     - Stated in the specification. Losing the pulse is harmless, because the open request serves it.
     - bench run ``eco_write_race``

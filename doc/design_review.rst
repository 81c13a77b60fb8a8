=================================
Kamchatka-LNK Design Review
=================================

1 Scope
=======

The architecture of Kamchatka-LNK was reviewed against its requirements before
any design work, by working concrete cases through it. Each fault that was
shown with a failing case is listed below, with its fix and the test or run
that covers it. A second review of the plan added the cases of section 3.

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

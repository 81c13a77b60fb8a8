=====================================================
Run 14: Release Run, make signoff from a Clean Clone
=====================================================

1 Purpose
=========

Run 14 is the release run of release 1.0. It rebuilt ``lnk_top`` from
synthesis with one ``make signoff`` in a clean clone of the repository,
with ``build/`` linked to an empty folder and no database of an earlier run,
and it was followed by ``signoff run signoff/lnk_top.toml --release`` on
the same build. The RTL is the frozen one of commit ``09085d5``.

Against run 13, one flow setting changed: the flow's repair now fixes slew to
80% of the Liberty limit (``SLEW_MARGIN = 20``, commit ``7c2faa9``). Run 13's
routed slew had read up to 0.350 ns against the limit of 0.32 ns, 9.4% over,
on nets that the repair, sized by estimated wires with no margin, had
passed. Nothing else before the GDS changed. ``signoff/pending`` was empty,
so that every check was judged without a listed miss.

The clone was made at commit ``7c2faa9`` and brought forward, while
synthesis ran, to commit ``f9ba0b3``. The two commits between changed only
the shift-mode read-back of the views, the CI steps and the pending list,
none of which the flow reads, and the run used the files of ``f9ba0b3`` for
every later step.

2 Flow
======

``make signoff`` started at 11:18 and ended at 14:14, 2 h 56 min in all, on
8 threads for the flow and 14 for detailed routing and sign-off. Its steps
are listed below, with the end time of each.

=============================== ========== ==========================================
Step                            Ended      Figures
=============================== ========== ==========================================
Synthesis                       11:20      65,266 cells
Floorplan, scan swap, grid      11:24      53.27% of the core at the floorplan
Placement, scan stitch          11:39      repair: 17 slew misses at the margin, 27
                                           buffers on 13 nets, 5 cells resized
Clock trees, hold repair        11:48      2,270 hold buffers
Global route, repair            12:00      no overflow; repair: 24 slew misses at
                                           the margin, 28 buffers on 20 nets, 124
                                           hold buffers
Detailed route                  13:21      0 markers after 7 passes
ECO stage, fill, final report,  13:32      no violation, routed database kept
GDS
Views                           13:40      12 files
View read-back                  13:43      6 of 6 sessions passed
Sign-off, 14 threads            14:04      SIGNOFF PASS
Own checks                      14:14      stopped after one miss (section 6)
=============================== ========== ==========================================

The global route used 43.6% of M2, 41.2% of M3, 30.6% of M4, 11.3% of M5,
10.5% of M6 and 0.5% of M7.

3 Detailed routing
==================

The router's own lines, one row for each pass (``5_2_route.log``):

===== ========================== ============ ============== =========
Pass  Kind                       Elapsed      Processor time Markers
===== ========================== ============ ============== =========
--    pin access                 2 min 39 s   37 min         --
1     optimization               20 min 17 s  4 h 18 min     28,493
2     optimization               27 min 2 s   5 h 50 min     3,049
3     optimization               16 min 56 s  3 h 34 min     1,824
4     optimization               8 min 34 s   1 h 41 min     43
5     guides tiles               1 min 29 s   4 min          2
6     guides tiles               24 s         24 s           2
7     stubborn tiles             2 min 25 s   28 min         0
===== ========================== ============ ============== =========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 15:55:54, elapsed time = 01:17:13,
                   memory = 27559.25 (MB), peak = 31876.29 (MB)

The markers fell as in run 13 (28,288, 3,006, 1,992, 41, 4, 4, 0), and the
route took 1 h 17 min against run 13's 2 h 28 min on the same 14 threads;
each of the first four passes took between a half and two thirds of its
time in run 13.

4 ECO stage
===========

The routed database met setup and hold at the ECO stage's own extraction,
with ``test_mode`` and ``scan_en`` held low as sign-off holds them, and the
stage kept it as routed:

.. code-block:: text

   [INFO FLW-0950] eco: routed setup 9.5 ps, hold 1.1 ps
   [INFO FLW-0951] eco: no violation, the routed database is kept

5 Sign-off
==========

``signoff run signoff/lnk_top.toml -j 14 --record``, the fourth step of
``make signoff``, on signoff 1.6d. Its lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  bench        24 of 24 items passed, 103 s
   PASS  macros       11 of 11 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  crossings    8 of 8 items passed, 165 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  electrical   13 of 13 items passed, 229 s
   PASS  slack        39 of 39 items passed, 237 s
   PASS  corners      11 of 11 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 296 s
   PASS  rtl          7 of 7 items passed, 627 s
   PASS  power        12 of 12 items passed, 670 s
   PASS  ir           2 of 2 items passed, 908 s
   PASS  gatesim      24 of 24 items passed, 997 s
   PASS  drc          3 of 3 items passed, 1013 s
   PASS  routing      5 of 5 items passed, 1034 s
   PASS  mutants      2 of 2 items passed, 1081 s
   PASS  clocks       64 of 64 items passed, 1265 s
   PASS  constrained  19 of 19 items passed, 1265 s
   PASS  exceptions   3 of 3 items passed, 1265 s
   PASS  sdc          31 of 31 items passed, 1267 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lnk_top: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record

The clean clone has no lock folder beside it, so the lock check had nothing
to compare there. ``signoff lock`` in the project's working checkout, on
the same ``signoff/lnk_top.limits.toml``, gave ``LOCK PASS`` (0 of 1 locked
files missing or changed).

The worst paths, from sign-off's timing reports (``runs/14_worst_paths.txt``):

=========== ======= ========= =================================================================
Check       Mode    Corner    Worst path
=========== ======= ========= =================================================================
Setup       func    slow      +9.6 ps, ``fab_rx_data_ready`` to the enable of
                              ``u_rx_databuf.u_skid_gate``
Hold        func    slow      +5.5 ps, ``scan_in[10]`` to a scan input in ``u_rx_hdrq``
Setup       func    fast      +208.5 ps, ``fab_rx_data_ready`` to the enable of
                              ``u_rx_databuf.u_output_gate``
Hold        func    fast      +1.1 ps, ``u_tx_databuf.write_data[28]`` to ``wdata_in[28]`` of
                              ``u_tx_databuf.g_macro[0]``
Setup       shift   slow      +440.2 ps, inside lane 6's elastic buffer
Hold        shift   slow      +5.5 ps, as in func
Setup       shift   fast      +619.1 ps, lane 4's write pointer to its synchronizer
Hold        shift   fast      +1.1 ps, as in func
=========== ======= ========= =================================================================

Electrical, which failed in run 13, now passes with no pin over the limit:

=============================== ==================== ====================
Figure                          Run 13               Run 14
=============================== ==================== ====================
Slew, pins over 0.32 ns         84 slow, 94 fast,    0 at every corner
                                78 typical
Worst slew, slow                0.350 ns             0.284 ns
Worst slew, fast                --                   0.292 ns
Worst capacitance, slow         under the limit      17.4 fF of 23.04
=============================== ==================== ====================

6 Own checks
============

The own checks of ``make signoff`` ran on the routed database with
sign-off's extracted parasitics:

=============================== ========================== ===============================
Check                           Limit                      Run 14
=============================== ========================== ===============================
Floorplan and scan targets      8 targets                  8 of 8
Scan shift, every chain         16 chains                  16 of 16, 943 or 944 flops
Four-state, control outputs     all known after reset      15 of 15 (synthesized netlist)
Receive and transmit latency    8 and 10 cycles            7 and 8
SLVT share of cells             32%                        15.9%
core_clk insertion, skew        350 ps, 80 ps              322.7 ps, 61.0 ps (slow)
rx_clk insertion, skew          350 ps, 80 ps              205.5 ps, 23.6 ps at most (slow)
Macro clock lead                0 to 100 ps, each corner   fails: -10.7 ps at one pin, fast
Gray pointer buses              700 ps, 120 ps             135.8 ps, 24.2 ps (slow);
                                                           67.9 ps, 11.9 ps (fast)
PHY receive from the lane pin   setup and hold at least 0  +330.1 ps setup (slow),
                                                           +14.4 ps hold (fast)
=============================== ========================== ===============================

One own check fails. ``make check-clocks`` passes at the slow corner and
misses at the fast one on one macro clock pin, which arrives after the
registers that feed it instead of ahead of them:

.. code-block:: text

   macro                                      pin  arrival regs   feed   lead verdict
   u_rx_databuf.g_macro[2].u_regfile.u_macro  wclk   188.2   71  177.5  -10.7  MISS
   FAIL  clock report, corner fast: 1 misses

The same pin leads by 0.8 ps at the slow corner, where every other macro
clock pin leads by 11.6 ps or more. Sign-off's timing passes, hold at this
macro's inputs included, since its clocks and slack checks count the macro's
hold window with the clock as built; the lead is the project's own margin
for the macro hold, which the plan sets at about 50 ps.

The cause lies in the clock tree stage's hook ``flow/macro_clocks.tcl``.
It hangs each macro clock gate, through a buffer of its own placed at the
driver of the tree net, on the net whose arrival is nearest the target of
the registers' mean arrival less 50 ps less the delay from the buffer to the
macro pin. That delay is measured on the net chosen before, but it depends
on the distance from the new net's driver to the gate, and the hook neither
measures the lead of its last choice nor bounds it. Its own report
(``macro_clocks.rpt``) gave this pin a lead of 7.3 ps at the clock tree, the
smallest of the 18, which routing and the fast corner took below zero. A
fix picks the net by the lead that each candidate gives, with the wire
from its driver counted, and stops the stage on a lead below a floor; it
changes the tree and needs the flow again from the clock tree stage (about
2 h 45 min to sign-off and the checks), which did not fit this session after
the release run. The miss is listed in the README.

The own checks step stopped after this miss, because ``make checks`` ran
without ``-k``, so ``check-gray`` and ``check-phy-rx`` were run by hand on the
same build and database right after (``make -k check-gray check-phy-rx``);
their figures above are from that run. ``make signoff`` now runs its checks
with ``-k``. Its summary line for run 14 reads ``1 failed`` of seven steps.

7 Views and their read-back
===========================

``make views`` wrote the GDS, the LEF, the Liberty models of both corners,
both netlists, the SPEF of both corners and the SDC of both modes at both
corners, in 8 minutes. ``make check-views`` read each back in its own
session and passed all six, the two shift sessions for the first time:

.. code-block:: text

   Timing: func at slow, setup 9.5 ps, hold 5.4 ps
   Timing: func at fast, setup 208.5 ps, hold 1.1 ps
   Liberty: asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib read without 80 conditions
            on clock gate GCLK arcs
   Timing: shift at slow, setup 440.2 ps, hold 2.5 ps
   Timing: shift at fast, setup 619.1 ps, hold 1.1 ps
   PASS  layout
   PASS  netlist_pg
   PASS  func_slow
   PASS  func_fast
   PASS  shift_slow
   PASS  shift_fast

On runs 10 and 13 the shift sessions left 11,607 endpoints without a clock:
the kit's clock gate cells time ``CLK`` to ``GCLK`` under ``when``
conditions on ``ENA`` and ``SE``, and with ``SE`` held at 1 OpenSTA passes
no clock through them. The shift sessions now read the kit's sequential
Liberty files from a run-time copy without those conditions; the case
``tests/cases/icg_scan_enable_held.sh`` shows one gate and one register,
unclocked on the kit's file and clocked on the copy. The read-back's own
figures differ from sign-off's by at most 3 ps (shift hold at slow, 2.5
against 5.5 ps), since it reads the views' SPEF, written by the flow's
extraction, and the views' SDC.

8 Release bars
==============

``signoff run signoff/lnk_top.toml -j 14 --release --out
build/signoff_release`` ran next, in the same clone on the same build, and
took 28 min (1,682 s), beside a clock tree trial on 8 threads for part of
it. It repeats every check with the release bars, under which nothing may
be open, and compares the figures of the sign-off run with the ones it
recorded in ``runs/signoff.csv`` (the record check). Its verdict:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lnk_top: 28 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults

Every check that passed in section 5 passed again, and each of
the 16 recorded figures matched its record. ``report.json`` gives
``"release": true``. As in section 5, the clone's lock check had no lock
folder to compare against.

9 Before and after
==================

=============================== ==================== ====================
Figure                          Run 13               Run 14
=============================== ==================== ====================
Build                           run 11's database,   one make signoff,
                                routed again         clean clone
Cells, without fill and taps    69,832               70,021
Cell area                       11,100 um2           11,120 um2
Wire length                     524.8 mm             526.3 mm
Router markers, last pass       0, after 7 passes    0, after 7 passes
Detailed route, elapsed         2 h 28 min           1 h 17 min
Setup slack, sign-off           +15.8 ps             +9.6 ps
Hold slack, sign-off            +5.8 ps              +1.1 ps
Data slew misses (slow)         84 pins              0
Static drop, VDD and VSS        2.61%, 2.49%         2.61%, 2.49%
Power, workload, typical        114.1 mW             114.1 mW
Sign-off                        FAIL (electrical)    PASS
Own checks failed               0                    1 (macro clock lead, fast)
View read-back sessions failed  2 (shift)            0
=============================== ==================== ====================

The hold slack of +1.1 ps at the fast corner is thin. The block's hold at a
top can read a few picoseconds worse in flat timing than alone, so the
accelerator's timing must check hold at this block's ports and macro
inputs flat, not from the Liberty models alone.

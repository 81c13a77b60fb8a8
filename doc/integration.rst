=============================================
Kamchatka-LNK Integration Datasheet
=============================================

1 Design
========

``lnk_top`` is the link layer of one x8 port of the accelerator's host link,
a flat ASAP7 block with ten SRAM macros and about 65,000 synthesized cells. It
is placed under the accelerator's bump array, with the PHY to its south and
the on-chip fabric to its north. Received lane words enter on the south edge,
pass through the elastic buffers, the receive gearbox, the CRC check and the
receive queues, and leave as headers and carriers on the north edge. Fabric
traffic takes the opposite path through the transmit queues, packing, the
replay buffer and the transmit gearbox back to the south edge.

The block is signed off in release 1.1: run 16, one ``make signoff`` from a
clean clone of the repository, gave SIGNOFF PASS with extracted parasitics
in both modes at both corners, every one of the project's own checks
passed, and sign-off's release bars passed on the same build. The outline,
pin, supply strap, bump, macro and scan figures below were first measured
on run 11's databases; run 16 rebuilt them from the same files and gave the
same outline, keep-out and pin counts. Figures marked run 16 come from its
routed database with sign-off's extracted parasitics. Each figure
is marked with its run. The function, ports and registers are those of the
Kamchatka-LNK Interface and the Kamchatka-LNK Link Layer Specification.

Release 1.2 adds one ECO to release 1.1's routed database: the retry
interval follows ``CONFIG`` after a reset of either domain, a loss of lane
alignment holds the lanes in reset for 8 core cycles, and the core loads no
``CONFIG`` value while the ring node is in reset. It is not yet declared.
In run 22 its ECO database passed sign-off and every own check, with the
same outline, pins, placement of every other cell and clock tree as release
1.1, 247 nets routed again and every other wire unchanged (Run 22: ECO 1
with the Mends, Laid Out Again, among the flow run records); that run is not one ``make
signoff`` from a clean checkout. Until release 1.2 is declared, the views
of release 1.1 are the ones to integrate, with release 1.1's behaviour of
the retry interval after a reset (section 8). The ECO's views were built and
their six read-back sessions passed in run 22; they were not compared with
release 1.1's.

2 Outline and pins
==================

2.1 Outline
-----------

The core is sized so that the scan-inserted cells and the macros fill 53% of
it at the floorplan, with a die of 1.3:1. The flow sets a core margin of
1.9 um, which the rounding to whole rows and sites widens a little on each
edge, and the die must stay within the 29,700 um2 of the sign-off limits.
The outline of run 11 is listed below.

=============================== ======================================
Figure                          Run 11
=============================== ======================================
Die                             195.763 x 151.420 um
Die area                        29,642 um2
Core, lower left and size       (1.944, 2.160), 191.916 x 147.150 um
Core margin, W, E, S, N         1.944, 1.903, 2.160, 2.110 um
PHY keep-out                    x 82.882 to 112.882 um, y 0 to 25.000 um
Floorplan utilization           53.3%, scanned cells and macros
Placed utilization with macros  53.5%
Signal layers                   M2 to M7 (M1 in the cells)
Supply straps                   M5 to M9, pins on M9
=============================== ======================================

The origin is the die's lower left corner, and the pin sides below are
those of the block placed in R0.

2.2 Pin sides
-------------

The signal pins are on the die edge, 0.024 um wide and 0.480 um deep, on the
layers given below. The spans are those of run 11 and move with the
outline.

====== ====== ====== ========================================= ===============================
Edge   Layer  Pins   Groups, west to east or south to north    Span (run 11)
====== ====== ====== ========================================= ===============================
South  M5     544    Lanes 0 to 3, each its receive group of   x 2.12 to 80.75 um
                     35 pins then its transmit group of 33
South  M5            Lanes 4 to 7, in the same order           x 115.02 to 193.60 um
North  M5     356    Fabric receive, ``fab_rx_*``               x 2.12 to 95.77 um
North  M5     3      ``core_rst_n``, ``core_clk``,              x 96.54 to 99.23 um
                     ``fab_link_up``
North  M5     356    Fabric transmit, ``fab_tx_*``              x 100.00 to 193.64 um
West   M4     34     ``test_mode``, ``scan_en``, ``scan_in``,   y 2.12 to 11.77 um
                     ``scan_out``
West   M4     70     Register ring, with ``ring_clk``           y 12.06 to 32.17 um
====== ====== ====== ========================================= ===============================

Each lane's receive group holds ``phy_rx_dataN[15:0]``, ``phy_rx_ctlN``,
``rx_clkN``, ``rx_rst_nN`` and ``phy_rx_dataN[31:16]`` in that order, so the
lane clock sits in the middle of its data. The east edge has no pins. The
drawing of the placed floorplan of run 16, with the units shaded and the pin
groups marked, is ``runs/16_floorplan.png``.

2.3 PHY keep-out
----------------

The keep-out is a notch of 30 x 25 um centred on the south edge, between the
pins of lanes 3 and 4, for the PHY's shared PLL and its reference routing.
The block keeps every cell, pin and supply strap out of it, and routing
obstructions on M1 to M9 close it to the block's wires. The four VDD and
three VSS straps on M9 above it start at y = 26 um (run 11). The abstract
view leaves it free of obstructions on every layer, so the accelerator can
route through it. The abstract's outline is still the whole rectangle, since
the kit's technology LEF defines no ``OVERLAP`` layer for a notched
footprint. The PLL must therefore be placed in the notch with the block's
outline allowed to overlap it.

3 Supply
========

3.1 Supply pins
---------------

The block has one supply ``VDD`` and one ground ``VSS`` and no other domain.
Their pins are the M9 straps, 18 of each net (run 11), 1.6 um wide at a
10.8 um pitch for each net, running north to south over the core. Their
centres run from x = 5.944 to 189.544 um on VDD and from x = 3.944 to
187.544 um on VSS (run 11). The M8 straps, 1.6 um wide at 5.4 um, carry only
supply and are given in the abstract view as further shapes of the same
pins. Signals stop at M7, so the accelerator can route over the block on M8
and M9 only where it avoids these straps.

3.2 Feed points and drop
------------------------

Supply enters only at the bumps above the block. The bump array has a 40 um
pitch with VDD and VSS in a checkerboard that starts half a pitch in from the
die's lower left corner. Each bump is a 16 um pad over the M9 straps of its
own net, and each such strap is fed at the pad's two edges and its centre
line. The feed points are generated from the floorplan by
``make power-sources`` (Kamchatka-LNK Link Layer Specification, section
13.5). The die of run 11 carries 20 bumps in five columns and four rows, 10
of each net, with 48 feed points on VDD and 54 on VSS. The VDD bump centred at
(100, 20) um stands over the keep-out, so it reaches its two straps only
between y = 26 and 28 um.

The block's share of the static drop limit is 3% of the supply on each net,
from the feed points down to the cells. The drop of run 16, on run 11's
outline and feed points, at the workload's activity is listed below, with
run 14's for comparison.

=============================== ================ ================= =================
Figure                          Limit            Run 14            Run 16
=============================== ================ ================= =================
Static drop, VDD                3%               2.61% (18.3 mV)   2.61% (18.3 mV)
Static drop, VSS                3%               2.49% (17.4 mV)   2.49% (17.4 mV)
Power, workload, typical        none             114.1 mW          114.3 mW
=============================== ================ ================= =================

The worst drop of run 16 lies at the data buffer macros under the north
edge, ``u_rx_databuf.g_macro[3]`` on VDD and ``u_tx_databuf.g_macro[1]`` on
VSS. Run 16's power includes 72.5 mW for the ten macros.

The macro share of the power, and with it part of the drop, rests on the
macros' typical-only models (section 6).

4 Clocks and resets
===================

4.1 Clocks
----------

The block has ten clock inputs, all asynchronous to one another. Their
sources and the tree figures of run 16 at the register clock pins, from the
routed database with extracted parasitics, are listed below. The mean arrival
is sign-off's mean clock latency of the registers of that clock, from which
the port budgets of section 5 count, as the hand-off SDC's header gives it.
The latest arrival and the skew are those of ``make check-clocks``
(``runs/16_clocks.txt``).

============= ===================== ========== ========== ================ ================ ==============
Clock         Source                Period     Pin        Mean arrival,    Latest arrival,  Skew, slow
                                                          slow / fast      slow             (run 16)
                                                          (run 16)         (run 16)
============= ===================== ========== ========== ================ ================ ==============
``core_clk``  chip PLL              1,000 ps   north,     269.8 / 166.1 ps 331.5 ps         71.2 ps
                                               centre
``rx_clkN``   PHY clock recovery,   999.7 ps   south, in  165.1 to 185.3 / 206.4 ps or less 24.4 ps or less
              lane N                           lane N's   98.8 to 108.9 ps
                                               receive
                                               group
``ring_clk``  chip, register ring   10,000 ps  west, in   129.8 / 79.1 ps  147.3 ps         13.9 ps
                                               the ring
                                               group
============= ===================== ========== ========== ================ ================ ==============

The lane clock period is that of 1.0 GHz plus 300 ppm, the fastest that a
far end may send. In the scan shift mode the tester drives every clock at
100 MHz.

4.2 Resets
----------

Each clock has its own active-low reset input, which is asserted
asynchronously and released through a two-flop synchronizer in its own
domain. The effect of a reset of one domain alone is listed below
(Kamchatka-LNK Interface, section 6).

================ ============ ==================================================================
Reset            Domain       Effect of this reset alone
================ ============ ==================================================================
``core_rst_n``   core_clk     Clears every queue, buffer, credit, sequence state and the link
                              state. The retry interval returns to its default in release 1.1,
                              and is loaded from ``CONFIG`` again in release 1.2. Both ready
                              outputs fall at once, with no clock edge. The lanes send skip
                              words until a marker, and the link restarts with Init flits. The
                              lane write sides are reset through a synchronizer in each lane
                              domain. The ring ports and registers other than ``LINK`` are
                              unaffected.
``rx_rst_nN``    rx_clkN      Clears lane N's elastic buffer and the lane alignment. The words of
                              that lane are written again from the third lane clock cycle after
                              the release, and the lost flits are recovered by retry.
                              ``fab_link_up`` stays high and no header or carrier is lost.
``ring_rst_n``   ring_clk     Returns the ring node to its reset state. ``ring_in_ready`` falls
                              at once and a frame held in the node is lost. The core keeps its
                              traffic. It keeps its retry interval in release 1.1, and takes
                              the reset value of ``CONFIG`` in release 1.2. The ring reset must
                              reach every node of the ring together.
================ ============ ==================================================================

The constraints bound each reset input as an asynchronous input, with a
``set_max_delay`` of 1,000 ps that ignores clock latency and no hold check.
The release is resynchronized inside the block, so the accelerator needs no
timing relation between a reset and its clock.

5 Port timing
=============

5.1 Budgets
-----------

Every port budget is given against one clock. Except on the PHY receive
ports, a budget counts from the mean arrival of that clock at the block's
registers (section 4.1). The project's constraints take that arrival at the
register nearest the mean, late where it launches or captures a setup check
and early for a hold check. The hand-off SDC adds that arrival into each
port delay, so it counts from the clock pin, and its values are listed in the
last column. The budgets of the functional mode are listed below.

===================================== ============ =================== ============== =======================
Ports                                 Clock        Budget, min / max   Counted from   At the clock pin, slow;
                                                                                      fast (run 16)
===================================== ============ =================== ============== =======================
``phy_rx_dataN``, ``phy_rx_ctlN``     ``rx_clkN``  input 40 / 400 ps   lane clock pin 40 / 400 ps;
                                                                                      40 / 400 ps
``phy_tx_dataN``, ``phy_tx_ctlN``     ``core_clk`` output 0 / 400 ps   mean arrival   -288.3 / 148.7 ps;
                                                                                      -177.0 / 244.8 ps
``fab_*`` inputs                      ``core_clk`` input 0 / 500 ps    mean arrival   251.3 / 788.3 ps;
                                                                                      155.2 / 677.0 ps
``fab_*`` outputs                     ``core_clk`` output 0 / 500 ps   mean arrival   -288.3 / 248.7 ps;
                                                                                      -177.0 / 344.8 ps
``ring_in_*``, ``ring_out_*`` inputs  ``ring_clk`` input 0 / 4,000 ps  mean arrival   118.9 / 4,140.7 ps;
                                                                                      73.8 / 4,084.5 ps
``ring_in_*``, ``ring_out_*`` outputs ``ring_clk`` output 0 / 4,000 ps mean arrival   -140.7 / 3,881.1 ps;
                                                                                      -84.5 / 3,926.2 ps
``scan_in``, ``scan_out``             clock at the input and output    mean arrival   by clock, in the SDC
                                      chain end    0 / 500 ps
Reset inputs                          none         path to the first   asynchronous   --
                                                   flop, 1,000 ps
``test_mode``, ``scan_en``            none         held at 0           --             --
===================================== ============ =================== ============== =======================

An input budget is the delay after the clock edge at which the input may
change (min) and by which it is stable (max). An output budget is the time
that the receiver needs before the next clock edge (max) and the hold that it
needs after the edge (min).
In the scan shift mode ``test_mode``, ``scan_en`` and the resets are held at
1, the clocks run at 10 ns, and each port has a budget of 0 / 4,000 ps on its
own clock. The inputs are driven by a ``BUFx2_ASAP7_75t_R`` and the outputs
carry 10 fF. Setup uncertainty is 30 ps and hold uncertainty 8 ps,
and cell and net delays are derated by 5% early and late.

5.2 PHY receive
---------------

The PHY gives its data window at the block's lane clock pin. A received word
may change 40 ps after the rising edge of ``rx_clkN`` at the pin and is
stable 400 ps after it. The block meets setup and hold against that pin
edge, so the delay of each lane clock tree is covered inside the block. The
check (``make check-phy-rx``) times each lane from its clock pin on the
routed database with extracted parasitics. Its run 16 results are listed
below.

=============================== ================ ================
Check                           Slow             Fast
=============================== ================ ================
Worst setup slack, all lanes    +333.6 ps        +487.9 ps
Worst hold slack, all lanes     +35.8 ps         +14.1 ps
=============================== ================ ================

Sign-off counts the same window from the mean register arrival of each lane
clock, which hides a hold miss behind a late lane tree. The hand-off SDC
gives the window at the pin, as the PHY delivers it.

5.3 Crossings inside the block
------------------------------

The crossings between the lane clocks, ``core_clk`` and ``ring_clk`` are
inside the block, through Gray-coded pointers or two-flop synchronizers, and
are bounded by ``set_max_delay`` with their hold checks dropped. The
accelerator needs no constraint between these clocks beyond declaring them
asynchronous.

6 SRAM macros
=============

The block contains ten macros from the kit's fakeram views, the
``fakeram_256x128`` (16.72 x 84.00 um) of the replay buffer and the
``fakeregfile_64x64`` (8.36 x 28.00 um) of the data buffers. Their placement
in run 11 is listed below, with the lower left corner of each, west to east.

======================================= ===================== ====== ====================
Instance                                Cell                  Orient Lower left (run 11)
======================================= ===================== ====== ====================
``u_replay.u_low.u_macro``              ``fakeram_256x128``   MY     (1.944, 34.320)
``u_rx_databuf.g_macro[0]``             ``fakeregfile_64x64`` R0     (32.238, 118.560)
``u_rx_databuf.g_macro[1]``             ``fakeregfile_64x64`` MY     (40.598, 118.560)
``u_rx_databuf.g_macro[2]``             ``fakeregfile_64x64`` R0     (70.416, 118.560)
``u_rx_databuf.g_macro[3]``             ``fakeregfile_64x64`` MY     (78.776, 118.560)
``u_tx_databuf.g_macro[2]``             ``fakeregfile_64x64`` R0     (108.648, 118.560)
``u_tx_databuf.g_macro[3]``             ``fakeregfile_64x64`` MY     (117.008, 118.560)
``u_tx_databuf.g_macro[0]``             ``fakeregfile_64x64`` R0     (146.826, 118.560)
``u_tx_databuf.g_macro[1]``             ``fakeregfile_64x64`` MY     (155.186, 118.560)
``u_replay.u_high.u_macro``             ``fakeram_256x128``   R0     (177.120, 34.320)
======================================= ===================== ====== ====================

Each data buffer instance is listed without its ``.u_regfile.u_macro``
suffix. The replay macros stand on the west and east edges above the lane
band, and the data buffer macros stand in back-to-back pairs under the north
edge, each pair under the fabric pins of its direction.

The macros have a typical timing and power view only, which serves all
corners. The figures that rest on it are therefore estimates:

- timing through the macros, which carry a 10% derate early and late at
  both corners in place of corner views,
- the macro power of 72.5 mW of 114.3 mW (run 16, workload, typical) and
  its share of the static drop,
- the early clock at each macro clock pin, 36.4 to 55.9 ps ahead of the
  registers that feed the macro at the slow corner on run 16's routed
  database with extracted parasitics, and 24.3 to 44.1 ps at the fast one,
- the hold buffers on the macro inputs where that lead is short, 207 on the
  1,430 inputs, at most 1 on one pin (run 16). The worst hold path of the
  block, +4.4 ps at the fast corner, ends at a scan input in ``u_rx_hdrq``,
  not at a macro.

7 Scan
======

In the scan shift mode ``test_mode`` and ``scan_en`` are held high and all
clocks run at 100 MHz. ``test_mode`` bypasses each reset synchronizer with
its raw reset input, and ``scan_en`` enables the clock gates. The tester
holds the resets released while it shifts. All flip-flops except the 20
reset synchronizer flops are on 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. The synchronizer flops are on no chain and are not tested by
scan.

A chain that changes clock domain does so through a ``DLLx1`` lockup latch
(``scan_lockup_*``), which holds the data for half a cycle. Each scan input
drives its chain through a ``BUFx2`` port buffer (``scan_in_buffer_N``). The
chains of run 11, on its clock-tree database, are listed below. An inverted
chain delivers the complement of the bit shifted in.

=================== ============== ======= ======== =========================================
Chains (run 11)     Length (flops) Lockups Inverted Domains, in shift order, with their flops
=================== ============== ======= ======== =========================================
0                   943            2       yes      ring_clk 196, rx_clk0 462, rx_clk1 285
1                   944            2       no       rx_clk1 177, rx_clk2 462, rx_clk3 305
2                   943            2       yes      rx_clk3 157, rx_clk4 462, rx_clk5 324
3                   944            2       no       rx_clk5 138, rx_clk6 462, rx_clk7 344
4                   943            1       yes      rx_clk7 118, core_clk 825
5, 7, 10, 12, 14    944            0       no       core_clk
6, 8, 9, 11, 13, 15 943            0       yes      core_clk
=================== ============== ======= ======== =========================================

In run 11 the chains hold 15,095 flops with 9 lockup latches. They are
stitched by location after global placement and again after the clock tree,
where each domain's flops are ordered by clock leaf, so the order within a
chain changes with every run. In the clock-tree database of run 11 the hold
repair has put a hold buffer ahead of the port buffers of ``scan_in[0]`` and
``scan_in[1]``.

In the functional mode ``test_mode`` and ``scan_en`` must be held low.
``scan_out`` is driven by the chains only in the netlist, since the RTL ties
it low.

8 Register ring
===============

The block is one node of the accelerator's daisy-chained register ring, on
``ring_clk`` at 100 MHz. Frames of two 32-bit words, a command and its data,
enter at ``ring_in`` and leave at ``ring_out``, both valid/ready channels.
The node answers a request whose hop count is 0 and passes other frames
on, at most one frame every three ``ring_clk`` cycles (Kamchatka-LNK
Interface, section 5). The registers are listed below.

======== ============ ======= ============== ==============================================
Address  Name         Access  Reset          Content
======== ============ ======= ============== ==============================================
``0x00`` ``ID``       R       ``0x4C4E4B01`` Block identification
``0x01`` ``CONFIG``   R/W     ``0x00000040`` Bits 7:0 retry interval, in units of 4 cycles
``0x02`` ``STATUS``   R/W1C   ``0x00000000`` Sticky events, lane overflow to far-end restart
``0x03`` ``LINK``     R       ``0x00000000`` Link up and lanes aligned
======== ============ ======= ============== ==============================================

The ring pins are on the west edge below the west replay macro. A write to
``CONFIG`` reaches the core through a handshake before the response leaves,
and events reach ``STATUS`` within 80 ns. In release 1.1, software must write
``CONFIG`` again after a core or a ring reset, because each reset returns only
its own side to the default. In release 1.2 the interval in use always
follows ``CONFIG``, and no write is needed after a reset. ``ring_clk`` must
then run whenever the core reset ends with the ring node out of reset,
because the core waits for the node to send the value before the link can
come up (Kamchatka-LNK Interface, section 5.4).

9 Hand-off views
================

9.1 Views
---------

The views are built from the final routed database, which is read and not
written, into ``build/lnk_top/views``. They are listed below.

============================================ ==================================================================
File                                         Content
============================================ ==================================================================
``lnk_top.gds``                              Layout with fill, as the flow wrote it
``lnk_top.lef``                              Abstract: outline, signal pins on their edges and layers, ``VDD``
                                             and ``VSS`` on the M9 and M8 straps, obstructions on M1 to M7 with
                                             each pin and its spacing cut out, the keep-out left open
``lnk_top_slow.lib``, ``lnk_top_fast.lib``   Timing models of the functional mode, each written in a session
                                             with its corner alone, from the functional SDC of that corner
                                             without its driving cells. ``scan_en`` is left free, so the
                                             models carry the scan arcs too
``lnk_top.v``                                Routed netlist without supply pins
``lnk_top_pg.v``                             Routed netlist with ``VDD`` and ``VSS``
``lnk_top_slow.spef``, ``lnk_top_fast.spef`` Parasitics by the flow's extraction rules. The kit has one set of
                                             rules, so both corners carry the same extraction
``lnk_top_MODE_CORNER.sdc``                  Constraints of the modes ``func`` and ``shift`` at the corners
                                             ``slow`` and ``fast``, which read without the project's scripts.
                                             The mean arrivals of section 4.1 are resolved into the port
                                             delays, which therefore count from the clock pins and differ by
                                             corner. The functional mode holds ``scan_en`` and ``test_mode``
                                             at 0 and gives the PHY receive window at the lane clock pin
============================================ ==================================================================

A driving cell on the clock port adds its own delay to every arc of a
timing model, which the accelerator's timing then counts a second time with
its own driver. On run 10's routed database the slow model's clock-to-output
arcs were 47 to 88 ps (mean 64 ps) longer with the driving cells than
without, and its hold constraints 20 ps smaller on the mean, so the models
are written without them.

Fill and tap cells are left out of both netlists. They have no logic and no
Liberty view and are present in the GDS. The netlist with supply pins links
only on the LEF views, because the macros' Liberty views have no supply pins.

9.2 Rebuilding
--------------

``make views`` builds the views from the routed database after ``make gds``,
in about 7 minutes, and ``make check-views`` reads them back in about 2
(run 16). The read-back loads the LEF and both Liberty views in OpenROAD,
links the netlist with supply pins on the LEF views, and times the netlist
with each SPEF and SDC in OpenSTA at each mode and corner. It fails on any error or warning, on
a loaded net without parasitics and on an incomplete ``check_setup``.
``make check-views-fault`` shows it failing on a SPEF from which one net was
removed.

The kit's clock gate cells time the clock to the falling edge of ``GCLK``
by two arcs, each under a ``when`` condition on ``ENA`` and ``SE``. With
``SE`` held at 1, as ``scan_en`` holds it in the shift mode, OpenSTA passes
no clock through the gate, and every register behind one is left
unchecked: 11,607 endpoints on the views of run 13. The shift sessions
therefore read the kit's sequential Liberty files from a copy, written at
run time beside the read-back logs, without the conditions on the ``GCLK``
arcs; OpenSTA then takes the worse of the two arcs. The functional sessions
read the kit's files as delivered. The accelerator's own shift-mode timing
in OpenSTA needs the same copy. The case ``tests/cases/icg_scan_enable_held.sh``
shows one gate and one register, unclocked on the kit's file and clocked on
the copy. To build the views of a copied flow tree without running the flow
again, the GDS is named as old, for example ``make views WORK=/path/lnk_top
-o /path/lnk_top/results/asap7/lnk_top/base/6_final.gds``. The results on
run 16 are recorded in Run 16: Load Bound on High-Fanout Nets, Clean make
signoff, among the flow run records.

10 Open items
=============

The following items are open on run 16, the release run of release 1.1:

- Hold slack at the fast corner is +4.4 ps, at a scan input in
  ``u_rx_hdrq``. Flat timing at the accelerator can read a few picoseconds
  worse than the block alone, so this block's port and macro input hold
  should be timed flat.
- ``core_clk`` reaches its latest register 331.5 ps after the pin at the
  slow corner, against the block's own limit of 350 ps, with 71.2 ps of
  skew against 80 ps, and the clock slew at the register pins is 58.11 ps
  against 60 ps. A later build may move these figures.
- The macro figures of section 6 are estimates until the macros have corner
  views.
- The shift-mode timing of the views needs the kit's sequential Liberty
  files without the ``when`` conditions on the clock gate arcs (section 9.2).

Release 1.0, the design of run 14, differs from release 1.1 by its clock
tree stage, which left the write clock pin of ``u_rx_databuf.g_macro[2]``
10.7 ps after its registers at the fast corner, by its ECO stage and by the
resizer's bound on loads per net; its port budgets and pins are the same.

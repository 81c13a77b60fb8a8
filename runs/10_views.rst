===============================
Run 10: Hand-off Views
===============================

1 Purpose
=========

The hand-off views were rebuilt from run 10's routed database with
``scripts/views.tcl`` and read back with ``scripts/views_readback.tcl``, to
try both before the final database exists. The flow tree of run 10 was
copied, and the views were built under the copy:

.. code-block:: text

   make views WORK=<copy>/lnk_top NUM_CORES=4 -o <copy>/lnk_top/results/asap7/lnk_top/base/6_final.gds
   make check-views WORK=<copy>/lnk_top
   make check-views-fault WORK=<copy>/lnk_top

The GDS is named as old (``-o``) because ``flow/eco.tcl`` changed after run
10, so its checksum stamp differs and a plain ``make views`` would have run
the flow again from the ECO stage. The build took 14 min 40 s in nine
sessions of at most 4 threads and 1.5 GB, and the routed database was
unchanged afterwards (``cmp`` against run 10's).

2 What changed against the flow's views
=======================================

Run 10's first views came from the flow's own abstract step and copies of
its final files. The new views differ as listed below.

=================== ======================================= =========================================
View                Flow's abstract and copies (run 10)      Rebuilt (run 10)
=================== ======================================= =========================================
LEF obstructions    every layer from the implants to M9,    M1 to M7, each signal pin and one
                    one rectangle 186.924 um wide on a      spacing cut out, the keep-out open
                    188.797 um die, over the pins
LEF supply pins     M9 straps, under an M9 obstruction      M9 straps, with the M8 straps as further
                                                            shapes
Liberty             both corners in sessions of their own   the same, on the project's SDC as
                    on the flow's SDC                       sign-off reads it, ``scan_en`` free
SDC                 the flow's, with ``scan_en`` free and   each mode at each corner, reference pins
                    reference pins, one file                resolved into numbers
SPEF                the flow's, one file                    one file for each corner, the same
                                                            extraction
Netlist             without supply pins                     without and with supply pins
=================== ======================================= =========================================

The new SPEF equals the flow's ``6_final.spef`` beyond its date line, and
the netlist without supply pins equals ``6_final.v``. The clock-to-output of
``fab_link_up`` at 1.44 fF is 473.7 ps in the slow view and 274.3 ps in the
fast one, against 445.6 ps and 261.1 ps in the flow's views. Both sessions
read the same parasitics and derates, and the cause of the difference was not
traced.

3 Read-back
===========

``make check-views`` ran in 4 min 9 s and failed on 4 of its 6 sessions.
The layout session read the technology LEF, the abstract and both Liberty
views in OpenROAD:

.. code-block:: text

   LEF: lnk_top, 188.797 x 146.109 um, class BLOCK
   LEF:  715 signal pins on the north edge, M5
   LEF:  544 signal pins on the south edge, M5
   LEF:  104 signal pins on the west edge, M4
   LEF: supply pin VDD (POWER) on M8, M9
   LEF: obstruction on M5 covers 97.1% of the outline
   Liberty: lnk_top_slow, 1363 signal pins
   Liberty: core_clk to fab_link_up at 1.44 fF, slow 473.67032 ps, fast 274.34180 ps
   PASS  layout

The netlist with supply pins linked on the cell and macro LEF views with
76,358 instances and 1,365 ports, every supply pin connected. Each timing
session read the netlist, the SPEF and the SDC of one mode and corner in
OpenSTA on the kit's Liberty files:

.. code-block:: text

   SPEF: lnk_top_slow.spef, 1109 drivers unannotated, 1093 of them without a load
   FAIL  SPEF: 16 loaded nets without parasitics
   SDC: lnk_top_func_slow.sdc, check_setup clean but for the resets' input delays
   Timing: func at slow, setup 17.3 ps, hold 6.9 ps

The 1,093 drivers without a load are the clock tree's dummy loads. The 16
loaded nets are the nets without wires in the routed database, left open by
the capped detailed route, and sign-off's parasitics check counts 16 open
nets as well. The results of the four timing
sessions are listed below against sign-off's full run on the same database.

=============== ============ ============ =================== ===================
Mode, corner    Unannotated  check_setup  Setup, hold (ps)    Sign-off (ps)
=============== ============ ============ =================== ===================
func, slow      16 nets      clean        +17.3, +6.9         +17.2, +6.9
func, fast      16 nets      clean        +199.8, +2.9        +199.9, +2.9
shift, slow     16 nets      11,607       +550.7, +27.2       +437.6, +6.9
                             unchecked
shift, fast     16 nets      11,607       +624.9, +7.8        +624.9, +2.9
                             unchecked
=============== ============ ============ =================== ===================

In the functional mode the resolved SDC gives sign-off's slack, so the
reference pins were replaced faithfully. A first version added the mean
arrival itself to every port delay and gave +36.8 ps of setup slack at the
slow corner, because the project's SDC takes the reference register's late
arrival for setup and its early arrival for hold. The script now adds those.

In the shift mode 11,607 endpoints have no check: 10,159 scan inputs, 788
data inputs of scan flops, 256 macro write data pins, 9 lockup latch inputs
and 395 output ports. Sign-off reads copies of the kit's sequential Liberty
files in which the clock gate cells' arcs have no ``when`` condition. With
those copies in place of the kit's files, the shift SDC at the slow corner
left no endpoint unchecked and gave +437.6 ps of setup slack, sign-off's
figure, and +13.1 ps of hold slack, against sign-off's +6.9 ps. The hold
difference was not traced. The mean arrivals resolved into the shift SDCs
also lie up to 12.3 ps from sign-off's (``rx_clk2`` 154.2 against 166.5 ps,
``core_clk`` 264.8 against 258.7 ps at the slow corner), which was not traced
either. The shift budgets are 4,000 ps.

4 Bad input
===========

``tests/cases/views_spef_missing_net.sh`` removes the net of
``fab_link_up`` from a copy of the slow SPEF and expects the read-back to
name it:

.. code-block:: text

   PASS  views_spef_missing_net: the read-back fails on fab_link_up as expected
     no parasitics: fab_link_up (driver output1224/Y)
   FAIL  SPEF: 17 loaded nets without parasitics

5 Failed or not checked
=======================

The read-back fails on run 10, because of the 16 open nets in every timing
session and the unchecked shift endpoints. The abstract LEF was read but not
tried in a placement or a route at the accelerator level, and its outline is
the full rectangle, since the kit's technology LEF has no ``OVERLAP`` layer
for the notch. The Liberty views were checked for their pins and one
clock-to-output arc only, not against the netlist's timing. The GDS is the
flow's and was not read back, and the netlist with supply pins was not
compared with the layout.

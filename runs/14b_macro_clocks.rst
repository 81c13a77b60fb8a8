=========================================================
Run 14b: Macro Clock Nets Picked by Their Predicted Lead
=========================================================

1 Purpose
=========

Run 14's own clock check missed at the fast corner on one macro clock pin,
the write clock of ``u_rx_databuf.g_macro[2]``, which arrived 10.7 ps after
the 71 registers that feed it, where the plan hangs every macro clock about
50 ps ahead of its registers (``runs/14_release.rst``, section 6). Run 14b
takes run 14's placed database (``3_place.odb``) through the clock tree
stage again with the clock tree hook ``flow/macro_clocks.tcl`` changed, and
on through the rest of the flow and sign-off. Nothing else changed.

2 Cause
=======

The hook hangs each of the 18 macro clock gates, through a ``BUFx12`` of its
own placed at the driver of a tree net, on the ungated ``core_clk`` tree. It
picked the net whose arrival was nearest the registers' mean arrival less
50 ps less the delay from the buffer input to the macro pin, and it took
that delay from the net it had picked before. The delay follows the
distance from the new net's driver, where the buffer stands, to the gate,
so each pick rested on the wire of another net, and the hook neither
measured the lead of its last pick nor kept a better earlier one. Its own
report gave leads of 7.3 to 79.1 ps at the tree, 7.3 ps on the pin that
later missed.

3 Fix
=====

Each of four passes predicts, for every candidate net, the delay from the
buffer to the macro pin as the gate's last measured delay plus a slope
times the change in distance from the net's driver to the gate. The slope
is fitted over all 18 gates after each pass (0.425 to 0.441 ps/um here).
The hook picks the net whose predicted lead is nearest 50 ps, estimates the
wires again, measures every lead, and in the end hangs each gate on the net
of its best pass.

4 Clock tree and global route
=============================

The clock tree stage and the global route ran on 8 threads, as in run 14.
The macro clock leads that each stage gives are listed below. At the tree
they are the hook's own report, at the slow corner with placement
estimates. At the global route they are ``scripts/clock_report.tcl``'s, run on
each database with estimated wires at each corner.

=================================== ==================== ====================
Figure                              Run 14               Run 14b
=================================== ==================== ====================
Leads at the tree, slow             7.3 to 79.1 ps       42.9 to 55.5 ps
Leads at global route, slow         11.1 to 73.6 ps      39.3 to 60.0 ps
Leads at global route, fast         -0.3 to 55.2 ps      26.9 to 42.5 ps
Lead of the missed pin, fast        -0.3 ps (miss)       31.8 ps
core_clk skew at global route, slow 56.9 ps              62.7 ps
Hold buffers after the tree         2,270                1,972
Of them on macro inputs             566                  193
Hold buffers at global route        124                  79
Hold slack after the tree, flow     +6.2 ps              +9.6 ps
Global route overflow               0                    0
=================================== ==================== ====================

At global route run 14's database already showed the miss that routing and
extraction deepened to -10.7 ps. With the macro clocks about 50 ps ahead,
the hold repair put 373 fewer buffers on the macro inputs.

5 Detailed route
================

The detailed route started from run 14b's global-route database on 14
threads, as in run 14. Its first pass left 27,565 markers (run 14: 28,493).
It did not finish: the machine that ran it was shut down during the second
pass, and its database, logs and reports were lost with it. Run 14b gives
no routed, extracted or signed-off figure.

6 What follows
==============

The fix is judged in full by run 15, one ``make signoff`` from a clean
checkout of the commit that carries it, which rebuilds the block from
synthesis and runs the sign-off and every own check. The figures above
come from run 14b's own logs and reports, read before the machine was
shut down; they are not in the repository and cannot be read again.

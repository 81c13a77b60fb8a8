========================
Kamchatka-LNK Flow Runs
========================

1 Runs
======

Every flow run that decided something is listed below, with the last stage
it reached and its figures there. Each has a record under its number. WNS is
that of core_clk. Slack is at the slow corner, with ideal clocks and
estimated wires until the clock tree is built. Overflow is the share of
placer tiles over routing capacity until global routing has run. Area is the
placed cell and macro area.

===== ============================ ============= ========= ========= ========= ========= ====== ==========
Run   Design                       Stage         WNS (ps)  TNS (ns)  Hold (ps) Overflow  DRC    Area (um2)
===== ============================ ============= ========= ========= ========= ========= ====== ==========
01    stand-in top, real ports     detail place  -466.4    -426.9    -19.9     3.0%      --     12,707
02    RTL, EB_DEPTH 16             detail place  -600.8    -18.5     -16.9     2.8%      --     14,671
03    RTL, EB_DEPTH 12, scan       detail place  +9.3      0         -11.3     2.9%      --     15,106
04    RTL, CI from clean checkout  global place  --        --        --        2.9%      --     15,104
05    run 03, power grid trials    detail place  +9.3      0         -11.3     2.9%      --     15,106
06    RTL a1f8697, macro clocks    clock tree    --        --        --        --        --     --
07    RTL 09085d5, tree and repair global route  -13.8     -0.027    +10.0     0         --     16,450
08    run 07, detailed route       detail route  --        --        --        --        5,811  16,450
09    RTL 09085d5, full pass       detail route  -6.2      -0.006    +9.4      0         2,413  16,562
10    RTL 09085d5, routed, GDS     sign-off      +17.2     0         +2.9      0         3,518  16,442
10b   run 10, ECO extraction apart part sign-off +17.2     0         +2.9      0         3,518  16,442
11    RTL 09085d5, chains by leaf  detail route  -18.2     -0.023    --        0         3,006  15,782
12a   run 11, density 0.50         detail route  -42.6     -0.084    --        0         25,820 15,862
13    run 11 routed clean, ECO     sign-off      +15.8     0         +5.8      0         0      15,782
14    release, clean make signoff  sign-off      +9.6      0         +1.1      0         0      15,802
14b   run 14 placed, macro clocks  global route  --        --        --        0         --     --
15    macro clocks, ICG swap       sign-off      +14.7     0         +3.9      0         0      15,769
16    release 1.1, load bound      sign-off      +9.1      0         +4.4      0         0      15,867
16b   run 16 routed, ECO cases     ECO stage     +2.9      --        +1.1      --        0      --
17    release 1.2 run, block       sign-off      +9.1      0         +4.4      0         0      15,867
17    release 1.2 run, ECO 1       sign-off      +8.1      0         +4.4      0         13     15,869
17b   run 17, ECO 1 at 23558b6     sign-off      +5.6      0         +4.4      0         59     15,869
18    run 17, ECO 1 at 41b1140     ECO route     --        --        --        --        --     --
19    clean clone 2f9744d, block   route, GDS    --        --        --        --        0      --
19    run 19 routed, ECO f321e33   ECO route     --        --        --        --        --     --
20    run 19 clone, block 942b9a2  sign-off      +9.1      0         +4.4      0         0      15,867
20    run 19 clone, ECO 1 61599c7  sign-off      +8.2      0         +4.4      0         0      15,869
21    clean clone 22bccbd, block   sign-off      +9.1      0         +4.4      0         0      15,867
21    run 21, ECO 67900cc          sign-off      +8.0      0         +4.2      0         0      15,873
22    run 21 build, ECO 3fdc21a    sign-off      +8.0      0         +4.4      0         0      15,877
===== ============================ ============= ========= ========= ========= ========= ====== ==========

Run 06 tried the clock tree settings and the macro clock hook and was not
timed as a whole. From run 07 on, slack is with the built tree and hold is at
the fast corner. Run 08 is the detailed routing of run 07, and its DRC count
is the router's after its second pass, with the run not yet ended. The WNS
and TNS of run 03 are those of its database timed with the corrected
functional SDC. Run 04 was not timed beyond the early sign-off run, and run 05
changed only the power grid, whose worst static drop went from 8.06% to
2.97%.

Run 10's slack is sign-off's, extracted, in both modes, and its DRC count is
the router's after the two passes that the flow allows. Its area is the
placed cell area without fill and taps (11,760 um2) and the macros. Run 10b
is run 10's routed database taken through the ECO stage that extracts in a
session of its own, with part of sign-off run on it.

Run 14b took run 14's placed database through the clock tree stage again
with the macro clock hook of commit ``13a3da3`` and on to the global route;
its detailed route was cut off when its machine was shut down
(``runs/14b_macro_clocks.rst``). Run 15 is ``make signoff`` in a clean clone
of ``13a3da3`` to the routed database, continued at ``176c6dc`` by ``make
signoff-steps`` from the ECO stage on (``runs/15_release.rst``). Its slack is
sign-off's, extracted, in both modes; it failed sign-off's electrical check
on one net, and its area is the placed cell area without fill and taps
(11,087 um2) and the macros.

Run 16 is the release run of release 1.1: one ``make signoff`` on a clean
clone of commit ``42f3048``, whose resizer bounds every net to 64 loads,
from synthesis to the GDS, the views and their read-back, sign-off and the
own checks, followed by ``signoff run signoff/lnk_top.toml --release``
(``runs/16_release.rst``). Its slack is sign-off's, extracted, in both
modes, its DRC count the router's after its seventh and last pass, and its
area the placed cell area without fill and taps (11,185 um2) and the
macros.

Run 16b is a set of ECO stage sessions on copies of routed databases
(``runs/16b_eco_route.rst``): the cause of run 15's ECO route markers, on
run 15's database, and two cases of the stage of commit ``471eb85`` on run
16's, each with one line of the copied SDC changed. Its row is the case with
added cells, whose hold uncertainty was raised from 8 to 20 ps: slack from
the stage's own extraction under that uncertainty, and the router's markers
after its last pass.

Run 13 is run 11's global-routed database routed to the end on 14 threads
(no markers after seven passes), taken through the ECO stage of commit
``18e43b2`` (78 Vt swaps applied to the routed database as read), fill, the
GDS and one full sign-off run (``runs/13_closure.rst``). Its slack is
sign-off's, extracted, in both modes, its DRC count the router's after its
last pass, and its area the placed cell area without fill and taps and the
macros. Runs 13a and 13b were its first two ECO stages: 13a left 158 nets
without wires, and 13b, which routed them again, was stopped. Run 10's 16
open nets had the same cause as run 13a's, its ECO stage's swaps, and not
the router.

Run 14 is the release run of release 1.0: one ``make signoff`` on a clean
clone of commit ``f9ba0b3``, from synthesis to the GDS, the views and their
read-back, sign-off and the own checks, followed by ``signoff run
signoff/lnk_top.toml --release`` (``runs/14_release.rst``). It differs from
run 13 by the flow's slew margin alone. Its slack is sign-off's, extracted,
in both modes, its DRC count the router's after its seventh and last pass,
and its area the placed cell area without fill and taps and the macros.

Run 11's own route was stopped after two passes; run 13 routed its
database. Run 12a stopped in detailed routing and has no routed database.
Run 12a is recorded in run 11's record (section 5), and the ECO trials on a
copy of run 10's routed database in ``runs/11_eco.rst``.
The WNS and TNS of runs 11 and 12a are estimated from placement on the global-routed
database with ``test_mode`` and ``scan_en`` held low, as sign-off holds
them, because the flow's own figure (-3.1 ns) is on paths that only the flow
times (``runs/11_closure.rst``, section 6). Hold was not timed one corner at
a time, so it is left out. Their DRC count is the router's after its second
pass (run 11) and its first pass (run 12a), and their area is the cell
area at global routing and the macros.

Run 09's WNS is that of the flow after global routing, on a path from
``scan_en`` that only the flow times in the functional mode. With ``scan_en``
held at 0, as sign-off holds it, setup slack is +3.0 ps. Its DRC count is the
router's after its third pass, with the run not yet ended.

2 RTL freeze
============

The RTL is frozen at commit ``09085d5``, the RTL of runs 07 and 09 to 11.
No run called for an RTL change, and the rtl check's failure on run 09 was
cured in synthesis (run 10). From here on an RTL change needs a reason from a
report, a review or a failing test, given in its commit. The outline that
the frozen netlist gives at the 53% starting utilization of the scanned
netlist is listed below, from run 11.

=============================== ==================
Figure                          Value
=============================== ==================
Scanned cell area               10,362 um2
Macro area                      4,682 um2
Core                            191.92 x 147.15 um
Die, with a 1.9 um margin       195.76 x 151.42 um
Die area                        29,642 um2
=============================== ==================

Run 10 sized the core before the scan swap, which gave a die of 188.80 x
146.11 um (27,585 um2), about 7% smaller.

Run 17 is the first release run of release 1.2: one ``make signoff`` on a
clean clone of commit ``4adc583``, which rebuilt release 1.1's block and
made ECO 1 on its routed database (``runs/17_eco1.rst``). Its first row is
the block, which passed sign-off as in run 16. Its second is the ECO level,
which failed sign-off: its DRC count is the deck's corner spacing markers,
and its area is the placed cell area without fill and taps (11,187 um2) and
the macros.

Run 17b repeats run 17's ECO steps on its build at commit ``23558b6``, which
releases held nets over new cells and corrects three checks' inputs. It
failed sign-off on fewer checks, and its DRC count is again the deck's corner
spacing markers.

Run 18 is ``make eco1-signoff-steps`` on run 17's build at commit
``41b1140``, the third attempt at ECO 1's routing and equivalence misses
(``runs/18_eco1.rst``). It is not valid as a whole: an earlier make of the
same steps was still running in the same build folder, and the route was
killed after its seventh round. Its row carries no figure; its record keeps
the route's rounds, in which 21 markers between routed and held wires were
left after the seventh, and the latency check.

Run 19 is ``make signoff`` on a clean clone of commit ``2f9744d`` on a new
machine, which rebuilt release 1.1's routed database (its DRC count is the
router's after its last pass), and the ECO route of commit ``f321e33`` on a
copy of that database (``runs/19_eco1.rst``). The session ended before the
clone's later steps and the ECO's sign-off, so neither row has timing
figures; the record keeps the routed passes, two probes of how the router
reads a database, and the ECO route's rounds.

Run 20 continues run 19's clone (``runs/20_eco1.rst``). Its first row is
release 1.1's block at commit ``942b9a2``, rebuilt from the ECO stage to the
same database and signed off again, then through ``--release``. Its second
is ECO 1, routed at commit ``61599c7`` with the held nets' patches held,
which passed sign-off with 29 checks; its DRC count is the deck's on its
64 sampled windows. Neither row comes from one clean ``make signoff``.

Run 21 rebuilt release 1.1 by ``make gds`` on a clean clone of commit
``22bccbd`` on a new machine and signed it off again at ``dfd2691``, and laid
out the ECO patch of commit ``67900cc``, which adds the lane flush and the
ring reset mend to ECO 1 (``runs/21_eco1.rst``). The ECO level failed
sign-off on the parasitics of its new registers and on slew, capacitance and
port buffering, and its route needed the fix of ``dfd2691``. Neither row
comes from one clean ``make signoff``.

Run 22 laid out the same ECO patch again on run 21's build with the ECO
script of commit ``3fdc21a`` (``runs/22_eco1.rst``). Its sign-off at
``d4e712e`` failed only on the four pending rows, which then matched
nothing, and passed at ``f545819`` once they were removed. Its DRC count
is the deck's on its 64 sampled windows. A clean clone started beside it
as a release run lost its detailed route to the out-of-memory handler and
was stopped, so the row comes from no clean ``make signoff``.

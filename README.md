# Kamchatka-LNK

Kamchatka-LNK is the link layer of one x8 port of a coherent accelerator-attach
link, with 68-byte flits, CRC-16 and go-back-N replay. It sits between a PHY
that delivers one 32-bit word per lane on eight recovered clocks and a fabric
with 96-bit headers and 256-bit carriers. It is built flat as `lnk_top` in
ASAP7 at a 1.0 GHz core clock, with about 65,000 synthesized cells and ten
SRAM macros, by OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout of run 03](runs/03_placed.png)

The PHY lanes enter on the south edge on both sides of the PLL keep-out, the
fabric ports leave on the north edge, and the two replay macros stand on the
east and west edges.

## Status

The design is not signed off. The RTL is frozen at commit `09085d5`. The
specification, the testbench, the protocol models, the constraints of both
modes and the flow through global routing are complete, and CI holds them
through global placement. Run 09 took the design through the tree, hold
repair and global routing with no overflow, but its detailed route had not
ended when this version was written, so no routed database, GDS or full
sign-off run exists yet.

| Item | State |
| --- | --- |
| Specification, interface, review table, protocol models | closed |
| RTL, full size, `EB_DEPTH` 12 | frozen at `09085d5` |
| Testbench on RTL: 12 runs, coverage, mutants | closed, in CI |
| Gate simulation, synthesized and global-routed netlists | closed (24 of 24) |
| Constraints, floorplan, pins, macros, power grid, scan | closed through global route |
| Clock trees and hold repair | built, core_clk insertion 18 ps over its target |
| Detailed route, ECO stage, GDS, hand-off views | scripted, not yet completed |
| Full sign-off run in both modes | not run; the function group passes, rtl fails on the global-routed netlist |

## Targets and results

Each figure names the run that made it. The bench, coverage and mutant
figures are from a sign-off run on commit `ac0b0a9` (RTL `09085d5`), and the
layout figures from run 09 on the same RTL. Runs 03 and 07 are earlier
builds.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, lesser direction | at least 930 half-flits per 1,000 cycles | 937 | bench `workload`, `runs/signoff.csv` |
| Receive latency | at most 8 cycles | 7 | `make check-latency`, commit `a8260dd` |
| Transmit latency | at most 10 cycles | 8 | bench `latency`, `runs/signoff.csv` |
| Lost or corrupted flits with 4 ns skew, ±300 ppm, CRC errors, resets | none | none in 12 runs | bench, all runs |
| Skew at depths 12, 16 and 20 | 4, 8 and 12 ns | all pass | `make bench-depth` |
| Line and branch coverage | at least 90% | 99.3% and 99.0% | `signoff --only coverage`, in CI |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 and 18 | `signoff --only mutants`, in CI |
| Gate simulation, synthesized and global-routed netlists | every run from 4 starts | 24 of 24 | `signoff --only gatesim`, run 09 |
| Equivalence, global-routed against synthesized netlist | proved | 6 of 6 | `signoff --only equiv`, run 09 |
| Netlist against RTL | proved | fails (`signoff/pending`) | `signoff --only rtl`, run 09 |
| Structure and crossings | no unlisted latch or crossing | pass | `signoff --only structure,crossings`, run 09 |
| Placed setup slack, core_clk, slow corner, ideal clocks | at least -50 ps | +71.3 ps | runs/09 |
| Setup slack after the tree, slow, estimated wires | 0 | +1.8 ps | runs/09 |
| Hold slack after the tree, fast, estimated wires | 0 | +9.4 ps | runs/09 |
| Setup slack after global route, slow, `scan_en` held at 0 | 0 | +3.0 ps | runs/09 |
| PHY receive setup and hold from the lane clock pin | 0 | +10.1 ps hold, fast | `make check-phy-rx`, runs/09, estimated wires |
| core_clk insertion and skew, slow, estimated wires | 350 ps, 80 ps | 368.1 ps, 64.6 ps | `make check-clocks`, runs/09 |
| rx_clk insertion and skew, slow, estimated wires | 350 ps, 80 ps | 240.2 ps, 23.7 ps at most | `make check-clocks`, runs/09 |
| Starting utilization, core aspect | 53%, 1.3:1 | 53.2%, 1.302 | runs/09 |
| Static IR drop | at most 3% per rail | 2.97% with every M9 strap fed (estimate) | runs/05 |
| SLVT share, Gray pointer buses, scan shift, routed timing, DRC, LVS, IR at the bumps | sign-off and own checks | not run on a routed database | open |

The planned size of 50,000 cells was corrected to the synthesized count,
65,140 cells in run 09. Hold repair after the tree adds 8,835 buffers, one
for nearly every flop-to-flop scan shift path, which brings run 09 to 16,562
um2 of cells and macros after global routing.

## Open items

- Detailed routing of run 09 was in its fourth pass (2,413 markers after the
  third, 3,319 after the second) when this version was written. Each pass
  takes about an hour, most likely because the dense M5 straps put a via
  stack on every rail each 2.7 um. The ECO stage, fill, GDS, hand-off
  views, the full sign-off run in both modes and the own checks on the
  routed database are therefore open.
- `signoff --only rtl` fails on the global-routed netlist with 166 RTL and
  161 netlist registers unpartnered, although equiv and gate simulation pass
  (`signoff/pending`).
- core_clk insertion is 18 ps over its target at the slow corner with
  estimated wires (`signoff/pending`).
- The drop at the bump feed points (`signoff/lnk_top.power.toml`) has not
  been analysed. The 2.97% estimate fed every M9 strap.
- The mutant bar is met with no margin. Of the survivors, a reset
  synchronizer stage, two logic terms whose outputs nothing reads and a
  condition that holds only in the first cycle after reset were judged
  unobservable at the ports by reading the RTL, and two control survivors need
  runs longer than the bench allows.
- The own four-state check runs on the netlist, because Icarus cannot read
  the packed array parameters of the CRC units.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs `signoff run signoff/lnk_top.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement,
`signoff run --early` on the placed database and the floorplan check
`scripts/check_floorplan.tcl`. On a clean clone of commit `834a06e` with an
empty home folder, `.ci/run` ended with 4 passed and 0 failed in 38 minutes,
beside a detailed route on 12 threads.

| Command | What it does |
| --- | --- |
| `make ci` | the checks above, ending in a count of passed and failed steps |
| `make bench` | the 12 testbench runs on the RTL |
| `make bench-depth` | the testbench at `EB_DEPTH` 12, 16 and 20 at their tolerated skews |
| `make model` | both Murphi protocol models (outside CI) |
| `make place` | synthesis, floorplan, scan swap, placement and scan stitch |
| `make gds` | the flow to the routed, filled database and the GDS, with the ECO stage |
| `make views` | the hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC |
| `make checks` | the own checks: four-state, latency, Vt mix, clock trees, Gray buses, PHY receive |
| `make power-sources` | the bump feed points for sign-off's drop analysis, from the floorplan |
| `make check-faults` | every own check on a bad input, each expected to fail |
| `make signoff` | the whole flow from a clean build, sign-off and the own checks |

Only a `SIGNOFF PASS` from `signoff run signoff/lnk_top.toml` counts as
signed off. The project needs the installed `signoff` command, which is its
sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout's Python module for the layout picture, and Rumur from
Debian's packages for the protocol models.

## Documents

- `doc/specification.rst`: the design, flit format, protocol, budgets and floorplan.
- `doc/interface.rst`: ports, resets, ring frames and registers.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/protocol_models.rst`: the two Murphi models and their results.
- `runs/runs.rst`: the table of flow runs, with a record of each.

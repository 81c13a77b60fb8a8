# Kamchatka-LNK

Kamchatka-LNK is the link layer of one x8 port of a coherent accelerator-attach
link, with 68-byte flits, CRC-16 and go-back-N replay. It sits between a PHY
that delivers one 32-bit word per lane on eight recovered clocks and a fabric
with 96-bit headers and 256-bit carriers. It is built flat as `lnk_top` in
ASAP7 at a 1.0 GHz core clock, with about 65,000 synthesized cells and ten
SRAM macros, by OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed floorplan of run 11, cells shaded by unit](runs/11_floorplan.png)

The PHY lanes enter on the south edge on both sides of the PLL keep-out and
feed the elastic buffers along that edge. Received traffic climbs the west
half through alignment, CRC and the receive queues to the fabric receive
pins on the north edge, and fabric traffic comes down the east half through
the transmit queues, packing, replay and the transmit gearbox to the lanes.
The two replay macros stand on the east and west edges and the four pairs of
data buffer macros under the fabric pins. The routed layout of run 10 is in
`runs/10_routed.png`.

## Status

The design is not signed off, and release 1.0 has not been made. The RTL is
frozen at commit `09085d5`. The last routed database and the last full
sign-off run are run 10's (flow of commit `ee745e0`, SIGNOFF FAIL with 21
checks passed, `runs/signoff.csv`). Run 11 rebuilt the design with the flow
of commit `188a88a`: the core is now sized with the scan flops counted, the
chains are stitched again by clock leaf after the tree, slow clock leaves
are split, `test_mode` and every scan input are buffered, and the router
runs without a cap. Its router still left 28,288 markers after the first
pass and 3,006 after the second, about as many as run 10's, so the route was
stopped and the run went back to placement (`runs/11_closure.rst`). Run 12a
placed the same floorplan at a density of 0.50 in place of 0.62, which cut
the local pin density by a fifth but the router's first-pass markers only
from 28,288 to 25,820 and its time by 8%. Figures below come from run 10
unless another run is named.

| Item | State |
| --- | --- |
| Specification, interface, review table, protocol models | closed |
| RTL, full size, `EB_DEPTH` 12 | frozen at `09085d5` |
| Testbench on RTL: 12 runs, coverage, mutants | closed, in CI |
| Netlist against RTL (rtl check) | passes on run 10 and on run 11's global-routed netlist |
| Constraints, floorplan, pins, macros, power grid, scan | closed; outline of run 11 |
| Clock trees and hold repair | closed; chains by leaf cut the hold buffers from 8,467 to 2,134 after the tree (run 11) |
| Detailed route | open: about 3,000 markers after two passes of about an hour each (runs 10, 11) |
| ECO stage | can add and resize cells (`runs/11_eco.rst`), not yet shown on the block |
| Fill, GDS, hand-off views and their read-back | built and read back on run 10 (`runs/10_views.rst`) |
| Integration notes | `doc/integration.rst`, figures of runs 10 and 11 |
| Full sign-off run in both modes | made on run 10, misses listed below |

## Targets and results

Each figure names the run that made it. Run 10 is the flow of commit
`ee745e0` and run 11 that of commit `188a88a`, both on the RTL of
`09085d5`. Run 10's sign-off figures come from one full run, `signoff run
signoff/lnk_top.toml --record` (`runs/signoff.csv`), which gave SIGNOFF
FAIL with 21 checks passed.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, lesser direction | at least 930 half-flits per 1,000 cycles | 937 | bench `workload`, run 10 sign-off |
| Receive latency | at most 8 cycles | 7 | `make check-latency`, run 11 |
| Transmit latency | at most 10 cycles | 8 | bench `latency`, run 10 sign-off |
| Lost or corrupted flits with 4 ns skew, ±300 ppm, CRC errors, resets | none | none in 12 runs | bench, all runs |
| Line and branch coverage | at least 90% | 99.3% and 99.0% | run 10 sign-off, in CI |
| Mutants caught, all and control | 85% and 70% | 90.0% and 95.0% | sign-off `--only` run on commit `93f47ca`, in CI |
| Gate simulation, synthesized and routed netlists | every run from 4 starts | 24 of 24 | run 10 sign-off; run 11's global-routed netlist |
| Equivalence and netlist against RTL | proved | pass (64 of 47,452 rtl points on random cycles) | run 10 sign-off; run 11's global-routed netlist passes both |
| Structure and crossings | no unlisted latch or crossing | pass | run 10 sign-off; run 11's global-routed netlist |
| Setup slack, both modes, extracted | 0 | +17.2 ps (func, slow) | run 10 sign-off |
| Hold slack, both modes, extracted | 0 | +2.9 ps (fast) | run 10 sign-off |
| core_clk insertion and skew, slow, extracted | 350 ps, 80 ps | 304.0 ps, 67.3 ps | `make check-clocks`, run 10 |
| rx_clk insertion and skew, slow, extracted | 350 ps, 80 ps | 200.2 ps, 21.0 ps at most | `make check-clocks`, run 10 |
| Clock slew at register pins | 60 ps | 66.9 ps on 8 pins (fails) | run 10 sign-off |
| Data slew | Liberty's and the SDC's | 43 pins over (fails) | run 10 sign-off |
| Gray pointer buses, delay and bit skew, extracted | 700 ps, 120 ps | 124.6 ps, 27.5 ps (slow); 62.1 ps, 13.2 ps (fast) | `make check-gray`, `runs/10_gray_bus.rpt` |
| SLVT share of cells | at most 32% | 14.6% | `make check-vt`, run 10 |
| Static IR drop at the bumps | at most 3% per rail | 2.69% VDD, 2.86% VSS | run 10 sign-off |
| Power, workload, typical corner | none | 114.1 mW (72.5 mW of it the macros) | run 10 sign-off |
| PHY receive setup and hold from the lane clock pin, extracted | 0 | +329.8 ps setup (slow), +11.9 ps hold (fast) | `make check-phy-rx`, run 10 |
| Control outputs known after reset, four-state | all | 15 of 15, synthesized netlist | `make check-four-state`, run 11 |
| Scan shift through every chain | every chain | 16 of 16 chains, stitched by clock leaf | `scripts/scan_shift_sim.py`, run 11 global-routed database |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | 8 of 8 on the placed database, starting utilization 53.27% | run 11 |
| Routing, DRC, LVS | clean | 2,624 routing items, 46 DRC markers, 127 shorts, 16 opens (fail) | run 10b, `signoff/pending` |
| Outline at 53% starting utilization of the scanned netlist | die area at most 29,700 um2 | 195.76 x 151.42 um, 29,642 um2 | run 11, floorplan check |

In run 10, cell area was 11,760 um2 without fill and taps, 63.2% of the
smaller core with the macros, and hold repair added about 8,500 buffers. In
run 11 the cell area at global route is 11,100 um2, 55.9% of the core, with
2,200 hold buffers.

## Open items

- Detailed routing is open. Each of the router's first two passes takes
  about an hour on 10 or 12 threads and leaves about 28,000 and then 3,000
  markers (runs 10 and 11). Cutting 6,500 cells and 13,000 pins and
  enlarging the core did not change that, because the placer packs every
  region to the same local density (`PLACE_DENSITY` 0.62), so the pins per
  um2 where the cells stand did not fall. A lower density (run 12a) took
  only 9% off the first pass's markers, so the local density is not the
  main cause either. The M2 markers also follow the M2 load, which the next
  trial moves up with a larger reserve on M2 and M3 (`runs/11_closure.rst`,
  section 5). Run 10's routed database keeps 16 open nets and 127 shorts,
  and routing, DRC, LVS and parasitics fail on it.
- The ECO stage can now add and resize cells. Run 10's million router
  faults came from extracting parasitics in the session that then routed,
  which rewrote every wire and dropped the router's patches, not from the
  edits (`runs/11_eco.rst`). The stage locks unchanged cells while it
  legalizes and counts the nets and markers around its router pass. It was
  shown adding 19 hold buffers on a small block, where it also rerouted 38
  untouched neighbours, and a routed cell addition on `lnk_top` has not yet
  been made, since one router pass over the block needs about 27 GB.
- The flow's own setup figure reads about -3.1 ns after the tree, on 18
  paths to the ring outputs (run 11). The flow bounds the free `test_mode`,
  and the reset ports behind the bypass that it opens, by 1 ns, which
  against the ring outputs' 4 ns output delay gives a negative requirement.
  Sign-off holds `test_mode` low and sees no such path, and the ECO stage
  repairs as sign-off times. Ending the bounds at the registers also
  changes the reset ports' constraint that sign-off reads, so it was left
  for the next run. The timing-driven placer saw the same figure.
- Mutants: 90.0% of all and 95.0% of control mutants are caught (sign-off
  `--only` run on commit `93f47ca`), against 85% and 70%. Full-window
  replays in the `replays` run and lane resets released as a marker
  arrives in the `lane_reset` run now catch a replay kind mutant and a lane
  reset synchronizer mutant that survived run 10. Of the four survivors,
  `kind_init` in `lnk_rx_unpack` feeds only `rx_event.live`, which the
  transmit side reads for idle flits alone, where `kind_init` is 0, and the
  test `slot == SLOT_FILL` in the transmit gearbox holds whenever
  `fill_left` does, so both mutants are equivalent. Both terms are read, so
  the RTL keeps them. The reset of `read_count_seen` in the elastic buffer
  counts only after a write-side reset of one lane clock edge, which needs
  a core reset pulse that no core clock edge samples, and a skip counted as
  lost at a full buffer differs only in the cycle before a stalled buffer
  drains, where the next word overflows the buffer in the design as well.
- The own four-state check runs on the synthesized netlist, because Icarus
  cannot read the packed array parameters of the CRC units.
- The macros are modelled by the kit's fakeram views with typical timing
  only, so their power and the drop they cause are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs `signoff run signoff/lnk_top.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement,
`signoff run --early` on the placed database and the floorplan check
`scripts/check_floorplan.tcl`. On a clean clone of commit `726bdec` with an
empty home folder, `.ci/run` ended with 4 passed and 0 failed in 34 minutes
on an otherwise idle machine, 14 minutes over the 20-minute aim, about half of it
synthesis and placement of the full block.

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

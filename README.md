# Kamchatka-LNK

Kamchatka-LNK is the link layer of one x8 port of a coherent accelerator-attach
link, with 68-byte flits, CRC-16 and go-back-N replay. It sits between a PHY
that delivers one 32-bit word per lane on eight recovered clocks and a fabric
with 96-bit headers and 256-bit carriers. It is built flat as `lnk_top` in
ASAP7 at a 1.0 GHz core clock, with about 65,000 synthesized cells and ten
SRAM macros, by OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed floorplan of run 16, the release run, cells shaded by unit](runs/16_floorplan.png)

The PHY lanes enter on the south edge on both sides of the PLL keep-out and
feed the elastic buffers along that edge. Received traffic climbs the west
half through alignment, CRC and the receive queues to the fabric receive
pins on the north edge, and fabric traffic comes down the east half through
the transmit queues, packing, replay and the transmit gearbox to the lanes.
The two replay macros stand on the east and west edges and the four pairs of
data buffer macros under the fabric pins. The routed layout of run 16 is in
`runs/16_routed.png`.

## Status

Release 1.1 is the design at commit `42f3048`: RTL frozen at `09085d5`, the
flow last changed in `42f3048`. Its release run, run 16, is one `make
signoff` on a clean clone of that commit, with `build/` linked to an empty
folder (`runs/16_release.rst`): the flow rebuilt the block from synthesis to
the GDS in 1 h 41 min, detailed routing ended with no marker after seven
passes, the ECO stage found no violation and kept the routed database, the
views read back clean in all six sessions, `signoff run
signoff/lnk_top.toml --record` gave **SIGNOFF PASS** with 27 checks passed,
no pending row and the rest not applicable (`runs/signoff.csv`), and every
own check passed: `make signoff` ended with 0 of its 7 steps failed, in
2 h 16 min 39 s. `signoff run signoff/lnk_top.toml --release` on the same
build then gave **SIGNOFF PASS** under the release bars, with 28 checks
passed, the record check among them, matching all 16 figures of
`runs/signoff.csv`. Figures below come from run 16.

The current commit adds, after release 1.1, two ECO stage fixes that run 16
did not reach, since its ECO stage changed nothing (commit `471eb85`,
`runs/16b_eco_route.rst`): the stage's route takes the clock trees'
non-default rules off for its route and puts them back, and its swap
session reads escaped instance names whole. They were shown on copies of
run 16's routed database, 378 added hold buffers routed with no marker
left in four passes and 27 Vt swaps applied with every wire kept, but
no `make signoff` has run at the current commit. Every other commit after
`42f3048` changes only records and documents.

Release 1.1 differs from release 1.0 (commit `f9ba0b3`, run 14,
`runs/14_release.rst`) by three flow changes: the clock tree hook places
each macro clock by its predicted lead (`13a3da3`), which closes release
1.0's one own miss, a macro clock pin 10.7 ps late at the fast corner; the
ECO stage swaps a clock gate whose enable misses setup to its SLVT flavour
(`595f796`, `176c6dc`); and the resizer bounds every net to 64 loads
(`42f3048`), which closes run 15's slew miss, one net of 110 loads at
0.343 ns against 0.32 ns (`runs/15_release.rst`).

| Item | State |
| --- | --- |
| Specification, interface, review table, protocol models | closed |
| RTL, full size, `EB_DEPTH` 12 | frozen at `09085d5` |
| Testbench on RTL: 12 runs, coverage, mutants | closed, in CI |
| Netlist against RTL (rtl, equiv, gatesim) | pass, run 16 sign-off |
| Constraints, floorplan, pins, macros, power grid, scan | closed; outline of run 11, rebuilt in run 16 |
| Clock trees and hold repair | closed: every macro clock pin 24.3 ps or more ahead of its feeding registers at both corners (run 16) |
| Data slew | closed: the resizer bounds every net to 64 loads; worst 0.268 ns against 0.32 ns (run 16) |
| Detailed route | closed: 28,063 markers after the first pass, none after the seventh, 1 h 1 min on 14 threads (run 16) |
| ECO stage | Vt swaps applied to the routed database as read, every wire kept (runs 13c, 15, 16b); run 16 met timing at the stage and kept its routed database; added cells route their nets again with no marker left: 378 hold buffers on a copy of run 16's database, 0 markers after four passes in 12 min (run 16b, current commit, not in release 1.1) |
| Fill, GDS, hand-off views and their read-back | closed: built by run 16, all six read-back sessions pass |
| Integration notes | `doc/integration.rst`, figures of runs 11 and 16 |
| Full sign-off run in both modes | closed: run 16, SIGNOFF PASS, and `--release` PASS |
| Release 1.1 | commit `42f3048`, run 16 (`runs/16_release.rst`) |

## Targets and results

Each figure names the run that made it. Run 16 is the release run, `make
signoff` on a clean clone of commit `42f3048`. Its sign-off figures come from
`signoff run signoff/lnk_top.toml --record` (`runs/signoff.csv`), and the own
checks ran on its routed database with sign-off's extracted parasitics.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, lesser direction | at least 930 half-flits per 1,000 cycles | 937 | bench `workload`, run 16 sign-off |
| Receive latency | at most 8 cycles | 7 | `make check-latency`, run 16 |
| Transmit latency | at most 10 cycles | 8 | `make check-latency`, run 16 |
| Lost or corrupted flits with 4 ns skew, ±300 ppm, CRC errors, resets | none | none in 12 runs | bench, all runs |
| Line and branch coverage | at least 90% | 99.3% and 99.0% | run 16 sign-off, in CI |
| Mutants caught, all and control | 85% and 70% | 90.0% and 95.0% | run 16 sign-off, in CI |
| Gate simulation, synthesized and routed netlists | every run from 4 starts | 24 of 24 | run 16 sign-off |
| Equivalence and netlist against RTL | proved | pass; in the rtl check 64 of 47,452 compare points rest on 20,000 random cycles, not on a proof | run 16 sign-off |
| Structure and crossings | no unlisted latch or crossing | pass | run 16 sign-off |
| Setup slack, both modes, extracted | 0 | +9.1 ps (func, slow) | run 16 sign-off |
| Hold slack, both modes, extracted | 0 | +4.4 ps (fast) | run 16 sign-off |
| core_clk insertion and skew, slow, extracted | 350 ps, 80 ps | 331.5 ps, 71.2 ps | `make check-clocks`, run 16 |
| rx_clk insertion and skew, slow, extracted | 350 ps, 80 ps | 206.4 ps, 24.4 ps at most | `make check-clocks`, run 16 |
| Macro clock pins ahead of their feeding registers | 0 to 100 ps, both corners | 36.4 to 55.9 ps (slow), 24.3 to 44.1 ps (fast) | `make check-clocks`, run 16 |
| Clock slew at register pins | 60 ps | 58.11 ps at most | run 16 sign-off |
| Data slew | Liberty's and the SDC's | 0 pins over; worst 0.267 ns (slow), 0.268 ns (fast) against 0.32 ns | run 16 sign-off |
| Gray pointer buses, delay and bit skew, extracted | 700 ps, 120 ps | 139.8 ps, 27.1 ps (slow); 69.5 ps, 13.4 ps (fast) | `make check-gray`, `runs/16_gray_bus.rpt` |
| SLVT share of cells | at most 32% | 15.9% | `make check-vt`, run 16 |
| Static IR drop at the bumps | at most 3% per rail | 2.61% VDD, 2.49% VSS | run 16 sign-off |
| Power, workload, typical corner | none | 114.3 mW | run 16 sign-off |
| PHY receive setup and hold from the lane clock pin, extracted | 0 | +333.6 ps setup (slow), +14.1 ps hold (fast) | `make check-phy-rx`, run 16 |
| Control outputs known after reset, four-state | all | 15 of 15, synthesized netlist | `make check-four-state`, run 16 |
| Scan shift through every chain | every chain | 16 of 16 chains | `scripts/scan_shift_sim.py`, run 16 routed database |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | 8 of 8 on the routed database | run 16 |
| Routing, DRC, LVS | clean | pass: no open net, no rule item, deck on 64 of 320 windows, LVS traced clean | run 16 sign-off |
| Outline at 53% starting utilization of the scanned netlist | die area at most 29,700 um2 | 195.76 x 151.42 um, 29,642 um2 | run 16 |

In run 16 the cell area is 11,185 um2 without fill and taps; with the
macros' 4,682 um2 it fills 56.2% of the 28,240 um2 core, with 1,975 hold
buffers from the tree stage and 83 from global routing, against 11,760 um2, 63.2% of a 7% smaller core and
about 8,500 hold buffers in run 10.

## Open items

- The ECO stage's route: the router reads the clock trees' non-default
  rules differently on wires read from the database than on its own
  (1,898 spacing markers on clock nets against none), so the stage takes the
  rules off for its route (`runs/16b_eco_route.rst`). A clock net that an
  ECO routes again is therefore routed to the default spacing, and the
  router's behaviour is worked around, not explained. Release 1.1's swap
  session also stopped (`FLW-0961`) on a swap of any instance whose name
  has escaped brackets, such as a clock gate of `u_tx_hdrq`. Both fixes are
  at the current commit and were shown on copies of run 16's database;
  release 1.1 has the stage without them, which its build did not need.
- The flow's wire model reads less resistance than sign-off's extraction:
  run 15's placement estimate gave `net8603` 0.163 ns of slew at the slow
  corner where extraction gave 0.332 ns, for nearly the same wire
  capacitance. The slew margin of 20% and the bound of 64 loads a net cover
  it in run 16 (worst 0.268 ns); the model was not fitted to the
  extraction.
- The worst setup paths start at ports: in run 16 `fab_tx_data_valid`
  through the transmit data buffer's write enable tree, one stage of which
  is a buffer of the load bound, to `u_tx_databuf.write_data[221]`, meets
  by 9.1 ps. Clock gates are clocked about 170 ps before the registers they
  gate while a port budget counts from the registers' mean arrival, so
  port-driven gate enables are tight as well; the ECO stage swaps a gate
  whose enable misses to SLVT, which run 16 did not need.
- `core_clk` insertion at the slow corner is 331.5 ps against 350 ps in run
  16 (319.8 ps in run 15), with a skew of 71.2 ps against 80 ps (78.2 ps in
  run 15). In run 15 the earliest register clock pins were those of the
  receive data buffer's skid registers behind their clock gate; the tree's
  balance of gated against free branches is not tuned.
- Clock slew at the register pins is 58.11 ps against 60 ps in run 16.
- Hold at the fast corner is +4.4 ps, on a scan input in `u_rx_hdrq`. The
  block's hold can read a few picoseconds worse in the accelerator's flat
  timing than alone, so the integration must time this block's ports and
  macro inputs flat.
- The clean clone of the release run had no lock folder beside it, so its
  lock check was not applicable; `signoff lock` in the working checkout
  passed on the same limits file.
- The ECO stage's swaps are chosen in the resizer's incremental global
  route, which destroys the routed wires of every net on a swapped cell,
  and are then applied to a fresh copy of the routed database
  (`flow/eco_swaps.tcl`, with a bad-input case in
  `tests/cases/eco_swaps_lost_wire.sh`). Run 10's 16 open nets, which its
  records put down to the capped route, had this cause: all 16 connect to
  one of its 7 swapped cells.
- The flow's own setup figure reads about -3.1 ns on paths to the ring
  outputs, from its bound on the free `test_mode` and the reset ports
  behind its bypass. Sign-off and the ECO stage hold `test_mode` low and
  see no such path. The timing-driven placer saw the same figure.
- Mutants: of the survivors, `kind_init` in `lnk_rx_unpack` feeds only
  `rx_event.live`, which the transmit side reads for idle flits alone,
  where `kind_init` is 0, and the test `slot == SLOT_FILL` in the transmit
  gearbox holds whenever `fill_left` does, so both mutants are equivalent.
  Both terms are read, so the RTL keeps them. The reset of
  `read_count_seen` in the elastic buffer counts only after a write-side
  reset of one lane clock edge, which needs a core reset pulse that no core
  clock edge samples, and a skip counted as lost at a full buffer differs
  only in the cycle before a stalled buffer drains, where the next word
  overflows the buffer in the design as well.
- The own four-state check runs on the synthesized netlist, because Icarus
  cannot read the packed array parameters of the CRC units.
- The macros are modelled by the kit's fakeram views with typical timing
  only, so their power, the drop they cause and the paths through them are
  estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the flow through global placement, `signoff run --early`
on the placed database, the floorplan check `scripts/check_floorplan.tcl`
and the case `tests/cases/icg_scan_enable_held.sh`, with `signoff run
signoff/lnk_top.toml --only lock,design,bench,coverage,mutants` beside them
on 6 threads in a folder of its own. On a clean clone of commit `471eb85`
with an empty home folder, `.ci/run` ended with 5 passed and 0 failed in
11 min 28 s (688 s), on an otherwise idle machine. The commits after
`471eb85` change only records and documents. The aim is 20 minutes.

| Command | What it does |
| --- | --- |
| `make ci` | the checks above, ending in a count of passed and failed steps |
| `make bench` | the 12 testbench runs on the RTL |
| `make bench-depth` | the testbench at `EB_DEPTH` 12, 16 and 20 at their tolerated skews |
| `make model` | both Murphi protocol models (outside CI) |
| `make place` | synthesis, floorplan, scan swap, placement and scan stitch |
| `make gds` | the flow to the routed, filled database and the GDS, with the ECO stage |
| `make views` | the hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC |
| `make check-views` | each view read back in OpenROAD or OpenSTA, a session each |
| `make check-views-fault` | the read-back on a SPEF without one net, expected to fail, and the shift sessions' clock gate case |
| `make checks` | the own checks: four-state, latency, Vt mix, clock trees, Gray buses, PHY receive |
| `make power-sources` | the bump feed points for sign-off's drop analysis, from the floorplan |
| `make check-faults` | every own check on a bad input, each expected to fail |
| `make signoff` | the whole flow from a clean build, the views, sign-off and the own checks |
| `make signoff-steps` | the same steps on the build as it stands, redoing only the stages whose inputs changed |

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

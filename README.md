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
data buffer macros under the fabric pins. The routed layout of run 13 is in
`runs/13_routed.png`.

## Status

The design is not signed off, and release 1.0 has not been made. The RTL is
frozen at commit `09085d5`. Run 13 is the first run routed to the end: run
11's global-routed database (flow of commit `188a88a`) detailed-routed to
zero router markers in seven passes on 14 threads, through the ECO stage of
commit `18e43b2`, fill and the GDS. Its full sign-off run, `signoff run
signoff/lnk_top.toml --record` on commit `068040b` with no pending rows,
gave SIGNOFF FAIL with 27 checks passed and electrical alone failed (`runs/signoff.csv`, `runs/13_closure.rst`). Routing, DRC,
LVS, parasitics, clocks and timing in both modes now pass; electrical fails
on 84 pins of slew on two high-fanout nets and one port, listed in
`signoff/pending`. No `make signoff` from a clean checkout was run: it
rebuilds from synthesis to the GDS in about four hours (2.5 of them detailed routing) before sign-off, which did not fit
the session beside run 13. Figures below come from run 13 unless another run
is named.

| Item | State |
| --- | --- |
| Specification, interface, review table, protocol models | closed |
| RTL, full size, `EB_DEPTH` 12 | frozen at `09085d5` |
| Testbench on RTL: 12 runs, coverage, mutants | closed, in CI |
| Netlist against RTL (rtl, equiv, gatesim) | pass, run 13 sign-off |
| Constraints, floorplan, pins, macros, power grid, scan | closed; outline of run 11 |
| Clock trees and hold repair | closed; chains by leaf cut the hold buffers from 8,467 to 2,134 after the tree (run 11) |
| Detailed route | closed: 28,288 markers after the first pass, none after the seventh, 2 h 28 min on 14 threads (run 13) |
| ECO stage | Vt swaps applied to the routed database as read, every wire kept (run 13c); cell additions route again the touched nets (shown on a small block, `runs/11_eco.rst`) |
| Fill, GDS, hand-off views and their read-back | built from run 13; read-back passes layout, netlist and both functional timing sessions, and fails the two shift sessions on the kit's Liberty `when` conditions (`runs/13_closure.rst`, section 6) |
| Integration notes | `doc/integration.rst`, figures of runs 10, 11 and 13 |
| Full sign-off run in both modes | run 13: SIGNOFF FAIL, 27 checks passed, electrical failed |

## Targets and results

Each figure names the run that made it. Run 13 is run 11's database (flow
of commit `188a88a`, RTL `09085d5`) routed and finished by the flow of
commit `18e43b2`. Its sign-off figures come from one full run, `signoff run
signoff/lnk_top.toml --record` (`runs/signoff.csv`), and the own checks ran
on its routed database with sign-off's extracted parasitics.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, lesser direction | at least 930 half-flits per 1,000 cycles | 937 | bench `workload`, run 13 sign-off |
| Receive latency | at most 8 cycles | 7 | `make check-latency`, run 13 |
| Transmit latency | at most 10 cycles | 8 | `make check-latency`, run 13 |
| Lost or corrupted flits with 4 ns skew, ±300 ppm, CRC errors, resets | none | none in 12 runs | bench, all runs |
| Line and branch coverage | at least 90% | 99.3% and 99.0% | run 13 sign-off, in CI |
| Mutants caught, all and control | 85% and 70% | 90.0% and 95.0% | run 13 sign-off, in CI |
| Gate simulation, synthesized and routed netlists | every run from 4 starts | 24 of 24 | run 13 sign-off |
| Equivalence and netlist against RTL | proved | pass | run 13 sign-off |
| Structure and crossings | no unlisted latch or crossing | pass | run 13 sign-off |
| Setup slack, both modes, extracted | 0 | +15.8 ps (func, slow) | run 13 sign-off |
| Hold slack, both modes, extracted | 0 | +5.8 ps (fast) | run 13 sign-off |
| core_clk insertion and skew, slow, extracted | 350 ps, 80 ps | 314.9 ps, 57.2 ps | `make check-clocks`, run 13 |
| rx_clk insertion and skew, slow, extracted | 350 ps, 80 ps | 205.1 ps, 22.8 ps at most | `make check-clocks`, run 13 |
| Clock slew at register pins | 60 ps | pass | run 13 sign-off |
| Data slew | Liberty's and the SDC's | 84 pins over, worst 0.350 ns against 0.32 ns (fails) | run 13 sign-off |
| Gray pointer buses, delay and bit skew, extracted | 700 ps, 120 ps | 140.2 ps, 23.2 ps (slow); 69.5 ps, 14.1 ps (fast) | `make check-gray`, `runs/13_gray_bus.rpt` |
| SLVT share of cells | at most 32% | 16.0% | `make check-vt`, run 13 |
| Static IR drop at the bumps | at most 3% per rail | 2.61% VDD, 2.49% VSS | run 13 sign-off |
| Power, workload, typical corner | none | 114.1 mW | run 13 sign-off |
| PHY receive setup and hold from the lane clock pin, extracted | 0 | +327.5 ps setup (slow), +14.0 ps hold (fast) | `make check-phy-rx`, run 13 |
| Control outputs known after reset, four-state | all | 15 of 15, synthesized netlist | `make check-four-state`, run 13 |
| Scan shift through every chain | every chain | 16 of 16 chains | `scripts/scan_shift_sim.py`, run 13 routed database |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | 8 of 8 on the routed database | run 13 |
| Routing, DRC, LVS | clean | pass: no open net, no rule item, deck on 64 of 320 windows, LVS traced clean | run 13 sign-off |
| Outline at 53% starting utilization of the scanned netlist | die area at most 29,700 um2 | 195.76 x 151.42 um, 29,642 um2 | run 13 |

In run 13 the cell area is 11,100 um2 without fill and taps, 56.3% of the core
with the macros, with 2,200 hold buffers, against 11,760 um2, 63.2% of a 7%
smaller core and about 8,500 hold buffers in run 10.

## Open items

- Electrical: 84 pins over the 0.32 ns slew limit at the slow corner,
  worst 0.350 ns. 66 are loads of `net8136` and 17 of `net6572`, each
  driven by one BUFx10 that placement's repair inserted for 112 and 84
  loads; the repair sized them by estimated wires with no slew margin and
  no fanout limit, and the routed wires gave more. The last is the
  `scan_out[8]` port buffer (BUFx2). The fix, a slew margin and a fanout
  limit in the flow's repair or buffers added by the ECO stage, needs the
  touched nets routed again and was not made in run 13. Run 10's 43 slew
  misses, on the unbuffered `test_mode` fanout, are gone.
- No `make signoff` from a clean checkout has been run, and release 1.0 was
  not made, so the release record of the integration issue is open.
- The ECO stage's swaps are chosen in the resizer's incremental global
  route, which destroys the routed wires of every net on a swapped cell,
  and are then applied to a fresh copy of the routed database
  (`flow/eco_swaps.tcl`, with a bad-input case in
  `tests/cases/eco_swaps_lost_wire.sh`). Run 10's 16 open nets, which its
  records put down to the capped route, had this cause: all 16 connect to
  one of its 7 swapped cells. An ECO that adds cells routes again the
  touched nets, which costs a router pass over the block (about 50 minutes
  here), and has not been run on `lnk_top`.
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
on the placed database and the floorplan check `scripts/check_floorplan.tcl`,
with `signoff run signoff/lnk_top.toml --only
lock,design,bench,coverage,mutants` beside them on 6 threads in a folder of
its own. On a clean clone of commit `61f64d0` with an empty home folder,
`.ci/run` ended with 4 passed and 0 failed in 24 min 40 s, of which the
flow through global placement took most; a sign-off run on 8 threads
shared the machine for its last 12 minutes. The aim is 20 minutes.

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
| `make signoff` | the whole flow from a clean build, the views, sign-off and the own checks |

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

# Kamchatka-LNK

Kamchatka-LNK is the link layer of one x8 port of a coherent accelerator-attach
link, with 68-byte flits, CRC-16 and go-back-N replay. It sits between a PHY
that delivers one 32-bit word per lane on eight recovered clocks and a fabric
with 96-bit headers and 256-bit carriers. It is built flat as `lnk_top` in
ASAP7 at a 1.0 GHz core clock, with about 65,000 synthesized cells and ten
SRAM macros, by OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed floorplan of run 14, the release run, cells shaded by unit](runs/14_floorplan.png)

The PHY lanes enter on the south edge on both sides of the PLL keep-out and
feed the elastic buffers along that edge. Received traffic climbs the west
half through alignment, CRC and the receive queues to the fabric receive
pins on the north edge, and fabric traffic comes down the east half through
the transmit queues, packing, replay and the transmit gearbox to the lanes.
The two replay macros stand on the east and west edges and the four pairs of
data buffer macros under the fabric pins. The routed layout of run 14 is in
`runs/14_routed.png`.

## Status

Release 1.0 is the design at commit `f9ba0b3`: RTL frozen at `09085d5`, the
flow last changed in `7c2faa9`. Its release run, run 14, is one `make
signoff` on a clean clone of that commit, with `build/` linked to an empty
folder (`runs/14_release.rst`): the flow rebuilt the block from synthesis to
the GDS in 2 h 14 min, detailed routing ended with no marker after seven
passes, the views read back clean in all six sessions, and `signoff run
signoff/lnk_top.toml --record` gave **SIGNOFF PASS** with 27 checks passed,
no pending row and the rest not applicable (`runs/signoff.csv`). `signoff
run signoff/lnk_top.toml --release` on the same build then gave **SIGNOFF
PASS** under the release bars, with 28 checks passed, the record check
among them, matching all 16 figures of `runs/signoff.csv`.

One own check misses, so `make signoff` ended with 1 of its 7 steps failed:
the macro clock lead of `make check-clocks` at the fast corner, where the
write clock of one receive data buffer macro arrives 10.7 ps after the
registers that feed it (open items). Every other own check passes. Figures
below come from run 14.

The current commit is not signed off. It carries two flow changes made
after release 1.0: the clock tree hook places each macro clock by its
predicted lead (commit `13a3da3`), and the ECO stage swaps a clock gate
whose enable misses setup to its SLVT flavour (commits `595f796` and
`176c6dc`). Run 15 built them (`runs/15_release.rst`): `make signoff` in a
clean clone of `13a3da3` to the routed database, then `make signoff-steps`
at `176c6dc` from the ECO stage on, not one `make signoff` at one commit.
Every own check passed, run 14's macro clock miss included (every macro
clock pin 25.1 ps or more ahead of its registers at both corners), setup
and hold slack rose to +14.7 and +3.9 ps, and `signoff run
signoff/lnk_top.toml --record` gave **SIGNOFF FAIL** on electrical alone:
33 of the 110 loads of one net read up to 0.343 ns of slew against 0.32 ns
(open items). `runs/signoff.csv` stays the record of run 14.

| Item | State |
| --- | --- |
| Specification, interface, review table, protocol models | closed |
| RTL, full size, `EB_DEPTH` 12 | frozen at `09085d5` |
| Testbench on RTL: 12 runs, coverage, mutants | closed, in CI |
| Netlist against RTL (rtl, equiv, gatesim) | pass, run 14 sign-off |
| Constraints, floorplan, pins, macros, power grid, scan | closed; outline of run 11, rebuilt in run 14 |
| Clock trees and hold repair | register trees closed; in release 1.0 one macro clock pin lags its feeding registers by 10.7 ps at the fast corner (open there), closed at the current commit by run 15 |
| Detailed route | closed: 28,493 markers after the first pass, none after the seventh, 1 h 17 min on 14 threads (run 14) |
| ECO stage | Vt swaps applied to the routed database as read, every wire kept (run 13c); run 14 met timing at the stage and kept its routed database; run 15 swapped one clock gate to SLVT, every wire kept; cell additions route again the touched nets (shown on a small block, `runs/11_eco.rst`); no slew repair on the routed database (open) |
| Fill, GDS, hand-off views and their read-back | closed: built by run 14, all six read-back sessions pass |
| Integration notes | `doc/integration.rst`, figures of runs 11 and 14 |
| Full sign-off run in both modes | closed for release 1.0: run 14, SIGNOFF PASS; current commit: run 15, SIGNOFF FAIL on electrical (open) |
| Release 1.0 | commit `f9ba0b3`, run 14 (`runs/14_release.rst`) |

## Targets and results

Each figure names the run that made it. Run 14 is the release run, `make
signoff` on a clean clone of commit `f9ba0b3`. Its sign-off figures come from
`signoff run signoff/lnk_top.toml --record` (`runs/signoff.csv`), and the own
checks ran on its routed database with sign-off's extracted parasitics.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, lesser direction | at least 930 half-flits per 1,000 cycles | 937 | bench `workload`, run 14 sign-off |
| Receive latency | at most 8 cycles | 7 | `make check-latency`, run 14 |
| Transmit latency | at most 10 cycles | 8 | `make check-latency`, run 14 |
| Lost or corrupted flits with 4 ns skew, ±300 ppm, CRC errors, resets | none | none in 12 runs | bench, all runs |
| Line and branch coverage | at least 90% | 99.3% and 99.0% | run 14 sign-off, in CI |
| Mutants caught, all and control | 85% and 70% | 90.0% and 95.0% | run 14 sign-off, in CI |
| Gate simulation, synthesized and routed netlists | every run from 4 starts | 24 of 24 | run 14 sign-off |
| Equivalence and netlist against RTL | proved | pass | run 14 sign-off |
| Structure and crossings | no unlisted latch or crossing | pass | run 14 sign-off |
| Setup slack, both modes, extracted | 0 | +9.6 ps (func, slow) | run 14 sign-off |
| Hold slack, both modes, extracted | 0 | +1.1 ps (fast) | run 14 sign-off |
| core_clk insertion and skew, slow, extracted | 350 ps, 80 ps | 322.7 ps, 61.0 ps | `make check-clocks`, run 14 |
| rx_clk insertion and skew, slow, extracted | 350 ps, 80 ps | 205.5 ps, 23.6 ps at most | `make check-clocks`, run 14 |
| Macro clock pins ahead of their feeding registers | 0 to 100 ps, both corners | 0.8 ps at least (slow); -10.7 ps at one pin (fast, fails) | `make check-clocks`, run 14 |
| Clock slew at register pins | 60 ps | pass | run 14 sign-off |
| Data slew | Liberty's and the SDC's | 0 pins over; worst 0.284 ns (slow), 0.292 ns (fast) against 0.32 ns | run 14 sign-off |
| Gray pointer buses, delay and bit skew, extracted | 700 ps, 120 ps | 135.8 ps, 24.2 ps (slow); 67.9 ps, 11.9 ps (fast) | `make check-gray`, `runs/14_gray_bus.rpt` |
| SLVT share of cells | at most 32% | 15.9% | `make check-vt`, run 14 |
| Static IR drop at the bumps | at most 3% per rail | 2.61% VDD, 2.49% VSS | run 14 sign-off |
| Power, workload, typical corner | none | 114.1 mW | run 14 sign-off |
| PHY receive setup and hold from the lane clock pin, extracted | 0 | +330.1 ps setup (slow), +14.4 ps hold (fast) | `make check-phy-rx`, run 14 |
| Control outputs known after reset, four-state | all | 15 of 15, synthesized netlist | `make check-four-state`, run 14 |
| Scan shift through every chain | every chain | 16 of 16 chains | `scripts/scan_shift_sim.py`, run 14 routed database |
| Floorplan and scan targets | `scripts/check_floorplan.tcl` | 8 of 8 on the routed database | run 14 |
| Routing, DRC, LVS | clean | pass: no open net, no rule item, deck on 64 of 320 windows, LVS traced clean | run 14 sign-off |
| Outline at 53% starting utilization of the scanned netlist | die area at most 29,700 um2 | 195.76 x 151.42 um, 29,642 um2 | run 14 |

In run 14 the cell area is 11,120 um2 without fill and taps, 56.3% of the
core with the macros, with 2,270 hold buffers from the tree stage and 124
from global routing, against 11,760 um2, 63.2% of a 7% smaller core and
about 8,500 hold buffers in run 10.

## Open items

- Release 1.0's macro clock lead: `u_rx_databuf.g_macro[2]`'s write clock
  pin arrives 10.7 ps after the mean of the 71 registers that feed it at
  the fast corner (0.8 ps ahead at the slow one), where the plan hangs
  every macro clock about 50 ps ahead. Sign-off's timing passes with it,
  the macro's hold included. The clock tree hook picked each macro's tree
  net by a buffer-to-macro delay measured on the net it chose before. The
  current commit predicts each candidate's lead from the distance and keeps
  each gate's best pick (`runs/14b_macro_clocks.rst`); in run 15 every
  macro clock pin leads by 33.0 to 63.1 ps (slow) and 25.1 to 41.6 ps
  (fast).
- Slew at the current commit: in run 15 one net, `net8603`, with 110 loads
  in an 18 x 8 um cluster near the east replay macro on one `BUFx10`, reads
  0.343 ns at the fast corner and 0.332 ns at the slow one against
  0.32 ns, on 33 and 24 pins. No swap or size of its driver brings it
  under, so the net must be split; the flow's repair, at 80% of the limit
  on estimated wires, passed it. Two splits in the ECO stage were tried
  and are not in the repository (`runs/15_release.rst`, section 5):
  `repair_design` in the stage's incremental global route stopped with
  RSZ-0074, and a split by `insert_buffer` took the pins under the limit
  but its route of the touched nets left about 1,900 metal spacing
  markers on M1 and M2 in two passes, as the stage's route of one resized
  cell had, and was stopped.
- Clock gate enables driven from ports are the block's worst setup paths:
  a gate is clocked about 170 ps before the registers it gates, and a port
  budget counts from their mean arrival. Run 15's route left
  `fab_rx_data_ready` to `u_rx_databuf.u_skid_gate` at -20.2 ps, which the
  ECO stage's SLVT swap of the gate closed, and the next such path,
  `fab_tx_hdr_valid` to `u_tx_hdrq.g_entry[14].u_gate`, meets by 14.7 ps.
  The enable logic of the first sits about 86 um from its gate; the
  placement is not changed for it.
- `core_clk` skew at the slow corner is 78.2 ps in run 15 against the
  80 ps limit (61.0 ps in run 14); its cause was not traced.
- Hold at the fast corner is +1.1 ps, at a data buffer macro input. The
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
  one of its 7 swapped cells. An ECO that adds cells routes again the
  touched nets, which costs a router pass over the block (about 50 minutes
  in run 13b). On `lnk_top` it ran once, in run 15's first ECO try: one
  inverter resized, 8 nets routed again, and the router's first pass over
  the block took 19 min 26 s and left 1,924 markers before the stage was
  stopped; that try is not carried to the end.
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
on 6 threads in a folder of its own. On a clean clone of commit `9c1cde4`
with an empty home folder, `.ci/run` ended with 5 passed and 0 failed in
11 min 6 s (666 s), on an otherwise idle machine; on `640191b`, beside the
end of run 15's own checks and a scratch ECO session, it took 14 min 17 s.
The commits after `9c1cde4` change only this README. The aim is 20 minutes.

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

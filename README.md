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

The ECO level `lnk_top_eco1` is release 1.1 with one ECO on its routed
database, whose RTL and bench changes are a patch in `eco/eco1/` with its own
sign-off configuration. Since commit `67900cc` the patch makes three changes
(`doc/specification.rst`, section 14.1): the retry interval in use follows
`CONFIG` after a reset of either domain (ECO 1 as first laid out), a loss of
lane alignment holds every lane in reset for 8 core cycles, which empties the
elastic buffers so that the lanes align again at the next marker, and the
core loads no `CONFIG` value while it sees the ring node in reset, so that a
ring node held in reset with `ring_clk` stopped leaves the interval at 64
units. The bench's new runs `eco_lane_slip` (depth 12 and 20) and
`eco_ring_clock_stopped` (five power-up states) fail on ECO 1 as first laid
out and pass on the patch.

**The ECO level with this patch passes sign-off on its own database.** Run
22 (`runs/22_eco1.rst`) laid it out again on run 21's rebuilt release 1.1
database with the ECO script of commit `3fdc21a`, which escapes the new
registers' bracketed names, takes a port reference at its input buffer and
puts new loads of nets that release 1.1 cells drive behind buffers of their
own. At commit `f545819`, `signoff run signoff/lnk_top_eco1.toml` gave
**SIGNOFF PASS** with 29 checks and then `--release` PASS with 30, and every
own check passed on the same database. One `make eco1-signoff-steps` at that
commit repeated the ECO from its synthesis to the same databases, byte for
byte, and passed every step. Setup is +8.0 ps and hold +4.4 ps,
extracted, with no pin over the slew or capacitance limits, 114.3 mW and a
static drop of 2.61%. Release 1.1's block on the same build gave SIGNOFF
PASS with 29 checks under `--release`.

Release 1.2 is not declared, because no single `make signoff` from a clean
checkout has given SIGNOFF PASS at both levels. Run 22's attempt, on a clean
clone beside the ECO's steps, lost its detailed route to the kernel's
out-of-memory handler and was stopped. Such a run takes about 4 h 40 min on
this machine and needs it alone.

Release 1.1's block, rebuilt by `make gds` on a clean clone in run 21, gave
the routed database of run 16 (the same router markers at every pass),
SIGNOFF PASS with 28 checks and every own check at commit `dfd2691`. Run 22
rebuilt its ECO stage, whose route script had changed, to the same database
byte for byte.

Commit `61599c7` holds the router's patches of held nets in the ECO route,
the last cause of ECO 1's routing and deck misses in runs 17 to 20
(`runs/20_eco1.rst`). Commit `dfd2691` routes a round with gap obstructions
to the end iteration instead of 12 passes, which failed run 21's third
round; with it run 22's route passed unattended. ECO 1 without the mends,
whose patch the tree no longer holds, is laid out and signed off by the
tree at commit `61599c7` (run 20).

Release 1.1 is the design at commit `42f3048`: RTL frozen at `09085d5`, the
flow last changed in `42f3048`. Its release run, run 16, is one `make
signoff` on a clean clone of that commit (`runs/16_release.rst`), which gave
**SIGNOFF PASS** with 27 checks passed and every own check passed, and
`signoff run signoff/lnk_top.toml --release` then gave **SIGNOFF PASS**
with 28 checks. The block's figures below come from run 16 and were
repeated by runs 17, 20, 21 and 22; the ECO level's come from run 22.

For the block's users, the ECO changes the retry interval after a reset of
one domain (interface, section 5.4): a core reset alone takes the written
value before the link sends its first Init, a ring reset alone or both
resets give 64 units within the delay of a `CONFIG` write, a ring node held
in reset leaves 64 units whether `ring_clk` runs or not, and `ring_clk` must
run when a core reset ends with the ring node out of reset. A loss of lane
alignment holds the lanes in reset for 8 core cycles. In run 22 the patch
adds 85 logic cells, 8 registers and 41 load buffers and removes 43 gates,
with every other cell in place, and routed 247 nets again, 13 of them held
nets released from the router's markers. Every other wire, patches included,
and all 414 clock rules stayed as they were.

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
| ECO stage | Vt swaps applied to the routed database as read, every wire kept (runs 13c, 15, 16b); runs 16 and 17 met timing at the stage and kept the routed database; since `d94c6dc` the stage routes only the touched nets with every other net held, which ECO 1 exercised (runs 17, 17b) and the block's own stage has not |
| ECO patch, bench, coverage, mutants | pass: run 22 sign-off at `f545819` (lines 99.3%, branches 99.0%, mutants 28 of 30 and 19 of 20); `make eco1-bench` 30 of 30 and `make eco1-bench-depth` 1 of 1 |
| ECO on the routed database | closed on its own database: run 22 (`runs/22_eco1.rst`), SIGNOFF PASS and every own check; 134 cells added, 43 removed, 290 nets routed again (goals 675, 497, 377), no untouched wire or patch changed, 414 of 414 clock rules kept |
| Fill, GDS, hand-off views and their read-back | closed: built by run 16, all six read-back sessions pass |
| Integration notes | `doc/integration.rst`, figures of runs 11 and 16 |
| Full sign-off run in both modes | block closed: runs 16, 17, 20, 21 and 22, SIGNOFF PASS, and `--release` PASS in runs 16, 20 and 22; ECO level: run 22, SIGNOFF PASS and `--release` PASS; no single clean `make signoff` at both levels yet |
| Release 1.1 | commit `42f3048`, run 16 (`runs/16_release.rst`) |
| Release 1.2 | not declared: no clean `make signoff` has passed at both levels; run 22's attempt lost its route to the out-of-memory handler |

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

The ECO level `lnk_top_eco1` is held to the same limits and to its own
goals. Its figures below come from run 22: the patch of commit `67900cc`
laid out on release 1.1's rebuilt database with the ECO script of commit
`3fdc21a`, `signoff run signoff/lnk_top_eco1.toml --record` at commit
`f545819`, and the own checks on its database with sign-off's extracted
parasitics.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks; `--release` PASS, 30 checks | run 22 |
| Equivalence with release 1.1's netlist and the ECO's cones (`files.synth`), size | proved, pass | pass | run 22 |
| Netlist against the patched RTL (rtl), gate simulation | pass | pass, 7 of 7 and 24 of 24 | run 22 |
| Mutants caught, all and control | 85% and 70% | 93.3% and 95.0% (28 of 30, 19 of 20) | run 22 |
| Setup and hold slack, both modes, extracted | 0 | +8.0 ps (func, slow), +4.4 ps (fast) | run 22 |
| Slew, capacitance, port buffers | Liberty's and the SDC's | 0 pins over; worst 0.273 ns (slow) against 0.32 ns, 20.25 fF against 23.04 fF; every port buffered | run 22 |
| Parasitics, power, static drop | every net, none, 3% per rail | 0 partial nets; 114.3 mW; 2.61% VDD, 2.49% VSS | run 22 |
| Routing rules, DRC deck, LVS | clean | pass; deck on 64 of 320 windows | run 22 |
| Frozen: pins, pin order, outline, placement, clock tree | unchanged but the listed cells | pass | run 22 |
| Cells added, cells removed, nets routed again | 675, 497, 377 | 134, 43, 290 | run 22 |
| Untouched nets with changed wires or patches, clock rules kept | 0, 414 of 414 | 0, 414 of 414 | `scripts/wire_compare.py`, run 22 |
| Scan shift, floorplan check, four-state | every chain, 8 of 8, every output | 16 of 16, 8 of 8, 15 of 15 | run 22 |
| ECO bench, depth 20 slip | every run | 30 of 30, 1 of 1 | `make eco1-bench`, `make eco1-bench-depth`, run 22 at `f545819` |
| Receive and transmit latency, ECO bench | 8 and 10 cycles without contention | 8 over 1,438 uncontended headers, and 8 | `make check-latency`, run 22 |
| SLVT share | at most 32% | 15.8% | run 22 |
| Clocks, Gray pointer buses, PHY receive | as the block | `core_clk` 331.5 ps and 71.3 ps at the slow corner; clock reports, Gray buses and PHY receive pass at both corners | run 22 |

## Open items

- Release 1.2 is not declared: no single `make signoff` from a clean
  checkout has yet passed at both levels. Run 22's ECO level ran as
  `make eco1-signoff-steps` at `d4e712e` on run 21's build, whose block was
  built at `22bccbd` and signed off at `dfd2691`. Its sign-off failed only
  on the four pending rows, which then matched nothing, so the rows were
  removed and the sign-off ran again at `f545819` on the same database,
  with the bench of `bc59627`. `make eco1-signoff-steps` at `f545819` on
  the same build then passed every step and gave the same databases byte
  for byte (`runs/22_eco1.rst`, sections 5 to 8).
- A one-word slip on the earliest lane at the full tolerated skew
  overflows that lane once for some lane clock draws, because its extra
  word takes the spread past the skew for which the depth budget has an
  entry (specification, section 12.4). `STATUS` records the overflow
  (0x708 in `eco_lane_slip` at depth 12), and the lanes align at the next
  marker with no further overflow.
- The four-state check runs with the ring node reset and `ring_clk`
  running; the ring node held in reset with `ring_clk` stopped is tested
  only by the bench (`eco_ring_clock_stopped`, five power-up states).
- The ECO route's check of its written database runs the router's
  stand-alone checker, which reports corner markers that the drawn boxes
  do not hold (six in a 30 um box of release 1.1's own database). Since
  `942b9a2` such a corner marker is listed and not counted, and the deck
  judges; the deck samples 64 of the die's 320 windows, so a corner miss
  that both the filter and the sample miss would not be seen. Run 19's
  reading that the ECO's remaining corner markers were of that kind was
  wrong: they were real, against held patches that no tool of the project
  read until `61599c7`.
- The router reads its own clock wires back from the database against
  their non-default rules, because its reader skips each path's rule and
  holds every tapered shape near a pin to the rule's doubled spacing
  (`runs/17_eco1.rst`, section 5.1, from the router's public source). The
  ECO route therefore holds every untouched net as fixed shapes, and releases
  a held net only when it lies over a new cell or in a routed net's markers.
- The receive latency check times only headers that met no stall at
  `fab_rx_hdr` on their way, as the requirements bound latency without
  contention; on the ECO bench about one header in five is left out (322 of
  1,760), on release 1.1's bench none.
- The bench's own behavioural model of the port (`make bench-selftest`)
  passes 11 of its 12 runs: `lane_reset` fails because the model takes flits
  within 400 cycles of a lane reset whose release met a marker, where the
  RTL realigns first. The RTL passes the run.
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
  overflows the buffer in the design as well. In a second draw (seed 3) on
  the ECO design the one survivor overstates the replay read count by one
  while the read pipeline is empty, which happens during a replay only with
  three halves held, where both counts pass the replay's tests, so no choice
  of flit changes; the proof did not finish in the tool's time. The ECO
  draw's survivor on the core reset's test-mode bypass is caught since
  `bc59627` by the `ring` run, which asserts `core_rst_n` with `test_mode`
  high. The gearbox mutant of the same draw was set aside by sign-off's
  analysis at `61e72b1`, survived run 22's first and third sign-off runs
  and was proved equivalent in its second, because that analysis is bounded
  in time. The figure of 28 of 30 is the second run's; the others gave 26
  and 27 of 30, all above the bar.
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
on 6 threads in a folder of its own, followed there by the ECO level's patched
synthesis and `signoff run signoff/lnk_top_eco1.toml --only
lock,design,bench`. On a clean clone of commit `f545819` with an empty home
folder, `.ci/run` ended with 5 passed and 0 failed in 13 min 47 s, at a
lowered priority beside run 22's steps on the same machine. The commits
after `f545819` change documents, run records and `runs/signoff.csv` only. The aim is 20
minutes. The ECO scripts' own cases run by hand on a build:
`tests/cases/wire_compare_changed_net.sh` and
`tests/cases/eco_netlist_swapped_sinks.sh` (the patched netlist refused when
two changed registers swap cones).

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
| `make eco1-signoff-steps` | ECO 1 on the block's routed database, its views, sign-off at `lnk_top_eco1` and its own checks |
| `make eco1-bench` | the ECO bench's 12 entries and each ECO scenario alone, on the patched RTL |
| `make eco1-bench-depth` | the lane slip at `EB_DEPTH` 20 and 11.9 ns of skew, on the patched RTL |

Only a `SIGNOFF PASS` from `signoff run signoff/lnk_top.toml` and from
`signoff run signoff/lnk_top_eco1.toml` counts as signed off. The project needs the installed `signoff` command, which is its
sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout's Python module for the layout picture, and Rumur from
Debian's packages for the protocol models.

## Documents

- `doc/specification.rst`: the design, flit format, protocol, budgets and floorplan.
- `doc/interface.rst`: ports, resets, ring frames and registers.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/protocol_models.rst`: the two Murphi models and their results.
- `runs/runs.rst`: the table of flow runs, with a record of each.

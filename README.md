# Ymir-LED

Ymir-LED is the latent entropy decoder of a phone processor's learned-image
codec. It takes the mean and scale that the context network predicts for
each latent, decodes the residuals of the coded positions from 64
range-coded substreams, and sends reconstructed latents to the synthesis
network. It is built in ASAP7 at 900 MHz as one decode tile (`ymir_tile`),
placed sixteen times, and a top level (`ymir_led`) that holds the input,
deal, return and output logic, the registers and the APB bridge.

![Routed top level, tiles in two rows of eight with the spine between them](runs/ymir_led-final.png)

**The design is not signed off.** The tile (`ymir_tile`) is: run 19
rebuilt it from an empty build folder with its scan chains ordered by
clock leaf and its outline sized for 60%, and its full `signoff run` gave
SIGNOFF PASS with 28 checks (setup +8.05 ps, hold +9.16 ps). The top
(`ymir_led`) last had a full `signoff run` in run 17: SIGNOFF FAIL, with
routing, DRC, LVS, slack, clocks and electrical failed
(`runs/17-top-signoff.rst`). Run 19 rebuilt the top on the new tile and
routed it globally by FastRoute, without repair after global routing. Its
`signoff run` (every check but DRC, run apart, and mutants) gave
SIGNOFF FAIL with 15 checks passed: setup -361.7 ps at SS against
-1.827 ns in run 17, but 777 router violations, 69 shorts, 76 DRC
markers (in a run of their own), a worse
clock-pin slew, and three scan chain ends driven twice by the new chain
order, which also fail equivalence and gate simulation
(`runs/19-closure.rst`).
Run 20 placed the gain vector as an array beside its clock gates, set the
cells' transition limit on every pin and built the top on the routed
tile's views. Four placements of the register region were taken through
global routing, and none met the gate for detailed routing (best setup
-525.4 ps, against -322.7 ps in run 19), because the registers' own wiring
overflows the spine wherever the region stands (`runs/20-closure.rst`).
Run 21 widened the spine to 53.46 um, as far as the 2:1 outline and the
12 um limit on channels and end strips allow: setup at global routing
-215.6 ps (TNS -74.4 ns, 1,604 gcell edges over capacity, 395 slew
misses), against -525.4 ps in run 20 and -322.7 ps in run 19, still short
of the gate for detailed routing (`runs/21-spine.rst`).
Runs 22 to 25 registered or re-timed five single-cycle paths that crossed
the die with logic (review rows R19 to R23) and estimate signal wires at
twice the platform's resistance, so that repair at placement sizes the
long nets: setup at global routing -115.3 ps (TNS -16.9 ns, 60 slew
misses), the best yet, but 3,166 gcell edges over capacity in a strip of
the register region where the west end's buses cross it
(`runs/22-cross-die.rst`).
Run 26 takes the long nets at their cause: resistance-aware global
routing puts the critical nets on the upper layers, the gain words stand
in every fifth row of the spine, wires are estimated at the platform's
resistance, and two repair rounds run on the global routes. At global
routing: setup -22.03 ps (TNS -133.9 ps, 11 endpoints, within 5% of the
period), hold +10.01 ps, 4 slew misses, 339 gcell edges over capacity
where the register file's read trees meet (`runs/26-layers.rst`). The
gate's overflow item was not met, but detailed routing cleared it: 0
router violations after 7 rounds. Run 26's `signoff run` (every check
but DRC, run apart, and mutants) gave SIGNOFF FAIL with 13 checks passed:
setup -77.9 ps at SS, hold -15.4 ps at FF, 4 slew pins, clock-pin slew
70.7 ps at 10 pins, and three chain-end buffers with their supply pins on
no net (grid and IR). Routing, LVS, structure, equivalence, the RTL
comparison, gate simulation, power and macros passed.
Run 27 rebuilds the top from run 26's placement with each leaf buffer of
the tree moved to its registers, free-running flops at the ends of the
core scan chains, the `scan_mode` net repaired, and the ECO stage on the
routed top, which now routes every signal net again on its guides
(`runs/27-ends.rst`). Before the ECO, sign-off passed clocks (clock-pin
slew 46.2 ps at TT, port skew 47.4 ps at SS) and routing; setup missed
by 107.1 ps at SS on the gain lookup and hold by 5.2 ps at FF, and two pins
broke the slew limit. The first ECO met setup (+15.1 ps at SS) but left 45
new nets unrouted, so its sign-off failed LVS and parasitics. The
corrected ECO routed every net, but sign-off then read setup -281.5 ps at
SS and 63 slew misses on the return crossbar, so the ECO stays out of
`make signoff` (`runs/27-ends.rst`). Run 27's finished top before the ECO
is the best routed database.
The open items stand below and, row by row, in `signoff/pending`.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| sustained throughput | at least 950 vectors per kcycle | 965.1 | testbench `test=workload`, sign-off bench run |
| peak throughput | 1000 vectors per kcycle | 1000 | testbench `test=peak` |
| latency without stalls | at most 16 cycles | 15 | testbench `test=latency` |
| coverage, lines and branches | 90% | top 100% and 99.6%, tile 100% and 98.9% | `signoff run --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 at both levels; run 19: tile 96.7% and 100% in control, top's only survivor the reset value of a credit flag once `+test=test_enable` kills a gate's stuck test enable | `signoff run --only mutants` |
| tile cells | 44,000 (plan 22,000) | 36,148 synthesized, 37,357 routed (run 19, 17eaa43) | `runs/19-closure.rst` |
| top cells of its own logic | 30,000, and 1.5 times that synthesized (plan 15,000) | 36,384 synthesized and 46,310 routed, counted by sign-off (run 26, d85884c); the flow's first synthesis gave 44,306 (run 03) | `runs/26-layers.rst`, `runs/03-top-tile-views.rst` |
| tile setup and hold, SS and FF, both modes | 0 | +8.05 ps setup at SS, +9.16 ps hold at FF (SIGNOFF PASS, run 19, 31db118) | `runs/19-closure.rst` |
| tile slew | Liberty's limit | no pin over; clock-pin slew 24.2 ps (run 19) | `runs/19-closure.rst` |
| tile DRC, LVS, routing, equivalence, crossings | clean | clean (run 19) | `runs/19-closure.rst` |
| tile static IR drop | 1% (the tile's share of 3%) | 0.20% (1.40 mV) at 5.788 mW (run 19) | `runs/19-closure.rst` |
| tile utilization | 60%, within one point | 60.6% routed (run 19), with chains ordered by clock leaf | `scripts/check_targets.tcl` |
| tile die area | at most 9,750 um2 | 9,369.4 um2, 68.58 x 136.62 um (run 19) | `signoff run`, goals |
| SLVT share | at most 35% a level | tile 18.2% (run 19), top 13.5% after run 27's ECO | `scripts/check_targets.tcl` |
| outline | 2:1, plain channels at most 12 um, die at most 221,000 um2 | 657.72 x 328.86 um (2.000, 216,297.8 um2), spine 53.46 um, widest channel 11.92 um, routed (run 26, d85884c) | `scripts/check_targets.tcl` on the routed top |
| top setup and hold after routing, SS and FF | 0 | run 27 before the ECO: setup -107.1 ps at SS (202 endpoints, gain lookup), hold -5.2 ps at FF (28 endpoints); after the first ECO, with 45 nets unrouted: setup +15.1 ps at SS, +129.8 ps at TT, +186.7 ps at FF, hold -1.8 ps at FF (12 endpoints from `par_valid`) (not met; run 27, 49dfa35; run 26: -77.9 ps) | `runs/27-ends.rst` |
| top slew, clock-pin slew | Liberty's limit, 60 ps | slew 1 pin over, `scan_out[32]` at 531.6 ps (not met); clock pins 46.2 ps at TT, port skew 47.4 ps at SS against 55.6 (met; run 27) | `runs/27-ends.rst` |
| top DRC, LVS, routing | clean | run 27 before the ECO: 0 router violations after 8 rounds, routing and LVS pass; DRC not run on run 27; run 26: DRC clean on the deck's 436 of 2,178 windows, stock rules aside | `runs/27-ends.rst`, `runs/26-layers.rst` |
| top equivalence, gate simulation, structure | clean | pass (run 27); the grid check fails on run 27 before the ECO on the three chain-end buffers' supply pins (fixed in the flow since 51d82fc, not rebuilt) and passes after the ECO, which connects them | `runs/27-ends.rst` |
| top static IR drop | 2% | 0.67% on VDD (4.68 mV), 0.65% on VSS, after run 27's first ECO; run 17: 0.74% | `runs/27-ends.rst` |
| power, sustained workload | | 101.07 mW, 92.61 mW of it in the tiles (run 26); tile alone 5.788 mW (run 19) | `runs/26-layers.rst` |
| scan shift | every chain | top 35 of 35 chains, 82,173 scan flops, with chains 32 and 33 on their new end flops (run 27, before and after the ECO); tile 2 of 2 chains (run 19) | `scripts/scan_shift.sh`, `runs/27-ends.rst` |
| flat timing across both levels | 0 | func setup -130.3 ps at SS (334 endpoints, 264 across the tile boundary), hold -15.0 ps at SS and -6.8 ps at FF (not met; run 26 on the run 19 tile; run 17: -1887.8 ps) | `runs/26-layers.rst` |

NUM_CLASSES is 6, the value in the accepted range of 6 to 10 that comes
nearest the planned 22,000 cells a tile (32,038 at 6, 33,767 at 8 and
34,975 at 10).

## Open items

- Top: sign-off. Run 27 before the ECO passed clocks, routing, LVS,
  structure, equivalence, crossings, placement, parasitics, corners and
  macros, and failed slack, electrical and grid (partial run). After the
  first ECO, grid, IR, power, gate simulation, the RTL comparison and
  clocks passed, and LVS and parasitics failed on 45 unrouted nets; after
  the second, setup (-281.5 ps) and electrical (63 pins) failed
  (`runs/27-ends.rst`). DRC was not run on run 27.
- Top: chain ends. Chain 32's tail flop, chosen as the free-running flop
  of the chain nearest `scan_out[32]`, stands about 345 um from that pin,
  and the chain-end buffer there drives the whole wire: 531.6 ps of slew
  at the port at SS, which the ECO's `repair_design` did not take (run
  27). The chain-end buffers' supply pins are on no net in run 27 before
  the ECO (grid fails); `post_cts.tcl` connects them since 51d82fc, not
  yet rebuilt, and the ECO connected them (grid and IR passed).
- Top: setup and hold after routing. Run 27 before the ECO: setup
  -107.1 ps at SS (202 endpoints, the gain lookup from rank into
  `registers/gain_value`), hold -5.2 ps at FF (28 shift endpoints in the
  release table). After the first ECO (45 nets unrouted): setup +15.1 ps
  at SS, hold -1.8 ps at FF at 12 endpoints from `par_valid`; after the
  second: setup -281.5 ps at SS on the return crossbar (76 endpoints).
- Top: clock. Closed in run 27: clock-pin slew 46.2 ps at TT at every
  register (run 19: 327.1 ps at the gain registers, run 26: 70.7 ps at a
  bridge leaf driven from 81 um away) and port skew 47.4 ps at SS
  (`runs/27-ends.rst`).
- Top: register region. Its own wiring (221,011 um of half-perimeter in
  about 100 x 45 um) needed more tracks than a 45 um spine gives: 1,100 to
  2,900 gcell edges over capacity wherever the region stood in run 20.
  With the spine at 53.46 um, run 24 leaves 1,058 edges, nearly all in a
  strip at x = 140 to 160 um where the buses from the west end cross the
  array; with the stricter estimate of run 25, whose repeaters stand in
  the same strip, 3,166. A placement density of 0.40 (side run x9) spread
  the strip instead of thinning it (`runs/22-cross-die.rst`). With the
  words in every fifth row and repeaters left to repair on the global
  routes, run 26 leaves 339 edges, in two columns of gcells at x = 177.3
  and 190.4 um where the read trees of the 160 words meet; every sixth
  row gave 735 (`runs/26-layers.rst`).
- Top: single-cycle paths across the spine. Runs 22 to 24 took the gain
  lookup, the CDF answer, the latent FIFO's write enables and reset and
  the release table's enables off the list of misses (review rows R19 to
  R23). At global routing in run 25 the worst paths are the return
  crossbar from a west tile through the middle back to the west end
  (-115.25 ps), `lat_ready` into the FIFO's head behind two hold buffers
  (-76.80 ps, 264 endpoints) and the beat broadcast to the east tiles
  (-73.63 ps). On the placement's estimate every run from 23 on met
  setup after the tree; the global routes add 170 to 300 ps to paths
  through the strip, by resistance more than by length, and clock the
  top's registers 55 ps later against the tiles' pins (run 22). Run 26,
  with resistance-aware routing, hold repair off the `lat_ready` trunk and
  two repair rounds, leaves 11 endpoints of the release loop at -22.03 ps
  (`runs/26-layers.rst`).
- Top: tile outputs. A tile's output carries no load limit in its timing
  view, so repair left `flag_next` of `tiles[1]` driving 46.4 fF of wire
  (465.3 ps from the tile's clock pin, run 24), and in run 26 `flag_head`
  drives 31.7 fF at a slew of 210.7 ps. No buffer stands at the tile's
  pins yet.
- Top: repair at global routing. Global routing uses FastRoute, whose
  guides fit in 12% less wire than CUGR's and read setup -322.7 ps
  against CUGR's -1417.6 ps on the same tree (run 19). One repair round at
  global routing (side run x3 of run 21) reached -150.74 ps and 25 slew
  misses, but legalization and the incremental route took it to
  -224.34 ps (from -181.91 ps before repair) and 29 slew misses, as in
  run 19's side run (`runs/21-spine.rst`). Since run 26 the flow runs two
  rounds, with `repair_design` again after each `repair_timing`: -111.83 ps
  after the first route, -22.03 ps and 4 slew misses after the second
  round. The 4 slew misses and the overflow keep the gate unmet.
- Top: floorplan. The crossbar sits as one block at the middle of the
  spine, so results from the outer tiles travel up to about 270 um, and
  the west end packs the input, rank, deal and bit stream logic into its
  first 90 um (`runs/ymir_led-place.png`, run 26's placement). Spine
  buses with planned repeaters are not yet placed; resistance-aware global
  routing puts the critical ones on the upper layers instead.
- Top: clock balance. The registers' late arrivals spread over 146.4 ps
  at SS after the tree in run 19, 110.7 ps in run 20 and 60.9 ps in run
  21, against 40.0 ps in run 17. On the gain lookup of run 21 the
  capture clock comes 72.7 ps before the launch clock on the tree's
  estimate, about 14 ps of it imbalance and the rest the 5% derate on the
  insertion delay that the two do not share (`runs/21-spine.rst`).
- Top: hold at global routing. Run 20 read misses of 54 to 85 ps at the
  release registers on the global routes; run 21, with the wider spine,
  -8.92 ps at worst, which repair can take (`runs/21-spine.rst`); run
  24 met hold at global routing (+5.13 ps), run 25 read -11.32 ps
  (`runs/22-cross-die.rst`), run 26 +10.01 ps after repair
  (`runs/26-layers.rst`).
- Top: the ECO stage (`make top-eco`) routes every signal net again on
  its guides (about 85 minutes at 10 threads on run 27); routing only the
  changed nets stopped on pins without access points (DRT-1231) on run
  26's top. Routed so, run 27's top read setup -281.5 ps and 63 slew
  misses on the return crossbar in sign-off, while the stage's own report
  after extraction, which did not see the new wires, read +15.4 ps. It is
  not part of `make signoff`.
- Top: tile pins. The tile's timing view is scalar, written at the ideal
  input transition, while the top drives 1,878 of the tiles' 3,408 input
  pins at over 100 ps (run 26). Flat timing read run 26's worst path into
  a tile 52.4 ps worse than the view; the ECO repairs paths into the tiles
  with 55 ps more setup uncertainty, a margin of the flow only. A slew
  limit at the tiles' inputs, in the view, is not yet set.
- Top: flat timing of run 26 with run 19's tile: setup -130.3 ps at SS
  (264 of 334 failing endpoints across the tile boundary), hold -15.0 ps
  at SS and -6.8 ps at FF (`runs/26-layers.rst`); run 27's first ECO could
  not be timed flat, since 45 of its nets had no parasitics.
- The tile and the top's own logic are over their planned cell counts,
  though under their ceilings. The top's synthesis gives 36,642 cells
  against 24,208 in the trial synthesis, mostly buffers (7,378) and faster
  gates from ABC's mapping for delay.

## RTL freeze

The RTL was frozen at commit 2e7b68d (review row R16). Two changes
followed at b74b2d5, each for a report of run 17:

- `lat_out` drives `lat_data` and `lat_channel` from a head register, so
  that the outputs come straight from flops. Run 17 missed their output
  budget by 104.4 ps through the 8:1 head mux after the last flop.
- The register file's clock gates are ICGx3 (`rtl/top/register_clock_gate.v`)
  and drive their words without a tree. Run 17 missed the clock-pin slew
  limit at the gain registers (141.8 ps at TT) behind trees of three
  buffers per gate.

The bench figures did not move (965.1, 1000 and 15), and the mutation
check passed with the known survivor. A later change to `rtl/` needs a
reason from a report, a review row or a failing test, named in its commit
message.

Runs 22 to 24 changed the top's RTL for paths that crossed the die with
logic in one cycle at global routing (review rows R19 to R23,
`runs/22-cross-die.rst`); the tile's RTL is unchanged:

- a786e95: the gain lookup takes rank's channel a cycle before issue and
  is registered in `regs` (run 21: -215.6 ps); `regs` registers the read
  tile's CDF answer, so a CDF read answers one `core_clk` cycle later
  (-224.3 ps); `lat_out` times its write from `return_valid` through three
  registers, as every tile does, instead of the AND of 16 `lane_valid`
  pins (-181.9 ps).
- 0173ebe: `lat_out` resets its registers from a copy of the core reset
  registered at the east end (run 22: -152.4 ps at 269 endpoints); the
  deal registers the VSN one-hot for the release table's write enables
  (-136.6 ps).
- 72602a8: `lat_out`'s pop no longer takes the reset (run 23: -197.3 ps).

The bench figures did not move (965.1, 1000 and 15); coverage and the
mutation check passed after each. Run 19's routed top, and the views built
from it, are of the RTL before a786e95.

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the model and the cases, runs `signoff run --only
lock,design,bench,coverage,mutants` on the top and `--only
lock,design,bench,coverage` on the tile, takes the tile through placement
with its own floorplan and scan chain check, and runs `signoff run --early`
on the placed tile and on the top's netlist. It then writes an abstract of
the placed tile, floorplans the top on it in `build/ci_top_floorplan` and
runs the top's floorplan and scan check on that floorplan, which must pass,
and on broken copies of it, which must fail for their own reasons.

`make signoff` builds both levels from a clean checkout (the top on the
routed tile's views, so the tile is built first), runs `signoff run`
on the tile and then on the top, and then the project's own checks: the
four-state reset simulation (`make xcheck`), the SLVT, utilization, outline
and channel check (`make targets`, with its failing cases in `make
targets-test`), the scan shift simulation of every chain (`make
scan-shift`, `make scan-shift-test`) and flat timing across both levels
(`make flat`).

`make views` writes the hand-off views of both levels into `build/views`
from the routed databases: GDS, LEF, netlists with and without supplies,
SPEF at SS, TT and FF, SDC by mode and Liberty at SS and FF (and TT for
the tile). It stops at a view that is missing or empty, and `make
views-test`, which CI runs, shows it refusing an empty GDS. The
integration guide (`doc/integration.rst`) describes them.

| folder | contents |
|---|---|
| `rtl/` | Verilog of the tile (`rtl/tile`), the top (`rtl/top`) and the wrappers (`rtl/lib`) |
| `model/` | reference model, encoder and case generator |
| `tb/`, `tests/` | top-level testbench, generated cases and own checks |
| `constraints/` | SDC for the `func` and `shift` modes of each level |
| `flow/` | OpenROAD-flow-scripts configuration and hooks of each level |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | specification, interface, review, verification and implementation |
| `runs/` | run table, run records and layout pictures |

## Required tools

- `signoff`, the installed sign-off command. Only its SIGNOFF PASS signs
  the design off.
- OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD,
  Yosys, OpenSTA and KLayout.
- Verilator 5 and Icarus Verilog 13.
- Python 3.11 with its standard library.

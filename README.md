# Ymir-LED

Ymir-LED is the latent entropy decoder of a phone processor's learned-image
codec. It takes the mean and scale that the context network predicts for
each latent, decodes the residuals of the coded positions from 64
range-coded substreams, and sends reconstructed latents to the synthesis
network. It is built in ASAP7 at 900 MHz as one decode tile (`ymir_tile`),
placed sixteen times, and a top level (`ymir_led`) that holds the input,
deal, return and output logic, the registers and the APB bridge.

<img src="runs/ymir_led-final.png" width="480" alt="Routed top level: tiles in two rows of eight with the spine between them">

**The design is not signed off.** Release 1.0 (commit 4f79efc, run 28)
is `make signoff` from a clean checkout with an empty build folder: the
tile gave SIGNOFF PASS (28 checks), the top SIGNOFF FAIL with 25 checks
passed (`runs/28-release.rst`). Since then the tile holds three beat
places a substream, so that a vector is accepted every cycle across stage
boundaries, and the APB bridge keeps its read data stable under a core
reset. Run 31 builds both levels on that RTL from an empty build folder.
Its tile gives SIGNOFF OPEN: every check passes but the die-area goal,
which was derived for the tile with two beat places and stands open in
`signoff/pending` (`runs/31-build.rst`). The top of run 31, after its
two ECO rounds, gives SIGNOFF FAIL: setup -88.6 ps at SS at 53 endpoints,
the worst on the return crossbar, hold -7.2 ps at FF on 191 input paths, `bs_ready`
13.3 ps late at SS, three pins up to 1.0 ps over their slew limit, and a
port skew of 68.6 ps at SS against 55.6 ps; flat timing reads setup
-85.0 ps at SS and hold -7.1 ps at FF. Run 30, on the RTL before the
change, missed only setup, by 38.5 ps at SS at 7 endpoints
(`runs/30-top.rst`). Each miss stands below with its figure and, where
found, its cause.

## Latest build: run 31

Run 31 is the flow of main from an empty build folder, stage by stage
(`make tile-abstract`, then `make top-eco`), with the sign-off runs and
own checks started by hand (`make targets targets-test scan-shift
top-image-final views flat`).

| level | verdict | failed or open | passed |
|---|---|---|---|
| `ymir_tile` | SIGNOFF OPEN | goals (die area 9,970.1 um2 against 9,750, open) | 26 checks |
| `ymir_led` | SIGNOFF FAIL | slack (setup at SS, `bs_ready` at SS, hold at FF), electrical (slew at FF), clocks (port skew at SS, TT and FF), each under its row in `signoff/pending`; open: both die-area goals and the tile's OPEN | 24 checks, DRC among them |

- Tile: 37,473 cells synthesized (5,004.4 um2), 38,755 routed, die
  70.74 x 140.94 um at 60.0% utilization; setup +0.1 ps at SS (an input
  path, `beat_data[98]`), hold +7.2 ps at FF, no slew or capacitance
  miss, DRC, LVS and routing clean, IR drop 0.16%, 5.57 mW on the
  workload.
- Bench: sustained 967.4 vectors per kcycle (965.1 before), peak 1000,
  latency 15; the stage-rate case (stages of 256 vectors at 4 bits a
  symbol) takes vectors 240 to 660 in 421 cycles.
- Own checks on the tile: xcheck, targets (SLVT 17.7%, utilization
  60.0%), scan shift (2 chains of 2,567 and 2,568 flops) and
  scan-shift-test (5 of 5 cases, the `cut` case among them) pass.
- Top: floorplan 675.00 x 337.50 um on the new tile; global routing
  with its repair read setup -28.9 ps at SS at 25 endpoints, all on the
  return crossbar between tiles, hold +10.1 ps and no slew miss (run 30's
  RTL: -11.4 ps at this step in run 29). After detailed routing the top
  read -119.3 ps; the ECO stage's first round left -52.8 ps and its
  second -88.6 ps once routed, since the second round's setup repair
  made its worst endpoint worse on the estimate while it cut the failing
  endpoints from 350 to 61; 0 router violations at the end.
- Top sign-off: setup -88.6 ps at SS (53 of 19,899 endpoints, 1.186 ns),
  `tiles[0]` into `tiles[14]` through the return crossbar; +153.7 ps at
  TT and +225.8 ps at FF. Hold -7.2 ps at FF (191 input paths, 160 of
  them on `par_data`), +24.1 ps at SS. `bs_ready` -13.3 ps at SS. Three
  register-file pins 0.5 to 1.0 ps over 320 ps at FF. Port skew 68.6 ps
  at SS, 61.2 at TT, 56.4 at FF against 55.6 ps (`latents/head[177]`
  clocked early). DRC clean on 463 windows (3,948 s); IR drop 0.65% on
  VDD; power 97.41 mW; LVS, routing, equivalence, gate simulation,
  bench, coverage and mutants pass.
- Own checks on the top: targets (SLVT 15.3% of 48,908 own cells, whole
  design 17.6%; outline 2.000; widest channel 11.92 um) and targets-test
  pass; scan shift passes 35 chains of 90,302 flops (tile chains of
  2,567 and 2,568, top chains of 4,004 and 4,054, the `pclk` chain of
  84); flat timing: func setup -85.0 ps at SS (44 endpoints across the
  tile boundary, 7 in the top at up to -27.2 ps, none inside a tile),
  hold -7.1 ps at FF in both modes (4 endpoints across the boundary),
  shift setup met. `make views` wrote every view.

## Release 1.0

Release 1.0 is commit **4f79efc**. `make signoff` ran on a fresh clone of
it with `build/` linked to an empty folder, from 11:25 to 16:36 in one
command (run 28, `runs/28-release.rst`), then `make views` in the same
clone.

| level | verdict | failed or open | passed |
|---|---|---|---|
| `ymir_tile` | SIGNOFF PASS | none | 28 checks |
| `ymir_led` | SIGNOFF FAIL | slack, electrical, record (open); grid, ir (stale pending rows only) | 25 checks, DRC among them |

Own checks of the release: the four-state reset check, the targets
(SLVT, utilization, outline, channels) and scan shift through every chain
at both levels passed, and their broken inputs were refused, but for one
case of `scan-shift-test`: since the chains were ordered by clock leaf,
its `cut` case no longer cuts the tile's chain 0, and the check refused it
for another reason than the case expects. make stopped there, so flat
timing ran by hand afterwards in the same clone (1,166 s) and does not
pass: func setup -107.1 ps at SS (338 endpoints: 54 in the top, 283
across the tile boundary at up to -103.5 ps, 1 inside a tile at
-24.4 ps), hold -5.2 ps at FF in both modes (11 endpoints in the top);
shift setup is met.

Since `signoff run --release` applies only when every level passes, it was
not run. The commits after 4f79efc change the flow for the next build (the
tile's views as tables over the input transition, repeaters on the
`scan_out` port nets, access points in the ECO) and are not in the
release's layout.

## Targets and results

Figures are those of release 1.0 (run 28, 4f79efc) unless a row names
another run. The top's figures of runs 28 to 30 are of the RTL before the
three beat places and the bridge's change.

| target | limit | measured | source |
|---|---|---|---|
| sustained throughput | at least 950 vectors per kcycle | 967.4 (run 31, the tile's sign-off bench; 965.1 in release 1.0) | `signoff run`, bench |
| peak throughput | 1000 vectors per kcycle | 1000 (run 31), and the stage-rate case at full rate (vectors 240 to 660 in 421 cycles) | testbench `test=peak` |
| latency without stalls | at most 16 cycles | 15 (run 31) | testbench `test=latency` |
| coverage, lines and branches | 90% | top 100% and 99.6%, tile 100% and 98.9% (run 31) | `signoff run`, coverage |
| mutants caught | 26 of 30, 14 of 20 in control | top 96.7% (93.3% by the design's own bench alone) and 100% in control (run 31's sign-off; its one survivor cannot change an output, see the verification document, Surviving mutants), tile 100% and 100%, 96.7% by the design's own bench alone (run 31) | `signoff run`, mutants |
| tile cells | 44,000 (plan 22,000) | 37,473 synthesized, 38,755 routed (run 31) | `runs/31-build.rst` |
| top cells of its own logic | 30,000, and 1.5 times that synthesized (plan 15,000) | 36,589 synthesized and 48,908 routed, counted by sign-off (not met; run 31); the flow's first synthesis gave 44,306 (run 03) | `runs/31-build.rst`, `runs/03-top-tile-views.rst` |
| tile setup and hold, SS and FF, both modes | 0 | setup +0.1 ps at SS (the input `beat_data[98]`), hold +7.2 ps at FF (met; run 31) | `runs/31-build.rst` |
| tile slew, clock-pin slew | Liberty's limit, 60 ps | no pin over; clock pins 22.5 ps at TT (met; run 31) | `runs/31-build.rst` |
| tile DRC, LVS, routing, equivalence, crossings | clean | clean (run 31) | `runs/31-build.rst` |
| tile static IR drop | 1% (the tile's share of 3%) | 0.16% (1.10 mV) at 5.572 mW (run 31) | `runs/31-build.rst` |
| tile utilization | 60%, within one point | 60.0% routed (run 31) | `scripts/check_targets.tcl` |
| tile die area | at most 9,750 um2 | 9,970.1 um2, 70.74 x 140.94 um (not met; run 31). The limit was derived for the tile with two beat places a substream; with three, the same derivation gives this die | `signoff run`, goals |
| SLVT share | at most 35% a level | tile 17.7%, top 15.3% of its own 48,908 cells, whole design 17.6% (met; run 31) | `scripts/check_targets.tcl` |
| outline | 2:1, plain channels at most 12 um, die at most 221,000 um2 | run 31's floorplan: 675.00 x 337.50 um (2.000, 227,812.5 um2, over the limit, which was derived for the tile with two beat places; derived again for three, at most 676.08 x 338.04 um), spine 53.46 um, channels 11.92 um, end strips 11.74 and 11.77 um; release 1.0: 657.72 x 328.86 um (met; run 28) | `scripts/check_targets.tcl` on the routed top (run 28) |
| top setup and hold after routing, SS and FF | 0 | after two ECO rounds: setup -88.6 ps at SS (53 endpoints: 36 on the return crossbar into `tiles[10]` and `tiles[12]` to `tiles[15]`, 11 on the beat broadcast into `tiles[14]`, 6 on the top's gain registers), `bs_ready` -13.3 ps at SS; hold -7.2 ps at FF (191 input paths), +24.1 ps at SS (not met; run 31). Run 30, on the RTL before three beat places: setup -38.5 ps at SS (7 endpoints), hold met. Release 1.0: setup -107.1 ps at SS (202 endpoints), hold -5.2 ps at FF (run 28) | `runs/31-build.rst`, `runs/30-top.rst`, `runs/28-release.rst` |
| top slew, clock-pin slew, port skew | Liberty's limit, 60 ps, 55.6 ps | 3 register-file pins over at FF, by 0.5 to 1.0 ps (321.0 ps against 320); clock pins 42.8 ps at TT; port skew 68.6 ps at SS, 61.2 at TT, 56.4 at FF (not met; run 31). Run 30: no pin over, port skew 40.4 ps at SS (met) | `runs/31-build.rst` |
| top DRC, LVS, routing | clean | 0 router violations after the ECO stage; LVS and routing clean; DRC clean on the deck's 463 of 2,312 windows, 507,490 markers in 18 stock rules aside (run 31) | `runs/31-build.rst` |
| top equivalence, gate simulation, structure, grid | clean | pass (run 31); the grid and IR checks passed every item | `runs/31-build.rst` |
| top static IR drop | 2% | 0.65% on VDD (4.53 mV), 0.50% on VSS (3.47 mV) (run 31) | `runs/31-build.rst` |
| power, sustained workload | | 97.41 mW, 89.15 mW of it in the tiles (5.572 mW each) (run 31) | `signoff run`, power |
| scan shift | every chain | top 35 of 35 chains (90,302 scan flops: 32 tile chains of 2,567 and 2,568, top chains 32 and 33 of 4,004 and 4,054, chain 34 of 84 on `pclk`), tile 2 of 2 (run 31) | `scripts/scan_shift.sh` |
| flat timing across both levels | 0 | func setup -85.0 ps at SS (51 endpoints: 44 across the tile boundary, 7 in the top at up to -27.2 ps, none inside a tile); hold -7.1 ps at FF in both modes (4 endpoints across the boundary), +22.7 ps at SS; shift setup met (not met; run 31) | `scripts/flat_timing.sh` |

NUM_CLASSES is 6, the value in the accepted range of 6 to 10 that comes
nearest the planned 22,000 cells a tile (32,038 at 6, 33,767 at 8 and
34,975 at 10).

## Closed

- Tile timing, electrical, clocks, grid, IR, DRC, LVS, routing,
  equivalence, gate simulation, bench, coverage and mutants on the RTL
  with three beat places: pass (run 31, SIGNOFF OPEN with the die-area
  goal open), at 60.0% utilization. Release 1.0's tile gave SIGNOFF PASS
  (run 28).
- Stalls at stage starts: a vector is accepted every cycle across stage
  boundaries since the tile holds three beats a substream (10419fc); the
  stage-rate case fails on the RTL before it (495 cycles, 850.5 vectors
  per kcycle) and passes on it (421 cycles).
- APB read under a core reset: the bridge's read data and error change
  only with a response, and the refusal is decided at the `pclk` end
  (288e545); the bridge's assertion fails on the bridge before the
  change and holds on it, with a core reset swept across the end of a
  read.
- `make signoff` ends in failure when a level or an own check fails
  (ab6cd3f).
- Top routing, LVS and DRC: 0 router violations and LVS clean (run 31);
  DRC clean on the deck's 463 of 2,312 windows, 507,490 markers in 18
  stock rules aside (run 31, 3,948 s).
- Top clock-pin slew: at most 60 ps at TT at every register since run 27
  (run 31: 42.8 ps).
- Top grid and IR: the chain-end buffers' supply pins are on the grid
  since the tree step connects them (51d82fc); 0.65% drop on VDD (run
  31).
- Top structure, equivalence, the RTL comparison, gate simulation,
  crossings, power, macros, constraints and exceptions: pass (run 31).
- Ports: `lat_*` come straight from flops (run 19); `scan_in` hold met
  by free-running chain ends (run 27).
- Hand-off views: `make views` writes every view (run 28, 239 s).
- Sign-off record: the top's figures were recorded from run 31's sign-off
  (`signoff run --record`, `runs/signoff.csv`).
- `scan_out[32]` slew: within its limit since the repeaters on the
  `scan_out` port nets (run 29; 531.6 ps in release 1.0).
- Top ECO stage: its routing of the changed nets converges (0 violations
  in 19 rounds in run 31's second round; 2 left after the 20 rounds of
  its first, routed again by the second), and sign-off reads its own
  setup figure to the digit (-88.6 ps in run 31); it is part of `make
  signoff`.

## Open items

Each stands in `signoff/pending` too.

- Die area of both levels: the tile's 9,970.1 um2 against the goal of
  9,750 um2 (run 31), and the top's 227,812.5 um2 against 221,000 um2
  (run 31's floorplan). Both goals were derived for the tile with two
  beat places a substream. With three, the routed tile's cells and taps
  need 9,667 um2 of core at 60% utilization, and the specification's
  derivation gives a tile of 70.74 x 140.94 um and a top of at most
  676.08 x 338.04 um (228,539 um2).
- Top setup after routing: -88.6 ps at SS (53 of 19,899 endpoints,
  1.186 ns in all) after two ECO rounds (run 31). Of the 53, 11 are the
  beat broadcast into `tiles[14]` and 6 the top's gain registers; the
  other 36, the worst among them, are the return crossbar, from a tile's
  `result_*` ports through the crossbar near the middle of the spine
  into the east tiles' `return_residual` ports. On the routed top before
  the ECO, the worst such tile port drove 32 fF at 158 ps, three
  buffers carried it to a fanout of 15 crossbar gates, and the
  crossbar's output gates drove the long wires east. The global routes read -28.9 ps and the routed top
  -119.3 ps before the ECO. The first round left -52.8 ps; the second
  round's setup repair cut the failing endpoints from 350 to 61 but took
  the worst from -68.4 to -137.0 ps on the estimate, and it read -88.6 ps
  once routed. Run 30, on the RTL before three beat places, left
  -38.5 ps at 7 endpoints, and side run 30-e2 met setup there with two
  more rounds (`runs/30-side.rst`).
- Top output setup: `bs_ready` -13.3 ps at SS (run 31), a path from the
  core reset synchronizer; its budget counts from a port register whose
  clock the port skew below moves.
- Top hold: -7.2 ps at FF in both modes (191 endpoints, all from the
  `par_data`, `bs_data` and `bs_substream` inputs into their first
  registers), +24.1 ps at SS (run 31); the worst capture register, behind
  the parameters' clock gate, is clocked 67 ps after the register that
  the input budgets count from. The ECO stage, with both corners in one
  session, read +6.8 ps on the same layout; the cause of the difference
  is not found yet. Run 30 met hold at every corner.
- Top slew: 3 register-file input pins 0.5 to 1.0 ps over their 320 ps
  limit at FF (run 31), on nets that the second ECO round sized on the
  placement estimate.
- Top port skew: 68.6 ps at SS, 61.2 ps at TT and 56.4 ps at FF against
  55.6 ps (run 31; 264 of 1,188 port registers over at SS, the latents'
  head registers at the east end clocked early). Run 30, with the same
  tree settings on the 657.72 um die, read 40.4 ps; the cause in run
  31's tree is not found yet.
- Flat timing across both levels: func setup -85.0 ps at SS (51
  endpoints: 44 across the tile boundary, the worst on the return
  crossbar, and 7 in
  the top at up to -27.2 ps; none inside a tile, +0.8 ps); hold -7.1 ps
  at FF in both modes (4 endpoints across the boundary, from `releaser`
  and `registers` into `tiles[5]` to `tiles[7]`, where the top's
  sign-off reads +6.8 ps through the tile's view); shift setup met (run
  31). Since 880ca71 a failing path that leaves its tile and comes back
  counts as crossing the boundary (side run 29-f1).
- Own check `scan-shift-test`, case `cut`: it feeds the shift input of
  the middle flop of the tile's chain 0 from that flop's D net, so
  whether it cuts the chain depends on the chain order. On run 31's tile
  the D net comes from a logic gate and the case is refused as it must
  be (5 of 5 cases pass). On the tiles of runs 28 and 29 that net was
  the output of another flop of the same chain through an inverter, the
  chain shifted 1,296 flops instead of losing its length, and the case
  failed. The `tie` case, which ties the same flop's shift input low,
  cuts the chain whatever its order.
- Tile outputs carry no load limit in the tile's view, so `flag_head`
  drives 31.7 fF at 210.7 ps (run 26); no buffer stands at the tile's
  pins.
- The top's synthesis gives 36,384 cells against 24,208 in the trial
  synthesis, mostly buffers and faster gates from ABC's mapping for
  delay (`runs/19-closure.rst`).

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

Two design defects were mended after release 1.0, each with a testbench
case that fails before the change (design review R13, R14 and R24):

- 10419fc: each tile holds three beats a substream and `bs_route` gives
  each substream three credits, so that the first beats of a stage can
  enter while the last beat of the stage before is still read. With two,
  `par_ready` fell for 37 or 38 cycles after each stage boundary when
  the stage's data ended a few bits into a beat. The encoder places each
  beat by the beat two before it. The tile grew from 4,759 to 5,004 um2
  of cells.
- 288e545: the APB bridge loads its read data and error only with a
  response, never on a core reset, and decides the refusal at the `pclk`
  end from the synchronized core reset. A core reset one `core_clk` cycle
  before the `pclk` edge that completed a read could give a mix of the
  old value and 0.

The bench's sustained figure moved from 965.1 to 967.4; peak and latency
stayed at 1000 and 15 (run 31).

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
and on broken copies of it, which must fail for their own reasons. Last,
it joins two small timing views into tables over the input transition and
must refuse a view that lacks a constraint (`make view-tables-test`).

`make signoff` builds both levels from a clean checkout (the top on the
routed tile's views, so the tile is built first, and the top through its
ECO stage, `make top-eco`), runs `signoff run` on the tile and then on
the top, and then the project's own checks: the
four-state reset simulation (`make xcheck`), the SLVT, utilization, outline
and channel check (`make targets`, with its failing cases in `make
targets-test`), the scan shift simulation of every chain (`make
scan-shift`, `make scan-shift-test`) and flat timing across both levels
(`make flat`). Each own check runs even after one before it fails, and
`make signoff` then ends in failure.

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

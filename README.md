# Ymir-LED

Ymir-LED is the latent entropy decoder of a phone processor's learned-image
codec. It takes the mean and scale that the context network predicts for
each latent, decodes the residuals of the coded positions from 64
range-coded substreams, and sends reconstructed latents to the synthesis
network. It is built in ASAP7 at 900 MHz as one decode tile (`ymir_tile`),
placed sixteen times, and a top level (`ymir_led`) that holds the input,
deal, return and output logic, the registers and the APB bridge.

<img src="runs/ymir_led-final.png" width="480" alt="Routed top level: tiles in two rows of eight with the spine between them">

**The design is not signed off.** Run 32 gave SIGNOFF PASS at both levels
(the tile with 27 checks, the top with 29 checks; `runs/32-skew.rst`), but
flat timing, an own check, read hold -2.0 ps at FF at one endpoint across
the tile boundary. The cause was the tile's timing views, which left the
tile's derates out of their constraints, gave the top derated arrivals to
derate again and held every arc at the ideal clock transition (side runs
33-v1 and 33-v2, `runs/33-views.rst`). With the mended views, sign-off of
run 32's routed top reads that miss too (hold -2.8 ps at FF at the same
endpoint, 1 of 17,717), and every other path into a tile within 0.8 ps of
flat timing. The ECO stage's repair rounds now read the parasitics and the
constraints in sign-off's order, with the hold uncertainty at the tiles'
clock pins, and their report equals sign-off's on run 32's top (side run
33-e1). The views are inputs of the top's synthesis, so the top must be
laid out again with both changes. That build, run 34, one `make signoff`
from a clean checkout, has not finished (`runs/34-build.rst`): the tile
repeats run 31's up to its ECO stage, which now reads as sign-off does and
leaves setup at -0.52 ps at SS at one endpoint, and the top had reached
synthesis.

Release 1.0 (commit 4f79efc, run 28) was `make signoff` from a clean
checkout with an empty build folder: the tile gave SIGNOFF PASS, the top
SIGNOFF FAIL (`runs/28-release.rst`). Since then the tile holds three beat
places a substream, so that a vector is accepted every cycle across stage
boundaries, and the APB bridge keeps its read data stable under a core
reset. Run 31 built both levels on that RTL from an empty build folder
(`runs/31-build.rst`); run 32 is the top's ECO stage with its skew round
and trim on run 31's routed top, and sign-off of both levels. The
die-area goals stand at 9,970.1 um2 for the tile and 228,542.1 um2 for the
top, derived for three beat places, and both levels meet them.

## Side runs 33: the tile's views and the ECO stage's reading

Side runs on run 32's routed top and run 31's routed tile, with no change
to the layout (`runs/33-views.rst`). Sign-off ran `--only
slack,clocks,electrical` against views written by the mended
`flow/ymir_tile/abstract.tcl`; flat timing is run 32's.

| path at the boundary | flat timing | old views | mended views (33-v2) |
|---|---|---|---|
| hold at FF, `release_gain[7]` into `tiles[6]` | -2.0 ps | +8.0 ps or more | -2.8 ps |
| hold at FF, `return_valid` into `tiles[7]` | +3.1 ps | | +3.0 ps |
| hold at FF, `cfg_wdata[7]` into `tiles[5]` | +3.6 ps | | +3.1 ps |
| setup at SS, `tiles[14]` into `tiles[11]` | +5.9 ps | +3.3 ps | +7.6 ps |
| setup at SS, `tiles[0]` into `tiles[12]` | +7.7 ps | | +8.8 ps |

The first report of an ECO repair round on the same top read setup
-23.5 ps and hold -46.5 ps with the SDC read before the parasitics, and
+7.6 ps and -2.8 ps, sign-off's figures, in sign-off's order with the hold
uncertainty at the tiles' clock pins (33-e1).

## Latest build: run 32

Run 32 is `make top-eco` of main in run 31's build folder: the tile and
the top's flow up to its two ECO repair rounds are run 31's, kept by their
stamps; the skew round (one pass), the trim and the finishing step ran.
Then the sign-off runs and the own checks, by hand (`make targets
targets-test scan-shift top-image-final views flat`).

| level | verdict | failed or open | passed |
|---|---|---|---|
| `ymir_tile` | SIGNOFF PASS | none | 27 checks |
| `ymir_led` | SIGNOFF PASS | none | 29 checks, DRC among them |

The top's verdict holds for the tile's views of that run. With the mended
views the top's `slack` check fails (hold -2.8 ps at FF, side run 33-v2).

- Cause of run 31's misses: the router took the trunk's two west
  first-level nets round the register region (35.9 and 32.4 fF against
  9.6 and 10.2 fF for their east twins), so the west tiles saw the clock
  92 to 108 ps after the east ones at SS; paths from the west into the
  east tiles lost that much (setup -88.6 ps), and the latents unit's port
  registers at the east end were clocked early (port skew 68.6 ps). The
  ECO stage's hold report differed from sign-off's (+6.8 against
  -7.2 ps at FF) because it read the SDC before the parasitics, so the
  register that the port budgets count from was chosen without them.
- Skew round: measured one corner a session, as sign-off does, over
  1,006 leaf branches and the 16 tiles; 18 delay buffers (4 at
  `tiles[14]`, 3 at `tiles[12]`, 2 at `tiles[10]` and `tiles[13]`, 1 at
  `tiles[15]` and at six register leaves) for a planned -5.2 ps, 287 hold
  buffers at 279 inputs, one driver to SL for slew; 597 nets and 723
  neighbours routed again (49,135 violations to 0 in 14 rounds, 1 h
  49 min). Routed: setup -21.2 ps at SS; 50 cells of the failing paths to
  SL: -3.4 ps at 2 endpoints.
- Trim: two skew buffers to the regular threshold voltage (setup +3.3 ps
  at SS), then three clock buffers of early port registers (the port
  skew at SS from 67.5 to 53.9 ps in the stage's session), no wire
  changed.
- Top sign-off: `signoff run signoff/ymir_led.toml -j 9
  --record` (06:45 to 08:00): SIGNOFF PASS, 29 checks. Setup +3.3 ps at
  SS (`tiles[14]` into `tiles[11]` through the return crossbar), +163.6 ps
  at TT, +229.7 ps at FF; output setup +44.2 ps at SS; hold +3.9 ps at FF
  (`par_data[252]` into `parameters/entry_one[252]`), +24.7 ps at SS and
  +14.5 ps at TT; shift met. No slew or capacitance miss (worst 260.2 ps
  against 320 at FF). Port skew 53.9 ps at SS, 51.6 at TT and 50.3 at FF
  against 55.6 ps (0 of 1,188 port registers over); clock-pin slew
  44.2 ps at TT; mean arrival 635.7 ps at SS. DRC clean on 463 of 2,312
  windows (507,849 markers in 18 stock rules aside, 4,420 s); LVS and
  routing clean (0 violations, 0 opens of 50,451 nets); IR drop 0.65% on
  VDD; power 97.62 mW (89.15 mW in the tiles); 36,589 cells synthesized,
  49,213 placed (7,721.7 um2); bench, coverage (100% and 99.6%), mutants
  (96.7%, 93.3% by the design's own bench alone, 100% in control),
  equivalence, gate simulation and crossings pass.
- Tile sign-off (the layout of run 31, under the new die-area goal):
  SIGNOFF PASS, 27 checks; setup +0.1 ps at SS, hold +7.2 ps at FF, IR
  0.16%, 5.572 mW, die 9,970.1 um2.
- Own checks on the top: targets (SLVT 15.3% of 49,213 own cells, whole
  design 17.6% of 669,293; outline 2.000; widest channel 11.92 um) and
  targets-test pass; scan shift passes 35 chains of 90,302 flops (tile
  3 passed); flat timing (`make flat`, on the sign-off netlists and
  parasitics): function setup met at SS (+0.8 ps inside a tile, +5.9 ps
  across the boundary, +23.0 ps in the top), hold -2.0 ps at FF in both
  modes at 1 endpoint across the boundary (`releaser/release_gain[7]`
  into `tiles[6]`), shift setup met. `make views` wrote every view.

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
| top cells of its own logic | 30,000, and 1.5 times that synthesized (plan 15,000) | 36,589 synthesized and 49,213 routed, counted by sign-off (not met; run 32); the flow's first synthesis gave 44,306 (run 03) | `runs/32-skew.rst`, `runs/03-top-tile-views.rst` |
| tile setup and hold, SS and FF, both modes | 0 | setup +0.1 ps at SS (the input `beat_data[98]`), hold +7.2 ps at FF (met; run 31) | `runs/31-build.rst` |
| tile slew, clock-pin slew | Liberty's limit, 60 ps | no pin over; clock pins 22.5 ps at TT (met; run 31) | `runs/31-build.rst` |
| tile DRC, LVS, routing, equivalence, crossings | clean | clean (run 31) | `runs/31-build.rst` |
| tile static IR drop | 1% (the tile's share of 3%) | 0.16% (1.10 mV) at 5.572 mW (run 31) | `runs/31-build.rst` |
| tile utilization | 60%, within one point | 60.0% routed (run 31) | `scripts/check_targets.tcl` |
| tile die area | at most 9,970.1 um2 | 9,970.1 um2, 70.74 x 140.94 um (met; run 31's tile, signed off in run 32) | `signoff run`, goals |
| SLVT share | at most 35% a level | tile 17.7%, top 15.3% of its own 49,213 cells, whole design 17.6% (met; run 32) | `scripts/check_targets.tcl` |
| outline | 2:1, plain channels at most 12 um, die at most 228,542.1 um2 | 675.00 x 337.50 um (2.000, 227,812.5 um2), spine 53.46 um, channels 11.92 um, end strips 11.74 and 11.77 um (met; run 32) | `scripts/check_targets.tcl` |
| top setup and hold after routing, SS and FF | 0 | setup +3.3 ps at SS, +163.6 ps at TT, +229.7 ps at FF; output setup +44.2 ps at SS; hold +3.9 ps at FF, +24.7 ps at SS (met; run 32, through the tile's views of that run). With the mended views: setup +7.6 ps at SS, hold -2.8 ps at FF at 1 endpoint (not met; side run 33-v2). Run 31, before the skew round: setup -88.6 ps at SS (53 endpoints), `bs_ready` -13.3 ps, hold -7.2 ps at FF (191 input paths) | `runs/32-skew.rst` |
| top slew, clock-pin slew, port skew | Liberty's limit, 60 ps, 55.6 ps | no pin over (260.2 ps at FF); clock pins 44.2 ps at TT; port skew 53.9 ps at SS, 51.6 at TT, 50.3 at FF (met; run 32). Run 31: 3 slew pins, port skew 68.6 ps at SS | `runs/32-skew.rst` |
| top DRC, LVS, routing | clean | 0 router violations; LVS and routing clean; DRC clean on the deck's 463 of 2,312 windows, 507,849 markers in 18 stock rules aside (run 32) | `runs/32-skew.rst` |
| top equivalence, gate simulation, structure, grid | clean | pass (run 32) | `runs/32-skew.rst` |
| top static IR drop | 2% | 0.65% on VDD (4.53 mV), 0.50% on VSS (3.47 mV) (run 32) | `runs/32-skew.rst` |
| power, sustained workload | | 97.62 mW, 89.15 mW of it in the tiles (5.572 mW each) (run 32) | `signoff run`, power |
| scan shift | every chain | top 35 of 35 chains (90,302 scan flops: 32 tile chains of 2,567 and 2,568, top chains 32 and 33 of 4,004 and 4,054, chain 34 of 84 on `pclk`), tile 2 of 2 (run 32) | `scripts/scan_shift.sh` |
| flat timing across both levels | 0 | func setup met at SS (+0.8 ps inside a tile, +5.9 ps across the boundary, +23.0 ps in the top); hold -2.0 ps at FF in both modes at 1 endpoint across the boundary, +22.7 ps at SS; shift setup met (not met; run 32). Run 31: setup -85.0 ps at SS, hold -7.1 ps at FF | `scripts/flat_timing.sh` |

NUM_CLASSES is 6, the value in the accepted range of 6 to 10 that comes
nearest the planned 22,000 cells a tile (32,038 at 6, 33,767 at 8 and
34,975 at 10).

## Closed

- Tile: every sign-off check on the RTL with three beat places passes
  (run 32's sign-off of run 31's tile: SIGNOFF PASS, 27 checks), at
  60.0% utilization and 9,970.1 um2.
- Die area: both levels meet the goals derived for three beat places,
  9,970.1 um2 for the tile and 228,542.1 um2 for the top (run 32).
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
- Top setup, `bs_ready` and slew: met at every corner in both modes (run
  32: setup +3.3 ps at SS, no slew miss; +7.6 ps at SS with the mended
  views, side run 33-v2). The cause of run 31's miss was the trunk's
  detour in the west (see the latest build); the skew round, its routing
  and the trim mended it.
- Tile views against flat timing: the views carry the derated constraints
  and the plain arrivals, over the clock's transition too, and sign-off
  through them reads each path into a tile within 0.8 ps of flat timing
  at FF and within 1.7 ps at SS on run 32's top (side run 33-v2).
- The ECO stage's reading: the repair rounds, the skew round and the
  trim read the parasitics, the SDC and the parasitics again, as sign-off
  does, and the repair rounds keep the SDC's hold uncertainty at the
  tiles' clock pins; their first report on run 32's top equals sign-off's
  (side run 33-e1).
- Top port skew: 53.9 ps at SS, 51.6 at TT, 50.3 at FF against
  55.6 ps (run 32; 68.6 ps at SS in run 31).
- Top routing, LVS and DRC: 0 router violations and LVS clean (run 32);
  DRC clean on the deck's 463 of 2,312 windows, 507,849 markers in 18
  stock rules aside (run 32, 4,420 s).
- Top clock-pin slew: at most 60 ps at TT at every register since run 27
  (run 32: 44.2 ps).
- Top grid and IR: the chain-end buffers' supply pins are on the grid
  since the tree step connects them (51d82fc); 0.65% drop on VDD (run
  32).
- Top structure, equivalence, the RTL comparison, gate simulation,
  crossings, power, macros, constraints and exceptions: pass (run 32).
- Ports: `lat_*` come straight from flops (run 19); `scan_in` hold met
  by free-running chain ends (run 27).
- Hand-off views: `make views` writes every view (run 32).
- Sign-off record: both levels' figures were recorded from run 32's
  sign-off (`signoff run --record`, `runs/signoff.csv`).
- `scan_out[32]` slew: within its limit since the repeaters on the
  `scan_out` port nets (run 29; 531.6 ps in release 1.0).

## Open items

It stands in `signoff/pending` too.

- Top hold at FF and flat timing across both levels: hold -2.0 ps at FF
  in both modes at 1 endpoint across the tile boundary,
  `releaser/release_gain[7]` into `tiles[6]` `release_gain_port[7]`, in
  flat timing (run 32), and -2.8 ps at sign-off with the mended views
  (side run 33-v2); function setup met at SS (+0.8 ps) and shift met. The
  cause, the tile's views, is mended in the flow, which has not yet laid
  the top out with them. Run 31 read -85.0 ps setup and -7.1 ps hold.
- One run: run 32's layout was built stage by stage over two sessions
  (run 31's tile and repair rounds, then the skew round), and the sign-off
  runs and own checks were started by hand; `make signoff` from a clean
  checkout has not finished on this flow. It takes about 13 hours (tile
  2 h, top to routing 3 h, repair rounds 4.6 h, skew round 2.1 h,
  sign-off 1.3 h), longer than a working session. The own checks
  `xcheck` and `scan-shift-test` were last run in run 31, on the same RTL
  and tile.
- The ECO stage's repair rounds load both corners in one session, where
  sign-off picks the register that the port budgets count from one corner
  at a time (`bitstream/head_data[107]` at SS and TT,
  `registers/tile_rdata[0]` at FF on run 32's top). Their hold on the
  top's own inputs therefore differs from sign-off's: `par_data[252]`
  reads +7.2 ps in the round and +3.9 ps at sign-off (side run 33-e1),
  within the stage's 15 ps hold margin.
- Tile setup after its ECO stage in run 34: -0.52 ps at SS at
  `loop.s3_difference[127]` (1 endpoint, the next +1.96 ps), although
  setup repair reached +25.0 ps on its estimate; the nets that the
  detailed router moves beside the changed ones cost up to 25 ps on the
  subtractor's paths. Run 31's tile, repaired with the SDC read before the
  parasitics, signed off at +0.1 ps.
- The top's own hand-off views (`make views`) are written by
  `write_timing_model` alone, so their setup and hold constraints leave
  out the top's derates and their arcs hold the ideal clock transition,
  as the tile's did before side run 33-v2.
- The tile's slow view carries the latest arrivals only, so hold at SS on
  paths out of a tile is read easier through it than in flat timing, by
  the spread of the tile's output paths; flat timing checks it.
- Own check `scan-shift-test`, case `cut`: it feeds the shift input of
  the middle flop of the tile's chain 0 from that flop's D net, so
  whether it cuts the chain depends on the chain order. On run 31's tile
  the D net comes from a logic gate and the case is refused as it must
  be (5 of 5 cases pass). On the tiles of runs 28 and 29 that net was
  the output of another flop of the same chain through an inverter, the
  chain shifted 1,296 flops instead of losing its length, and the case
  failed. The `tie` case, which ties the same flop's shift input low,
  cuts the chain whatever its order.
- The skew round's planner holds the port registers within 90 ps of each
  other, not within 55.6 ps of the mean, so on run 32's top it delayed
  only one latents leaf, and the port skew was met only by the trim's
  threshold-voltage swaps (53.9 ps at SS in the stage's session, 1.7 ps
  inside the limit).
- Run 32's layout is not what `make` now builds, since the tile's views
  and the ECO stage changed after it (commit ca83487 builds it).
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
it joins two small timing views into derated tables over the input and
clock transitions and must refuse a view that lacks a constraint and
measures that lack a transition (`make view-tables-test`), and
the skew round's planner must plan a small case and refuse measures that
lack an option (`make skew-plan-test`).

`make signoff` builds both levels from a clean checkout (the top on the
routed tile's views, so the tile is built first, and the top through its
ECO stage, `make top-eco`: two repair rounds, the skew round and its
trim), runs `signoff run` on the tile and then on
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

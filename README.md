# Ymir-LED

Ymir-LED is the latent entropy decoder of a phone processor's learned-image
codec. It takes the mean and scale that the context network predicts for
each latent, decodes the residuals of the coded positions from 64
range-coded substreams, and sends reconstructed latents to the synthesis
network. It is built in ASAP7 at 900 MHz as one decode tile (`ymir_tile`),
placed sixteen times, and a top level (`ymir_led`) that holds the input,
deal, return and output logic, the registers and the APB bridge.

![Placed top level, tiles in two rows of eight with the spine between them](runs/ymir_led-place.png)

**The design is not signed off.** The tile has been through three full
`signoff run`s, and a fourth on the ECO's result was stopped after 20 of
its checks. In the last complete one (run 12) every check passed but
setup (-22.1 ps), hold at FF (-16.3 ps) and slew (22 pins); the ECO stage
on the routed tile, run twice (run 13), did not close them. The top has been placed and its clock tree built, with setup and
hold met after the tree, but global routing does not yet converge, so the
top has had no full sign-off run. The RTL is not frozen, because the top's
routing may call for a change to the buses between the deal and the
tiles. The open items stand below and, row by row, in `signoff/pending`.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| sustained throughput | at least 950 vectors per kcycle | 965.1 | testbench `test=workload`, sign-off bench run |
| peak throughput | 1000 vectors per kcycle | 1000 | testbench `test=peak` |
| latency without stalls | at most 16 cycles | 15 | testbench `test=latency` |
| coverage, lines and branches | 90% | top 100% and 99.6%, tile 100% and 98.9% | `signoff run --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 at both levels | `signoff run --only mutants` |
| tile cells | 44,000 (plan 22,000) | 36,148 synthesized, 40,319 routed | `runs/12-tile-signoff-3.rst` |
| top cells of its own logic | 30,000, and 1.5 times that synthesized (plan 15,000) | 44,306 synthesized | `runs/03-top-tile-views.rst` |
| tile setup and hold, SS and FF, both modes | 0 | run 12: -22.1 ps setup (6 endpoints), -16.3 ps hold at FF (160); after the first ECO -33.7 ps (102) and -16.6 ps (57); after the second -42.9 ps (14) and -14.7 ps (137) | `runs/12-tile-signoff-3.rst`, `runs/13-tile-eco.rst` |
| tile slew | Liberty's limit | 22 pins up to 340 ps against 320 ps in run 12, none after the first ECO, 38 after the second | `runs/13-tile-eco.rst` |
| tile DRC, LVS, routing, equivalence, crossings | clean | clean in run 12; 8 router patches missing from the GDS after the first ECO, LVS clean after the second | `runs/12-tile-signoff-3.rst` |
| tile static IR drop | 1% (the tile's share of 3%) | 0.16% (1.10 mV) at 5.82 mW | `runs/12-tile-signoff-3.rst` |
| tile utilization | 60% | 60.0% placed, 66.7% routed with the hold buffers | `scripts/check_targets.tcl`, sign-off |
| SLVT share | at most 35% a level | tile 16.8% routed (run 12), top 13.1% placed (run 14), 16.6% over all 681,814 cells | `scripts/check_targets.tcl` |
| outline | 2:1, plain channels at most 12 um | 626.94 x 313.47 um (2.000); spine 45.09 um, channels 10.58 um, end strips up to 11.88 um | `scripts/check_targets.tcl` on the placed top |
| top clock skew at SS | within the port budgets | 36 ps over the top's registers, tile pins 5.2 ps apart; after the tree setup +2.3 ps, hold +7.4 ps | `runs/14-top-spine.rst` |
| top setup and hold after routing | 0 | not routed | `runs/11-top-route.rst` |
| top static IR drop | 2% | not measured | |

NUM_CLASSES is 6, the value in the accepted range of 6 to 10 that comes
nearest the planned 22,000 cells a tile (32,038 at 6, 33,767 at 8 and
34,975 at 10).

## Open items

- Top: global routing. The buses from the deal to each tile cross the
  spine near the register file, with 1,797 nets over one cut against about
  1,350 tracks in a 30 um spine. The spine is now 45 um, and a shared beat
  bus is the architecture change that would remove about 2,000 of those
  nets (`runs/11-top-route.rst`, `runs/14-top-spine.rst`). Until the top is
  routed, its sign-off,
  flat timing, scan shift on the final netlist, power and IR drop are not
  measured.
- Tile: setup and hold at the port registers. The input window between
  the budgets (0 to 80% of the period from the mean clock arrival) is too
  narrow for the hold buffers that a fast input needs at FF: a path short
  by 18 ps at FF needs about 30 ps more at SS, where it has about 60 ps of
  setup slack. The corrected ECO stage holds setup and so left 157 port
  registers short of hold, and on its result sign-off still reads setup
  -42.9 ps, hold -14.7 ps and 38 pins over the slew limit.
  The next attempt is a positive minimum input delay in the tile's budget,
  which the top then meets against the tile's hold arcs. The routed tile
  is at 66.7% utilization against the target of 60%, because of about
  3,600 hold buffers, most on the shift paths between neighbouring
  flip-flops.
- The tile and the top's own logic are over their planned cell counts
  (45% and about three times), though under their ceilings.
- RTL freeze is not declared yet.

## Using the repository

The test command, which CI runs, is:

    make ci

It checks the model and the cases, runs `signoff run --only
lock,design,bench,coverage,mutants` on the top and `--only
lock,design,bench,coverage` on the tile, takes the tile through placement
with its own floorplan and scan chain check, and runs `signoff run --early`
on the placed tile and on the top's netlist.

`make signoff` builds both levels from a clean checkout, runs `signoff run`
on the tile and then on the top, and then the project's own checks: the
four-state reset simulation (`make xcheck`), the SLVT, utilization, outline
and channel check (`make targets`, with its failing cases in `make
targets-test`), the scan shift simulation of every chain (`make
scan-shift`, `make scan-shift-test`) and flat timing across both levels
(`make flat`).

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

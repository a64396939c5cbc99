# Ymir-LED top flow settings

YMIR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
YMIR_FLOW := $(YMIR_ROOT)/flow/ymir_led
export YMIR_FLOW_DIR = $(YMIR_FLOW)

export DESIGN_NAME = ymir_led
export DESIGN_NICKNAME = ymir_led
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(sort $(wildcard $(YMIR_ROOT)/rtl/lib/*.v)) \
                       $(sort $(wildcard $(YMIR_ROOT)/rtl/top/*.v))
export VERILOG_INCLUDE_DIRS = $(YMIR_ROOT)/rtl
export SDC_FILE = $(YMIR_ROOT)/constraints/ymir_led.sdc
export YMIR_SDC = $(SDC_FILE)

# Tile views
YMIR_TILE_VIEWS ?= $(YMIR_ROOT)/build/ymir_tile
export YMIR_TILE_VIEWS
export ADDITIONAL_LEFS = $(YMIR_TILE_VIEWS)/ymir_tile.lef
export ADDITIONAL_LIBS = $(YMIR_TILE_VIEWS)/ymir_tile_slow.lib
export ADDITIONAL_GDS = $(YMIR_TILE_VIEWS)/ymir_tile.gds

# Corners
export CORNER = WC
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(YMIR_FLOW)/setrc.tcl
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(YMIR_TILE_VIEWS)/ymir_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(YMIR_TILE_VIEWS)/ymir_tile_fast.lib

# Synthesis
# Keep every module so that placement can group cells by function.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The spine and the channels take what the outline leaves. With the 2:1
# ratio, plain channels and end strips of at most 12 um bound the die
# width, and so its height: a spine of 53.4 um and channels of 11.9 um give
# a die of 675.00 x 337.50 um, channels of 11.92 um and end strips of about
# 11.75 um. At 45 um the gain
# registers' own wiring overflowed the register region (2,054 gcell edges
# at global routing, run 20 D).
export YMIR_SPINE_UM = 53.4
export YMIR_CHANNEL_UM = 11.9
export PRE_FLOORPLAN_TCL = $(YMIR_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(YMIR_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(YMIR_FLOW)/tiles.tcl
export YMIR_HALO_UM = 1
export MACRO_PLACE_HALO = $(YMIR_HALO_UM) $(YMIR_HALO_UM)
export MACRO_ROWS_HALO_X = $(YMIR_HALO_UM)
export MACRO_ROWS_HALO_Y = $(YMIR_HALO_UM)
export PDN_TCL = $(YMIR_FLOW)/pdn.tcl
export FOOTPRINT_TCL = $(YMIR_FLOW)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(YMIR_FLOW)/regions.tcl
export YMIR_BUS_REGION_FILL = 0.35
export YMIR_REGISTER_REGION_FILL = 0.15
# Gain words stand in every YMIR_ARRAY_ROW_STEP-th row of the spine, five
# columns of 37 words. With every third row (three columns) global routing
# left 3,166 gcell edges over capacity in the array (run 25), with every
# fourth 858 and with every fifth 353 (side runs 25-x12 and 25-x15).
export YMIR_ARRAY_ROW_STEP = 5
export POST_GLOBAL_PLACE_TCL = $(YMIR_FLOW)/place_global.tcl
export POST_RESIZE_TCL = $(YMIR_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(YMIR_FLOW)/place_finish.tcl
export TNS_END_PERCENT = 100
# Repair slew and capacitance with a margin, because the routed spine nets
# carry more than placement estimates (run 19: 48.9 fF routed against
# 21.8 fF estimated on a tile's flag output, 76.8 against 55.0 fF on the
# release broadcast)
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# Clock tree
# The own trunk is built ahead of the stock step, and the stock step then
# builds the trees below the trunk's taps and the pclk tree.
export PRE_CTS_TCL = $(YMIR_FLOW)/clock_tree.tcl
export YMIR_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export YMIR_TRUNK_REPEAT_UM = 60
export YMIR_REGISTER_CLOCK_LEAD = 4
export YMIR_GATE_CLOCK_LEAD = 1
export YMIR_BALANCE_BUFFER_PS = 26
# A leaf buffer further than this outside its registers' box moves to them
# (leaf_moves.tcl)
export YMIR_LEAF_REACH_UM = 20
# A scan_out port net longer than this gets repeaters (port_repeaters.tcl):
# in run 27, 247 um read 125.5 ps of slew at SS when routed, 346 um 531.6 ps
export YMIR_SCAN_OUT_REACH_UM = 200
export YMIR_SCAN_OUT_REPEATER = BUFx4_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(YMIR_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Routing
# Global routing and its repair run in the project's own step
# (global_route.tcl), which reads these settings. FastRoute, not CUGR: on
# run 19's trial tree CUGR left 55,633 of wire overflow and sent spine nets
# round the tiles (setup -1417.6 ps, TNS -589.5 ns), while FastRoute after
# 15 rounds left 1,035 in the register region and read -551.6 ps and
# -87.9 ns, with 12% less wire.
export PRE_GLOBAL_ROUTE_TCL = $(YMIR_FLOW)/route_setup.tcl
# Resistance-aware layer assignment puts the timing-critical nets on the
# upper layers, whose resistance per um is a quarter of M2's: on run 25's
# tree the return crossbar's worst path went from -115.25 ps to met
# (side run 25-x10).
export GLOBAL_ROUTE_ARGS = -allow_congestion -congestion_iterations 15 -verbose -resistance_aware
export YMIR_SHIFT_SDC = $(YMIR_ROOT)/constraints/ymir_led.shift.sdc
# Two repair rounds on the global routes: slew, capacitance, setup and
# hold, then legalization and an incremental route of the changed nets.
# Repair runs outside the incremental route: inside it, repair_design took
# over 20 minutes for its first 4,000 nets in run 19. One round met setup
# on the global routes, but the incremental route left 3 to 8 endpoints
# missing again (side runs 25-x13 and 25-x15), which the second round takes.
export YMIR_GRT_REPAIR_ROUNDS = 2
# Detailed routing stops after ten rounds. In run 16 it took three hours
# for 17 rounds on 7 threads, from 44,552 violations to 246, with 377 left
# after the tenth; the rest fall by a few dozen a round. The leftovers are
# judged by sign-off's routing and DRC checks.
export DETAILED_ROUTE_END_ITERATION = 10

# Finishing
# Sign-off measures the static drop with the bumps as sources, so the
# flow's own drop analysis, which feeds the whole grid, is left out, and
# so are the stage metrics, which take minutes at this size.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1

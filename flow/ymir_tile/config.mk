# Ymir-LED tile flow settings

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = ymir_tile
export DESIGN_NICKNAME = ymir_tile

# Design
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TILE_ROOT)/rtl/lib/clock_gate.v $(sort $(wildcard $(TILE_ROOT)/rtl/tile/*.v))
export VERILOG_INCLUDE_DIRS = $(TILE_ROOT)/rtl
export SDC_FILE = $(TILE_ROOT)/constraints/ymir_tile.sdc
export YMIR_TILE_SDC = $(TILE_ROOT)/constraints/ymir_tile.sdc

# Libraries
# The first Vt gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)/setrc.tcl

# Synthesis
# Leave the arithmetic to ABC's own mapping pass, with no adder map and no
# ABC pass inside synth. The stock full-adder cells are slow at this clock.
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
export DIE_AREA = 0 0 70.74 140.94
export CORE_AREA = 0.54 1.08 70.20 139.86
export MAX_ROUTING_LAYER = M5
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_replace.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TILE_FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/gate.tcl
# Repair slew to 10% under the limit: routing added up to 6% (runs/12).
export SLEW_MARGIN = 10

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

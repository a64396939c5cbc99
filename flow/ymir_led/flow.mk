# Ymir-LED top flow targets

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW := $(TOP_ROOT)/flow/ymir_led
TOP_WORK := $(TOP_ROOT)/build/ymir_led
TOP_RESULTS := $(TOP_WORK)/results/asap7/ymir_led/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/ymir_led/base
FLOW_HOME ?= /opt/orfs/flow

# Threads are pinned so that runs repeat exactly: eight up to the clock tree
# and twelve for routing, finishing and the ECO stage, which run alone
TOP_CORES := 8
TOP_ROUTE_CORES := 12

# The top is built against the routed tile's views. The tile's early views
# (tile-abstract-early, from its tree database) let the top start while the
# tile is routed, with TOP_TILE_VIEWS=build/ymir_tile/early on the command
# line, but a top routed with them fails sign-off's macro check, since the
# tile's repair changes the threshold-voltage layers of its abstract after
# the tree. Finishing always takes the routed tile's views.
TOP_TILE_VIEWS ?= build/ymir_tile
TOP_TILE_FILES = $(addprefix $(abspath $(TOP_TILE_VIEWS))/,ymir_tile.lef ymir_tile_slow.lib ymir_tile_fast.lib)
TOP_FINAL_VIEWS := $(TOP_ROOT)/build/ymir_tile

# DONT_USE_CELLS must be given here because the platform overwrites it.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN. Synthesis also
# keeps off SDF*, which would take the scan mux for an enable. Later stages
# may size the scan flip-flops.
TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) \
	YMIR_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) NUM_CORES=$(TOP_CORES)

# Stage inputs, hashed by content
TOP_SYNTH_INPUTS = $(TOP_ROOT)/rtl/ymir_pkg.vh \
	$(sort $(wildcard $(TOP_ROOT)/rtl/lib/*.v)) $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.v)) \
	$(TOP_ROOT)/constraints/ymir_led.sdc $(TOP_TILE_FILES)
TOP_FLOORPLAN_INPUTS = $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/columns.tcl \
	$(TOP_FLOW)/tiles.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/scan_swap.tcl \
	$(TOP_FLOW)/setrc.tcl
TOP_PLACE_INPUTS = $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/register_array.tcl $(TOP_FLOW)/place_global.tcl \
	$(TOP_FLOW)/scan_stitch.tcl \
	$(TOP_FLOW)/place_repair.tcl $(TOP_FLOW)/place_finish.tcl
TOP_CTS_INPUTS = $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/clock_report.tcl \
	$(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/leaf_moves.tcl $(TOP_FLOW)/chain_ends.tcl $(TOP_FLOW)/port_repeaters.tcl \
	$(TOP_FLOW)/post_cts.tcl $(TOP_ROOT)/constraints/ymir_led.sdc \
	$(TOP_ROOT)/flow/ymir_tile/scan_restitch.tcl
TOP_GRT_INPUTS = $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/route_setup.tcl \
	$(TOP_ROOT)/constraints/ymir_led.shift.sdc
TOP_ROUTE_INPUTS =
TOP_FINAL_INPUTS = $(addprefix $(TOP_FINAL_VIEWS)/,ymir_tile.lef ymir_tile_slow.lib ymir_tile_fast.lib) \
	$(TOP_FINAL_VIEWS)/ymir_tile.gds

# Print the settings of config.mk under the named headings, without
# comments, so that a comment edit or a later stage's setting reruns nothing
top_section = awk '/^\# (Sources|Tile views|Corners|Synthesis|Floorplan|Placement|Clock tree|Routing|Finishing)$$/ \
	{ keep = index("|$(1)|", "|" substr($$0, 3) "|") > 0 } keep && !/^\#/' $(TOP_FLOW)/config.mk

# Run ORFS steps when the hash of the inputs, of the config.mk sections and
# of the stage before differs from the stamp. Arguments: stage, stage
# before, inputs, cells kept off, ORFS steps, result, config.mk sections.
define top_stage
@mkdir -p $(TOP_WORK)/stamps; \
hash=$$( { cat $(3) /dev/null $(if $(2),$(TOP_WORK)/stamps/$(2).sha); $(call top_section,$(7)); echo '$(4) $(or $(8),$(TOP_CORES))'; } | sha256sum | cut -c1-64 ); \
if [ -f $(TOP_RESULTS)/$(6) ] && [ "$$hash" = "$$(cat $(TOP_WORK)/stamps/$(1).sha 2>/dev/null)" ]; then \
	echo "top-$(1): inputs unchanged, keeping $(6)"; \
else \
	echo "top-$(1): running $(5)"; \
	rm -f $(TOP_WORK)/stamps/$(1).sha; \
	start=$$(date +%s); \
	rm -f $(TOP_RESULTS)/$(6); \
	$(TOP_ORFS) NUM_CORES=$(or $(8),$(TOP_CORES)) DONT_USE_CELLS='$(4)' $(5) && \
	test -s $(TOP_RESULTS)/$(6) && \
	echo "$$hash" > $(TOP_WORK)/stamps/$(1).sha && \
	echo "top-$(1): done in $$(( $$(date +%s) - start )) s"; \
fi
endef

.PHONY: top-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-check top-check-test top-image top-image-final top-bumps

# Build the tile's views when one of the tile flow's own folders is used
top-views:
ifeq ($(TOP_TILE_VIEWS),build/ymir_tile)
	$(MAKE) --no-print-directory tile-abstract
endif
ifeq ($(TOP_TILE_VIEWS),build/ymir_tile/early)
	$(MAKE) --no-print-directory tile-abstract-early
endif
	@for view in $(TOP_TILE_FILES); do \
		test -s $$view || { echo "top-views: missing $$view"; exit 1; }; \
	done

top-synth: top-views
	$(call top_stage,synth,,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_DONT_USE),do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb,Sources|Tile views|Corners|Synthesis)

top-floorplan: top-synth
	$(call top_stage,floorplan,synth,$(TOP_FLOORPLAN_INPUTS),$(TOP_DONT_USE),do-floorplan,2_floorplan.odb,Floorplan)

top-place: top-floorplan
	$(call top_stage,place,floorplan,$(TOP_PLACE_INPUTS),$(TOP_DONT_USE),do-place,3_place.odb,Placement)

top-cts: top-place
	$(call top_stage,cts,place,$(TOP_CTS_INPUTS),$(TOP_DONT_USE),do-cts,4_cts.odb,Clock tree)

# Global routing and its repair are the project's own step, which reports
# the timing that decides whether detailed routing starts. The flow's run
# target pipes the log through tee, so the stage is judged by its result
# and by the gate lines of its log.
top-grt: top-cts
	$(call top_stage,grt,cts,$(TOP_GRT_INPUTS),$(TOP_DONT_USE),run RUN_SCRIPT=$(TOP_FLOW)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt,5_1_grt.odb,Routing,$(TOP_ROUTE_CORES))
	@grep -q "^gate final" $(TOP_LOGS)/5_1_grt.log || { echo "top-grt: the log holds no gate report"; exit 1; }
	@grep -A3 "^gate " $(TOP_LOGS)/5_1_grt.log | grep -v "^--"

top-route: top-grt
	$(call top_stage,route,grt,$(TOP_ROUTE_INPUTS),$(TOP_DONT_USE),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,Routing,$(TOP_ROUTE_CORES))

top-final: top-route tile-abstract
	@for view in $(TOP_FINAL_INPUTS); do \
		test -s $$view || { echo "top-final: missing $$view, run make tile-abstract"; exit 1; }; \
	done
	$(call top_stage,final,route,$(TOP_FINAL_INPUTS),$(TOP_DONT_USE),YMIR_TILE_VIEWS=$(TOP_FINAL_VIEWS) do-finish do-gds,6_final.gds,Finishing,$(TOP_ROUTE_CORES))
	@if [ "$$(cat $(TOP_WORK)/stamps/final.sha)" != "$$(cat $(TOP_WORK)/stamps/final_copy.sha 2>/dev/null)" ]; then \
		cp $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/final.odb && \
		cp $(TOP_RESULTS)/6_final.spef $(TOP_WORK)/final.spef && \
		cp $(TOP_WORK)/stamps/final.sha $(TOP_WORK)/stamps/final_copy.sha; \
	fi

# Repair slew, capacitance, setup and hold on the routed top, route the
# changed signal nets again on their guides, then let the flow write the
# final report, netlist, parasitics and GDS again. The stage reads the
# finished top's copy (final.odb and final.spef), because it overwrites the
# flow's results; make signoff, scan-shift, targets and views read its
# result. On run 27 every signal net was routed again, and sign-off read
# setup -281.5 ps after it against -107.1 ps before; with only the changed
# nets routed again (side run 29-e1, on release 1.0's top) sign-off read
# -36.4 ps, the stage's own figure after extraction.
TOP_ECO_INPUTS = $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/wire_scale.py $(TOP_FLOW)/setrc.tcl $(TOP_ROOT)/constraints/ymir_led.sdc
TOP_ECO_ROUTE_ROUNDS := 20
TOP_ECO_SETUP_MARGIN := 15
# Sign-off read the hold of an input path (par_valid into
# parameters/occupancy[0]) 8.6 ps below the stage's own report in side run
# 29-e1, where the margin was 8 ps
TOP_ECO_HOLD_MARGIN := 15
# Uncertainty at the tiles' clock pins in the ECO stage (eco.tcl): for
# setup, the SDC's 33 ps and 2 ps for the gap between the tile's view and
# flat timing, where the view read run 32's worst path into a tile 1.7 ps
# easier at SS (side run 33-v2); for hold, the SDC's 8 ps
TOP_ECO_TILE_SETUP_UNCERTAINTY := 35
TOP_ECO_TILE_HOLD_UNCERTAINTY := 8
# Cells this near a changed cell in its row have their nets routed again
TOP_ECO_NEIGHBOUR_UM := 1.0
# Only the changed nets and their row neighbours are routed again
# (eco.tcl). With the access points computed ahead of the incremental route
# this converged on release 1.0's top (side run 29-e1: 0 violations after
# 9 rounds), and sign-off then read the stage's own setup figure to the
# digit (-36.4 ps). Routing every signal net again (run 27) lost the
# routes that repair had timed: sign-off read -281.5 ps after it.
TOP_ECO_REROUTE_ALL := 0
TOP_FINAL_ORFS = $(TOP_ORFS) YMIR_TILE_VIEWS=$(TOP_FINAL_VIEWS) NUM_CORES=$(TOP_ROUTE_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'
top_print = $$($(TOP_FINAL_ORFS) print-$(1) | sed -n "s/^$(1): //p")
# Rounds of the ECO stage. Each round reads the last one's routed database
# and its extracted parasitics (eco_N.odb and eco_N.spef), so that the
# nets that a round adds, which it sizes on estimated wires, are repaired
# again on their routed wires in the next one. In run 29 one round left
# setup at -92.2 ps at SS behind a buffer that it had added. A finished
# round is kept while the stage's inputs stay the same, so that a stopped
# stage goes on from the next round.
TOP_ECO_ROUNDS := 2
# The skew round after the repair rounds (skew.tcl, skew_plan.py): delay
# buffers at the heads of the early clock branches of the routed top. One
# buffer of the trunk's kind takes 25.1 ps at SS and 15.4 to 15.9 ps at FF
# inside a lead chain of run 31's routed top, but put in front of a tile it
# added 22 ps at SS (three in front of tiles[14] moved its worst path by
# 65.9 ps, with the new nets estimated), since the branch's old driver then
# drives a lighter load. Hold slack between branches at
# FF may fall to the floor, no lower; the port registers stay within the
# spread of each other at each corner, against the 55.6 ps that sign-off
# allows each of them from the mean.
TOP_ECO_SKEW_INPUTS = $(TOP_FLOW)/skew.tcl $(TOP_FLOW)/skew_plan.py
TOP_ECO_SKEW_STEP_SLOW := 22
TOP_ECO_SKEW_STEP_FAST := 14
# The slack past which the plan adds no buffer
TOP_ECO_SKEW_GOAL := 8
# Delay buffers for the inputs' hold, what one takes at FF at least, and
# the hold slack at FF below which an input gets them. On run 31's routed
# top 137 inputs missed hold at FF (-7.2 ps at worst) and 313 were below 5 ps.
TOP_ECO_SKEW_HOLD_BUFFER := BUFx2_ASAP7_75t_R
TOP_ECO_SKEW_HOLD_STEP := 9
TOP_ECO_SKEW_INPUT_HOLD_FLOOR := 4
TOP_ECO_SKEW_HOLD_FLOOR := 10
TOP_ECO_SKEW_SPREAD := 90
TOP_ECO_SKEW_MOST := 6
# Drivers of pins within this many ps of the 320 ps slew limit take the
# fastest threshold voltage (skew.tcl)
TOP_ECO_SKEW_SLEW_ROOM := 10
TOP_ECO_SKEW_DRY_RUN := 0
# Rounds of threshold-voltage swaps on the routed result (skew.tcl, touch)
TOP_ECO_SKEW_TOUCH_ROUNDS := 3
# Passes of the skew round, each on the last one's routed result, so that
# a pass plans again with the delays that the buffers took once routed
TOP_ECO_SKEW_PASSES := 1
# Rounds of the trim after the passes (skew_trim.tcl): a skew buffer of a
# branch that still misses setup takes the regular threshold voltage
TOP_ECO_SKEW_TRIM_ROUNDS := 4
# Then clock cells of early port registers take the regular threshold
# voltage, at most this many, until every port register is within the
# limit (sign-off's 5% of the period) less the room of the mean at SS
TOP_ECO_SKEW_PORT_LIMIT := 55.55
TOP_ECO_SKEW_PORT_ROOM := 4
TOP_ECO_SKEW_PORT_SWAPS := 40
# The skew round reads the kit's sequential views with the condition taken
# off the clock gates' clock arcs, as sign-off reads them (build/ymir_led/
# skew_libs, written by the stage), so that it times the registers behind a
# gate whose enable is held as sign-off does.
# Each corner's measures in a session of its own, side by side
TOP_SKEW_MEASURE_CORES := 6

.PHONY: top-eco

top-eco: top-final
	@hash=$$( { cat $(TOP_WORK)/stamps/final.sha $(TOP_ECO_INPUTS); echo '$(TOP_ECO_ROUNDS) $(TOP_ECO_ROUTE_ROUNDS) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_TILE_SETUP_UNCERTAINTY) $(TOP_ECO_TILE_HOLD_UNCERTAINTY) $(TOP_ECO_NEIGHBOUR_UM) $(TOP_ECO_REROUTE_ALL) $(TOP_ROUTE_CORES)'; } | sha256sum | cut -c1-64 ); \
	skew_hash=$$( { echo "$$hash"; cat $(TOP_ECO_SKEW_INPUTS); echo '$(TOP_ECO_SKEW_STEP_SLOW) $(TOP_ECO_SKEW_STEP_FAST) $(TOP_ECO_SKEW_HOLD_FLOOR) $(TOP_ECO_SKEW_SPREAD) $(TOP_ECO_SKEW_MOST) $(TOP_ECO_SKEW_GOAL) $(TOP_ECO_SKEW_HOLD_BUFFER) $(TOP_ECO_SKEW_HOLD_STEP) $(TOP_ECO_SKEW_INPUT_HOLD_FLOOR) $(TOP_ECO_SKEW_SLEW_ROOM) $(TOP_ECO_SKEW_TOUCH_ROUNDS) $(TOP_ECO_SKEW_DRY_RUN)'; } | sha256sum | cut -c1-64 ); \
	trim_hash=$$( { echo "$$skew_hash $(TOP_ECO_SKEW_PASSES)"; cat $(TOP_FLOW)/skew_trim.tcl; echo '$(TOP_ECO_SKEW_TRIM_ROUNDS) $(TOP_ECO_SKEW_PORT_LIMIT) $(TOP_ECO_SKEW_PORT_ROOM) $(TOP_ECO_SKEW_PORT_SWAPS)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(TOP_WORK)/eco.odb ] && [ "$$trim_hash" = "$$(cat $(TOP_WORK)/stamps/eco.sha 2>/dev/null)" ]; then \
		echo "top-eco: inputs unchanged, keeping eco.odb"; \
	else \
		echo "top-eco: repairing the routed top in $(TOP_ECO_ROUNDS) rounds"; \
		rm -f $(TOP_WORK)/stamps/eco.sha; \
		start=$$(date +%s); \
		export TOP_SLOW_LIBS="$(call top_print,SLOW_LIB_FILES)" TOP_FAST_LIBS="$(call top_print,FAST_LIB_FILES)" \
			TOP_FILL_CELLS="$(call top_print,FILL_CELLS)" \
			MIN_ROUTING_LAYER=$(call top_print,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call top_print,MAX_ROUTING_LAYER) \
			MIN_CLK_ROUTING_LAYER=$(call top_print,MIN_CLK_ROUTING_LAYER) \
			TOP_DONT_USE='$(TOP_DONT_USE)' YMIR_FLOW_DIR=$(TOP_FLOW) YMIR_SDC=$(TOP_ROOT)/constraints/ymir_led.sdc \
			YMIR_HALO_UM=$(call top_print,YMIR_HALO_UM) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
			ECO_ROUTE_ROUNDS=$(TOP_ECO_ROUTE_ROUNDS) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
			ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_INCREMENTAL_ARGS=-resistance_aware \
			ECO_TILE_SETUP_UNCERTAINTY=$(TOP_ECO_TILE_SETUP_UNCERTAINTY) ECO_TILE_HOLD_UNCERTAINTY=$(TOP_ECO_TILE_HOLD_UNCERTAINTY) ECO_NEIGHBOUR_UM=$(TOP_ECO_NEIGHBOUR_UM) \
			ECO_REROUTE_ALL=$(TOP_ECO_REROUTE_ALL); \
		input=$(TOP_WORK)/final; \
		for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
			output=$(TOP_WORK)/eco_$$round; \
			if [ -s $$output.odb ] && [ -s $$output.spef ] && \
				[ "$$hash $$round" = "$$(cat $(TOP_WORK)/stamps/eco_$$round.sha 2>/dev/null)" ]; then \
				echo "top-eco: round $$round inputs unchanged, keeping $$(basename $$output).odb"; \
				input=$$output; \
				continue; \
			fi; \
			rm -f $(TOP_WORK)/stamps/eco_$$round.sha; \
			echo "top-eco: round $$round from $$(basename $$input).odb"; \
			ECO_INPUT=$$input.odb ECO_SPEF=$$input.spef \
				ECO_PLACED=$${output}_placed.odb ECO_OUTPUT=$$output.odb \
				openroad -no_init -threads $(TOP_ROUTE_CORES) -exit $(TOP_FLOW)/eco.tcl \
				> $$output.log 2>&1 && \
			grep "FLW-097" $$output.log || \
			{ tail -20 $$output.log; echo "top-eco: FAILED, see build/ymir_led/eco_$$round.log"; exit 1; }; \
			echo "$$hash $$round" > $(TOP_WORK)/stamps/eco_$$round.sha; \
			input=$$output; \
		done; \
		export YMIR_TRUNK_BUFFER=$(call top_print,YMIR_TRUNK_BUFFER) \
			ECO_SKEW_STEP_SLOW=$(TOP_ECO_SKEW_STEP_SLOW) ECO_SKEW_STEP_FAST=$(TOP_ECO_SKEW_STEP_FAST) \
			ECO_SKEW_HOLD_FLOOR=$(TOP_ECO_SKEW_HOLD_FLOOR) ECO_SKEW_SPREAD=$(TOP_ECO_SKEW_SPREAD) \
			ECO_SKEW_MOST=$(TOP_ECO_SKEW_MOST) ECO_SKEW_GOAL=$(TOP_ECO_SKEW_GOAL) \
			ECO_SKEW_HOLD_BUFFER=$(TOP_ECO_SKEW_HOLD_BUFFER) ECO_SKEW_HOLD_STEP=$(TOP_ECO_SKEW_HOLD_STEP) ECO_SKEW_INPUT_HOLD_FLOOR=$(TOP_ECO_SKEW_INPUT_HOLD_FLOOR) \
			ECO_SKEW_SLEW_ROOM=$(TOP_ECO_SKEW_SLEW_ROOM) ECO_SKEW_DRY_RUN=$(TOP_ECO_SKEW_DRY_RUN); \
		mkdir -p $(TOP_WORK)/skew_libs; \
		for corner in SLOW FAST; do \
			eval libs=\"\$$TOP_$${corner}_LIBS\"; copies=""; \
			for lib in $$libs; do \
				case $$lib in \
				*_SEQ_*) copy=$(TOP_WORK)/skew_libs/$$(basename $$lib .gz); \
					zcat -f $$lib | sed 's/when : "(ENA) + (!ENA \* SE)";//' > $$copy; \
					copies="$$copies $$copy";; \
				*) copies="$$copies $$lib";; \
				esac; \
			done; \
			export TOP_$${corner}_LIBS="$$copies"; \
		done; \
		grep -q 'when : "(ENA)' $(TOP_WORK)/skew_libs/*.lib && \
			{ echo "top-eco: the clock gates' arcs keep their condition"; exit 1; }; \
		for pass in $$(seq 1 $(TOP_ECO_SKEW_PASSES)); do \
		if [ $$pass = 1 ]; then output=$(TOP_WORK)/eco_skew; stamp="$$skew_hash"; \
		else output=$(TOP_WORK)/eco_skew_$$pass; stamp="$$skew_hash $$pass"; fi; \
		name=$$(basename $$output); \
		if [ -s $$output.odb ] && [ -s $$output.spef ] && \
			[ "$$stamp" = "$$(cat $(TOP_WORK)/stamps/$$name.sha 2>/dev/null)" ]; then \
			echo "top-eco: skew round $$pass inputs unchanged, keeping $$name.odb"; \
		else \
			rm -f $(TOP_WORK)/stamps/$$name.sha; \
			echo "top-eco: skew round $$pass from $$(basename $$input).odb"; \
			export ECO_INPUT=$$input.odb ECO_SPEF=$$input.spef ECO_OUTPUT=$$output.odb; \
			pids=""; \
			for phase in slow fast; do \
				ECO_SKEW_PHASE=$$phase openroad -no_init -threads $(TOP_SKEW_MEASURE_CORES) -exit $(TOP_FLOW)/skew.tcl \
					> $${output}_$$phase.log 2>&1 & \
				pids="$$pids $$!"; \
			done; \
			measured=1; for pid in $$pids; do wait $$pid || measured=0; done; \
			[ $$measured = 1 ] && grep "FLW-09[67]" $${output}_slow.log $${output}_fast.log || \
			{ tail -5 $${output}_slow.log $${output}_fast.log; echo "top-eco: FAILED, see build/ymir_led/$${name}_slow.log and $${name}_fast.log"; exit 1; }; \
			ECO_SKEW_PHASE=apply openroad -no_init -threads $(TOP_ROUTE_CORES) -exit $(TOP_FLOW)/skew.tcl \
				> $$output.log 2>&1 && \
			grep "FLW-09[67]" $$output.log || \
			{ tail -20 $$output.log; echo "top-eco: FAILED, see build/ymir_led/$$name.log"; exit 1; }; \
			if [ "$(TOP_ECO_SKEW_DRY_RUN)" != 0 ]; then echo "top-eco: skew round dry run ended"; exit 0; fi; \
			ECO_SKEW_PHASE=touch ECO_SKEW_TOUCH_ROUNDS=$(TOP_ECO_SKEW_TOUCH_ROUNDS) \
				openroad -no_init -threads $(TOP_ROUTE_CORES) -exit $(TOP_FLOW)/skew.tcl \
				> $${output}_touch.log 2>&1 && \
			grep "FLW-09[6-8]" $${output}_touch.log || \
			{ tail -20 $${output}_touch.log; echo "top-eco: FAILED, see build/ymir_led/$${name}_touch.log"; exit 1; }; \
			echo "$$stamp" > $(TOP_WORK)/stamps/$$name.sha; \
		fi; \
		input=$$output; \
		done; \
		output=$(TOP_WORK)/eco_trim; \
		if [ -s $$output.odb ] && [ "$$trim_hash" = "$$(cat $(TOP_WORK)/stamps/eco_trim.sha 2>/dev/null)" ]; then \
			echo "top-eco: skew trim inputs unchanged, keeping eco_trim.odb"; \
		else \
			rm -f $(TOP_WORK)/stamps/eco_trim.sha; \
			echo "top-eco: skew trim from $$(basename $$input).odb"; \
			ECO_INPUT=$$input.odb ECO_SPEF=$$input.spef ECO_OUTPUT=$$output.odb \
				ECO_SKEW_TRIM_ROUNDS=$(TOP_ECO_SKEW_TRIM_ROUNDS) ECO_SKEW_PORT_LIMIT=$(TOP_ECO_SKEW_PORT_LIMIT) \
				ECO_SKEW_PORT_ROOM=$(TOP_ECO_SKEW_PORT_ROOM) ECO_SKEW_PORT_SWAPS=$(TOP_ECO_SKEW_PORT_SWAPS) \
				openroad -no_init -threads $(TOP_ROUTE_CORES) -exit $(TOP_FLOW)/skew_trim.tcl \
				> $$output.log 2>&1 && \
			grep "FLW-099" $$output.log || \
			{ tail -20 $$output.log; echo "top-eco: FAILED, see build/ymir_led/eco_trim.log"; exit 1; }; \
			echo "$$trim_hash" > $(TOP_WORK)/stamps/eco_trim.sha; \
		fi; \
		input=$$output; \
		cp $$input.odb $(TOP_RESULTS)/6_1_fill.odb && \
		$(TOP_FINAL_ORFS) do-6_report do-gds > $(TOP_WORK)/eco_finish.log 2>&1 && \
		cp $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/eco.odb && \
		echo "$$trim_hash" > $(TOP_WORK)/stamps/eco.sha && \
		echo "top-eco: done in $$(( $$(date +%s) - start )) s" || \
		{ tail -20 $(TOP_WORK)/eco_finish.log; echo "top-eco: FAILED, see build/ymir_led/eco_finish.log"; exit 1; }; \
	fi

# Own floorplan and scan check on the placed top, and its failing case
top-check: top-place
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_CONFIG=$(TOP_FLOW)/config.mk \
		openroad -no_init -no_splash -exit -threads 1 $(TOP_ROOT)/scripts/check_floorplan_top.tcl

top-check-test:
	$(TOP_ROOT)/tests/check_floorplan_top/run.sh

# Layout picture of the placed top
top-image: top-place
	IMAGE_DB=$(TOP_RESULTS)/3_place.odb IMAGE_BOXES=$(TOP_WORK)/place.boxes \
		openroad -no_init -no_splash -exit -threads 1 $(TOP_FLOW)/image.tcl
	mkdir -p $(TOP_ROOT)/runs
	klayout -b -r $(TOP_FLOW)/image.py -rd boxes=$(TOP_WORK)/place.boxes \
		-rd image=$(TOP_ROOT)/runs/ymir_led-place.png

# Layout picture of the finished top
top-image-final: top-eco
	IMAGE_DB=$(TOP_RESULTS)/6_final.odb IMAGE_BOXES=$(TOP_WORK)/final.boxes \
		openroad -no_init -no_splash -exit -threads 1 $(TOP_FLOW)/image.tcl
	klayout -b -r $(TOP_FLOW)/image.py -rd boxes=$(TOP_WORK)/final.boxes \
		-rd image=$(TOP_ROOT)/runs/ymir_led-final.png

# Bump feed points for the [power] table of the sign-off configuration, which
# includes the committed file
top-bumps: top-floorplan
	BUMPS_DB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_TOML=$(TOP_ROOT)/signoff/ymir_led.power.toml \
		openroad -no_init -no_splash -exit -threads 1 $(TOP_FLOW)/bumps.tcl

# Ymir-LED tile flow targets

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW)/../..)
TILE_WORK := $(TILE_ROOT)/build/ymir_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/ymir_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/ymir_tile/base
FLOW_HOME ?= /opt/orfs/flow

# Threads are pinned so that runs repeat exactly
TILE_CORES := 8

# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN. The platform
# overwrites DONT_USE_CELLS from a design config, so it is set here. SDFH is
# taken off the platform's list so that repair can size the scan flops.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

TILE_ORFS = $(MAKE) --no-print-directory -C $(TILE_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_WORK) \
	NUM_CORES=$(TILE_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)'

TILE_SETTINGS = cores=$(TILE_CORES) dont_use=$(TILE_DONT_USE) flow=$(FLOW_HOME)

# Stage inputs
TILE_RTL = $(TILE_ROOT)/rtl/ymir_pkg.vh $(TILE_ROOT)/rtl/lib/clock_gate.v \
	$(sort $(wildcard $(TILE_ROOT)/rtl/tile/*.v))
TILE_SDC = $(TILE_ROOT)/constraints/ymir_tile.sdc
TILE_SYNTH_INPUTS = $(TILE_RTL) $(TILE_SDC)
TILE_FLOORPLAN_INPUTS = $(TILE_FLOW)/scan_replace.tcl $(TILE_FLOW)/pdn.tcl
TILE_PLACE_INPUTS = $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/scan_stitch.tcl $(TILE_FLOW)/place_repair.tcl $(TILE_FLOW)/gate.tcl \
	$(TILE_FLOW)/setrc.tcl
TILE_CTS_INPUTS = $(TILE_FLOW)/post_cts.tcl $(TILE_FLOW)/scan_restitch.tcl
TILE_ABSTRACT_INPUTS = $(TILE_FLOW)/abstract.tcl $(TILE_FLOW)/view_tables.py $(TILE_SDC)
# Input transitions (ps) at which the timing views hold their setup and
# hold constraints (abstract.tcl); the last is the inputs' transition limit
TILE_VIEW_SLEWS := 0 40 80 120 160 200 250
# Clock transitions (ps) over which the views hold their constraints and
# clock-to-output delays; the first must be 0, at which the views are written
TILE_VIEW_CLOCK_SLEWS := 0 20 40
# Output loads (fF) at which abstract.tcl measures the outputs' arrivals
# for the views: two points of the clock-to-output tables' load index, which
# give each table's place and slope
TILE_VIEW_LOADS := 11.52 46.08

# Print the settings of config.mk under the named stage headings, without
# comments, so that a comment edit reruns nothing
tile_section = awk '/^\# (Design|Libraries|Synthesis|Floorplan|Placement|Clock tree and repair|Routing|Finishing)$$/ \
	{ keep = index("|$(1)|", "|" substr($$0, 3) "|") > 0 } keep && !/^\#/' $(TILE_FLOW)/config.mk

# Run a stage only when the hash of its inputs, its config.mk sections and
# the stage before it has changed. Arguments: stage, previous stage, config
# sections, input files, ORFS targets, result to keep as build/ymir_tile/STAGE.odb.
define tile_stage
@mkdir -p $(TILE_WORK); \
hash=$$( { $(if $(2),cat $(TILE_WORK)/$(2).stamp;) cat $(4) /dev/null; $(call tile_section,$(3)); echo '$(TILE_SETTINGS)'; } | sha256sum | cut -c1-32); \
if [ -f $(TILE_WORK)/$(1).odb ] && [ "$$hash" = "$$(cat $(TILE_WORK)/$(1).stamp 2>/dev/null)" ]; then \
	echo "tile-$(1): inputs unchanged, keeping build/ymir_tile/$(1).odb"; \
else \
	echo "tile-$(1): running $(5)"; \
	rm -f $(TILE_WORK)/$(1).stamp; \
	start=$$(date +%s); \
	$(TILE_ORFS) $(5) && \
	cp $(TILE_RESULTS)/$(6) $(TILE_WORK)/$(1).odb && \
	echo "$$hash" > $(TILE_WORK)/$(1).stamp && \
	echo "tile-$(1): done in $$(( $$(date +%s) - start )) s" || \
	{ echo "tile-$(1): FAILED, the logs are in build/ymir_tile/logs"; exit 1; }; \
fi
endef

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-eco tile-abstract tile-abstract-early
.PHONY: tile-check tile-check-test tile-picture tile-picture-final

tile-synth:
	$(call tile_stage,synth,,Design|Libraries|Synthesis,$(TILE_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)
	@cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_WORK)/synth.v
	@awk '/^ +[0-9]+ +[0-9.E+]+ +cells$$/ { print "tile-synth: " $$1 " cells" } \
		/Chip area/ { print "tile-synth: " $$NF " um2 of cells" }' $(TILE_REPORTS)/synth_stat.txt

tile-floorplan: tile-synth
	$(call tile_stage,floorplan,synth,Floorplan,$(TILE_FLOORPLAN_INPUTS),do-floorplan,2_floorplan.odb)

tile-place: tile-floorplan
	$(call tile_stage,place,floorplan,Placement,$(TILE_PLACE_INPUTS),do-place,3_place.odb)

tile-cts: tile-place
	$(call tile_stage,cts,place,Clock tree and repair,$(TILE_CTS_INPUTS),do-cts,4_cts.odb)

tile-route: tile-cts
	$(call tile_stage,route,cts,Routing,,do-route,5_route.odb)

tile-final: tile-route
	$(call tile_stage,final,route,Finishing,,do-finish do-gds,6_final.odb)
	@if [ "$$(cat $(TILE_WORK)/final.stamp)" != "$$(cat $(TILE_WORK)/final_spef.stamp 2>/dev/null)" ]; then \
		cp $(TILE_RESULTS)/6_final.spef $(TILE_WORK)/final.spef && \
		cp $(TILE_WORK)/final.stamp $(TILE_WORK)/final_spef.stamp; \
	fi

# Repair the last slew, setup and hold misses on the routed database, then
# let the flow write the final report, netlist, parasitics and GDS again
TILE_ECO_INPUTS = $(TILE_FLOW)/eco.tcl $(TILE_FLOW)/setrc.tcl $(TILE_SDC)

tile-eco: tile-final
	@hash=$$( { cat $(TILE_WORK)/final.stamp $(TILE_ECO_INPUTS); echo '$(TILE_DONT_USE)'; } | sha256sum | cut -c1-32); \
	if [ -f $(TILE_WORK)/eco.stamp ] && [ "$$hash" = "$$(cat $(TILE_WORK)/eco.stamp)" ]; then \
		echo "tile-eco: inputs unchanged"; \
	else \
		echo "tile-eco: repairing the routed tile"; \
		rm -f $(TILE_WORK)/eco.stamp; \
		start=$$(date +%s); \
		slow=$$($(TILE_ORFS) print-SLOW_LIB_FILES | sed -n "s/^SLOW_LIB_FILES: //p"); \
		fast=$$($(TILE_ORFS) print-FAST_LIB_FILES | sed -n "s/^FAST_LIB_FILES: //p"); \
		fill=$$($(TILE_ORFS) print-FILL_CELLS | sed -n "s/^FILL_CELLS: //p"); \
		TILE_DONT_USE='$(TILE_DONT_USE)' TILE_SLOW_LIBS="$$slow" TILE_FAST_LIBS="$$fast" TILE_FILL_CELLS="$$fill" \
			TILE_FLOW_DIR=$(TILE_FLOW) YMIR_TILE_SDC=$(TILE_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
			ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_HOLD_BUFFER_PS=11 ECO_HOLD_BUFFER_SLOW_PS=30 \
			ECO_INPUT=$(TILE_WORK)/final.odb ECO_SPEF=$(TILE_WORK)/final.spef ECO_OUTPUT=$(TILE_RESULTS)/6_1_fill.odb \
			openroad -no_init -threads $(TILE_CORES) -exit $(TILE_FLOW)/eco.tcl \
			> $(TILE_WORK)/eco.log 2>&1 && \
		$(TILE_ORFS) do-6_report do-gds > $(TILE_WORK)/eco_finish.log 2>&1 && \
		cp $(TILE_RESULTS)/6_final.odb $(TILE_WORK)/eco.odb && \
		cp $(TILE_RESULTS)/6_final.gds $(TILE_WORK)/ymir_tile.gds && \
		echo "$$hash" > $(TILE_WORK)/eco.stamp && \
		grep "FLW-0961\|worst slack" $(TILE_WORK)/eco.log && \
		echo "tile-eco: done in $$(( $$(date +%s) - start )) s" || \
		{ tail -20 $(TILE_WORK)/eco.log; echo "tile-eco: FAILED, see build/ymir_tile/eco.log"; exit 1; }; \
	fi

# Write each corner's timing view in a session of its own, since with several
# corners loaded the fast view takes the slow clock-to-output delays.
# Arguments: database, parasitics (empty: estimated from placement), folder,
# and optionally the corners (slow first, as its session writes the LEF) and
# the thread count.
define tile_views
for corner in $(or $(4),slow fast typical); do \
	echo "tile-abstract: writing the $$corner view in $(3)"; \
	case $$corner in slow) key=SLOW_LIB_FILES;; fast) key=FAST_LIB_FILES;; *) key=TC_NLDM_LIB_FILES;; esac; \
	libs=$$($(TILE_ORFS) print-$$key | sed -n "s/^$$key: //p"); \
	TILE_CORNER=$$corner TILE_VIEW_SLEWS='$(TILE_VIEW_SLEWS)' TILE_VIEW_LOADS='$(TILE_VIEW_LOADS)' TILE_VIEW_CLOCK_SLEWS='$(TILE_VIEW_CLOCK_SLEWS)' TILE_LIBS="$$libs" TILE_DB=$(1) TILE_SPEF=$(2) TILE_VIEWS_DIR=$(3) \
		YMIR_TILE_SDC=$(TILE_SDC) TILE_FLOW_DIR=$(TILE_FLOW) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		openroad -no_init -threads $(or $(5),$(TILE_CORES)) -exit $(TILE_FLOW)/abstract.tcl \
		> $(3)/abstract_$$corner.log 2>&1 || { tail -20 $(3)/abstract_$$corner.log; exit 1; }; \
done
endef

tile-abstract: tile-eco
	@hash=$$( { cat $(TILE_WORK)/eco.stamp $(TILE_ABSTRACT_INPUTS); echo '$(TILE_VIEW_SLEWS) $(TILE_VIEW_LOADS) $(TILE_VIEW_CLOCK_SLEWS)'; } | sha256sum | cut -c1-32); \
	if [ -f $(TILE_WORK)/ymir_tile.lef ] && [ "$$hash" = "$$(cat $(TILE_WORK)/abstract.stamp 2>/dev/null)" ]; then \
		echo "tile-abstract: inputs unchanged"; \
	else \
		rm -f $(TILE_WORK)/abstract.stamp; \
		$(call tile_views,$(TILE_WORK)/eco.odb,$(TILE_RESULTS)/6_final.spef,$(TILE_WORK)) && \
		echo "$$hash" > $(TILE_WORK)/abstract.stamp; \
	fi

# Early views from the clock tree's database, with wires estimated from
# placement, so that the top can be placed and its tree built while the
# tile is routed: make top-cts TOP_TILE_VIEWS=build/ymir_tile/early. The
# top is finished against the routed tile's views.
tile-abstract-early: tile-cts
	@mkdir -p $(TILE_WORK)/early; \
	hash=$$( { cat $(TILE_WORK)/cts.stamp $(TILE_ABSTRACT_INPUTS) $(TILE_FLOW)/setrc.tcl; echo '$(TILE_VIEW_SLEWS) $(TILE_VIEW_LOADS) $(TILE_VIEW_CLOCK_SLEWS)'; } | sha256sum | cut -c1-32); \
	if [ -f $(TILE_WORK)/early/ymir_tile.lef ] && [ "$$hash" = "$$(cat $(TILE_WORK)/early/abstract.stamp 2>/dev/null)" ]; then \
		echo "tile-abstract-early: inputs unchanged"; \
	else \
		rm -f $(TILE_WORK)/early/abstract.stamp; \
		$(call tile_views,$(TILE_WORK)/cts.odb,,$(TILE_WORK)/early) && \
		echo "$$hash" > $(TILE_WORK)/early/abstract.stamp; \
	fi

# Own floorplan and scan check on the placed tile
TILE_CHECK = CHECK_ODB=$(TILE_WORK)/place.odb openroad -no_init -threads 1 -exit \
	$(TILE_ROOT)/scripts/check_floorplan.tcl

tile-check: tile-place
	@CHECK_CONFIG=$(TILE_FLOW)/config.mk $(TILE_CHECK)

# Run the check against a config at 75% utilization, which it must refuse
tile-check-test: tile-place
	@echo "tile-check-test: checking the placed tile against tests/cases/floorplan_util75"
	@if CHECK_CONFIG=$(TILE_ROOT)/tests/cases/floorplan_util75/config.mk $(TILE_CHECK) \
		> $(TILE_WORK)/check_util75.log 2>&1; then \
		cat $(TILE_WORK)/check_util75.log; \
		echo "tile-check-test: FAIL, the check passed a 75% floorplan"; exit 1; \
	fi
	@grep -q "FAIL  utilization .* core in the settings" $(TILE_WORK)/check_util75.log || \
		{ cat $(TILE_WORK)/check_util75.log; echo "tile-check-test: FAIL, the check stopped for another reason"; exit 1; }
	@grep "FAIL" $(TILE_WORK)/check_util75.log
	@echo "tile-check-test: ok, the check refused the 75% floorplan"
	@echo "tile-check-test: checking a placed tile with one scan chain cut"
	@CHECK_SOURCE=$(TILE_WORK)/place.odb CHECK_BROKEN=$(TILE_WORK)/broken_chain.odb \
		openroad -no_init -threads 1 -exit $(TILE_ROOT)/tests/cases/broken_chain/break.tcl \
		> $(TILE_WORK)/broken_chain.log 2>&1 || { cat $(TILE_WORK)/broken_chain.log; exit 1; }
	@if CHECK_ODB=$(TILE_WORK)/broken_chain.odb CHECK_CONFIG=$(TILE_FLOW)/config.mk \
		openroad -no_init -threads 1 -exit $(TILE_ROOT)/scripts/check_floorplan.tcl \
		> $(TILE_WORK)/check_broken_chain.log 2>&1; then \
		cat $(TILE_WORK)/check_broken_chain.log; \
		echo "tile-check-test: FAIL, the check passed a cut chain"; exit 1; \
	fi
	@grep -q "FAIL  chain 0 runs from" $(TILE_WORK)/check_broken_chain.log || \
		{ cat $(TILE_WORK)/check_broken_chain.log; echo "tile-check-test: FAIL, the check stopped for another reason"; exit 1; }
	@grep "FAIL" $(TILE_WORK)/check_broken_chain.log
	@echo "tile-check-test: ok, the check refused the cut chain"

tile-picture: tile-place
	QT_QPA_PLATFORM=offscreen TILE_ODB=$(TILE_WORK)/place.odb TILE_IMAGE=$(TILE_ROOT)/runs/ymir_tile-place.png \
		openroad -no_init -gui -exit $(TILE_FLOW)/picture.tcl

# The routed tile after its ECO, for the run records
tile-picture-final: tile-eco
	QT_QPA_PLATFORM=offscreen TILE_ODB=$(TILE_WORK)/eco.odb TILE_IMAGE=$(TILE_ROOT)/runs/ymir_tile-final.png \
		openroad -no_init -gui -exit $(TILE_FLOW)/picture.tcl

# Ymir-LED build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

.PHONY: help cases check-model bench ci ci-function ci-flow ci-top-synth ci-tile-views view-tables-test skew-plan-test ci-top-floorplan ci-top-check signoff xcheck

help:
	@echo "make ci        checks that CI runs on every landing"
	@echo "make bench     testbench on the RTL at both levels"
	@echo "make signoff   every level from RTL to GDS, then sign-off"
	@echo "make views     hand-off views of both levels into build/views"

# Regenerate the test cases
cases:
	$(PYTHON) model/gen_cases.py

# Check the model and the committed cases
check-model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# Run the testbench through sign-off at both levels
bench:
	$(SIGNOFF) run signoff/ymir_led.toml --only lock,design,bench --out $(BUILD)/signoff/bench-ymir_led
	$(SIGNOFF) run signoff/ymir_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench-ymir_tile

# Checks of every landing: function and flow side by side
ci:
	@mkdir -p $(BUILD)/ci
	@echo "ci: function checks and flow checks start, logs in $(BUILD)/ci"
	@$(MAKE) --no-print-directory ci-function & function=$$!; \
	$(MAKE) --no-print-directory ci-flow & flow=$$!; \
	wait $$function; function_status=$$?; wait $$flow; flow_status=$$?; \
	for part in function flow; do echo "== ci-$$part"; tail -40 $(BUILD)/ci/$$part.log; done; \
	grep -h "^ci-" $(BUILD)/ci/function.log $(BUILD)/ci/flow.log; \
	failed=$$(( (function_status != 0) + (flow_status != 0) )); \
	echo "ci: $$(( 2 - failed )) passed, $$failed failed"; \
	exit $$failed

ci-function:
	@set -o pipefail; { \
	echo "ci-function: model" && $(MAKE) --no-print-directory check-model && \
	echo "ci-function: top bench, coverage and mutants" && \
	$(SIGNOFF) run signoff/ymir_led.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci-ymir_led && \
	echo "ci-function: tile bench and coverage" && \
	$(SIGNOFF) run signoff/ymir_tile.toml --only lock,design,bench,coverage -j 6 --out $(BUILD)/signoff/ci-ymir_tile && \
	echo "ci-function: 3 passed, 0 failed"; } > $(BUILD)/ci/function.log 2>&1 || \
	{ echo "ci-function: failed"; tail -30 $(BUILD)/ci/function.log; exit 1; }

ci-flow:
	@set -o pipefail; { \
	echo "ci-flow: tile through placement" && $(MAKE) --no-print-directory tile-place && \
	echo "ci-flow: tile floorplan check" && $(MAKE) --no-print-directory tile-check tile-check-test && \
	echo "ci-flow: tile early sign-off" && \
	$(SIGNOFF) run signoff/ymir_tile.toml --early $(BUILD)/ymir_tile/place.odb -j 4 --out $(BUILD)/signoff/early-ymir_tile && \
	echo "ci-flow: top synthesis" && $(MAKE) --no-print-directory ci-top-synth && \
	echo "ci-flow: top early sign-off" && \
	$(SIGNOFF) run signoff/ymir_led.toml --early $(CI_TOP_NETLIST) -j 4 --out $(BUILD)/signoff/early-ymir_led && \
	echo "ci-flow: abstract of the placed tile" && $(MAKE) --no-print-directory ci-tile-views && \
	echo "ci-flow: top floorplan" && $(MAKE) --no-print-directory ci-top-floorplan && \
	echo "ci-flow: top floorplan check" && $(MAKE) --no-print-directory ci-top-check && \
	echo "ci-flow: views check on an empty view" && $(MAKE) --no-print-directory views-test && \
	echo "ci-flow: tile view tables on a broken view" && $(MAKE) --no-print-directory view-tables-test && \
	echo "ci-flow: skew plan on a small case and on broken measures" && $(MAKE) --no-print-directory skew-plan-test && \
	echo "ci-flow: 11 passed, 0 failed"; } > $(BUILD)/ci/flow.log 2>&1 || \
	{ echo "ci-flow: failed"; tail -30 $(BUILD)/ci/flow.log; exit 1; }

# The tile's timing views join views written at several input transitions
# and take the derates from the measures (flow/ymir_tile/view_tables.py):
# two views of a small case must join into derated tables over the clock's
# transition too, with the earliest plain arrivals, and a view that lacks a
# constraint or measures that lack a transition must stop the join
VIEW_TABLES_CASE := tests/cases/view_tables
view_tables_run = $(PYTHON) flow/ymir_tile/view_tables.py $(BUILD)/view_tables/$(1).lib \
	--measures $(VIEW_TABLES_CASE)/$(2) --arrivals min \
	0:$(VIEW_TABLES_CASE)/at_0.lib 100:$(VIEW_TABLES_CASE)/$(3)
view-tables-test:
	@mkdir -p $(BUILD)/view_tables
	@$(call view_tables_run,good,measures.tsv,at_100.lib)
	@grep -q 'values("14.00000, 16.00000", "29.00000, 31.00000");' $(BUILD)/view_tables/good.lib && \
		grep -q 'values("90.00000, 99.00000", "93.00000, 102.00000");' $(BUILD)/view_tables/good.lib && \
		grep -q 'max_transition : 100.0;' $(BUILD)/view_tables/good.lib || \
		{ echo "view-tables-test: FAIL, the joined case lacks its derated table, arrivals or limit"; exit 1; }
	@if $(call view_tables_run,broken,measures.tsv,broken_at_100.lib) > $(BUILD)/view_tables/broken.log 2>&1; then \
		echo "view-tables-test: FAIL, a view without its fall constraint was joined"; exit 1; fi
	@grep -q "FAIL, .*broken_at_100.lib holds 1 constraints" $(BUILD)/view_tables/broken.log || \
		{ cat $(BUILD)/view_tables/broken.log; echo "view-tables-test: FAIL, the join stopped for another reason"; exit 1; }
	@if $(call view_tables_run,unmeasured,broken_measures.tsv,at_100.lib) > $(BUILD)/view_tables/unmeasured.log 2>&1; then \
		echo "view-tables-test: FAIL, a view was joined without the measures of one transition"; exit 1; fi
	@grep -q "FAIL, no measure for the setup_rising rise constraint of data_in at 100.0 ps" $(BUILD)/view_tables/unmeasured.log || \
		{ cat $(BUILD)/view_tables/unmeasured.log; echo "view-tables-test: FAIL, the join stopped for another reason"; exit 1; }
	@echo "view-tables-test: the case joins with its derates, and the broken view and measures stop the join"

# The skew round's planner (flow/ymir_led/skew_plan.py): a small case of two
# branches must plan two buffers for the late one, and measures without
# every option must stop the plan
SKEW_PLAN_CASE := tests/cases/skew_plan
skew-plan-test:
	@mkdir -p $(BUILD)/skew_plan
	@$(PYTHON) flow/ymir_led/skew_plan.py $(SKEW_PLAN_CASE)/good.txt > $(BUILD)/skew_plan/good.log 2>&1 || \
		{ cat $(BUILD)/skew_plan/good.log; echo "skew-plan-test: FAIL, the case gave no plan"; exit 1; }
	@grep -qx "COUNT B 2" $(BUILD)/skew_plan/good.log && grep -q "^PLAN 8.7 -30.0 2$$" $(BUILD)/skew_plan/good.log || \
		{ cat $(BUILD)/skew_plan/good.log; echo "skew-plan-test: FAIL, the case gave another plan"; exit 1; }
	@if $(PYTHON) flow/ymir_led/skew_plan.py $(SKEW_PLAN_CASE)/no_goal.txt > $(BUILD)/skew_plan/no_goal.log 2>&1; then \
		echo "skew-plan-test: FAIL, measures without the goal gave a plan"; exit 1; fi
	@grep -q "no OPTION goal" $(BUILD)/skew_plan/no_goal.log || \
		{ cat $(BUILD)/skew_plan/no_goal.log; echo "skew-plan-test: FAIL, the plan stopped for another reason"; exit 1; }
	@echo "skew-plan-test: the case plans two buffers, and measures without the goal stop the plan"

# Synthesize the top with the tile as a black box from its RTL, so that the
# top's constraints can be judged before the tile's views exist
CI_TOP := $(CURDIR)/$(BUILD)/ci_top
CI_TOP_NETLIST := $(CI_TOP)/results/asap7/ymir_led/base/1_2_yosys.v

ci-top-synth:
	@mkdir -p $(CI_TOP)
	$(MAKE) --no-print-directory -C $(CI_TOP) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/ymir_led/config.mk WORK_HOME=$(CI_TOP) NUM_CORES=4 \
		DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' \
		ADDITIONAL_LIBS= ADDITIONAL_LEFS= 'SLOW_LIB_FILES=$$(WC_NLDM_LIB_FILES)' 'FAST_LIB_FILES=$$(BC_NLDM_LIB_FILES)' \
		"VERILOG_FILES=$$(ls $(CURDIR)/rtl/lib/*.v $(CURDIR)/rtl/top/*.v $(CURDIR)/rtl/tile/*.v | tr '\n' ' ')" \
		SYNTH_BLACKBOXES=ymir_tile do-yosys-canonicalize do-yosys
	@test -s $(CI_TOP_NETLIST)

# Floorplan the top from that netlist on an abstract of the placed tile, with
# wires estimated from placement, and check it
CI_FLOORPLAN := $(CURDIR)/$(BUILD)/ci_top_floorplan
CI_FLOORPLAN_VIEWS := $(CI_FLOORPLAN)/tile
CI_FLOORPLAN_RESULTS := $(CI_FLOORPLAN)/results/asap7/ymir_led/base
CI_FLOORPLAN_DB := $(CI_FLOORPLAN_RESULTS)/2_floorplan.odb

# The floorplan check reads the views' pins, not their timing: two input
# transitions keep the tables and the transition limit in the views
ci-tile-views: TILE_VIEW_SLEWS := 0 250
ci-tile-views:
	@test -s $(TILE_WORK)/place.odb || { echo "ci-tile-views: no placed tile, run make tile-place"; exit 1; }
	@rm -rf $(CI_FLOORPLAN_VIEWS) && mkdir -p $(CI_FLOORPLAN_VIEWS)
	@$(call tile_views,$(TILE_WORK)/place.odb,,$(CI_FLOORPLAN_VIEWS),slow fast,4)
	@for view in ymir_tile.lef ymir_tile_slow.lib ymir_tile_fast.lib; do \
		test -s $(CI_FLOORPLAN_VIEWS)/$$view || { echo "ci-tile-views: missing $$view"; exit 1; }; \
	done

# Clear the folder first, so that a failed run cannot leave an old database
# to be checked
ci-top-floorplan:
	@test -s $(CI_TOP_NETLIST) || { echo "ci-top-floorplan: no netlist, run make ci-top-synth"; exit 1; }
	@test -s $(CI_FLOORPLAN_VIEWS)/ymir_tile.lef || { echo "ci-top-floorplan: no tile abstract, run make ci-tile-views"; exit 1; }
	@rm -rf $(CI_FLOORPLAN)/results $(CI_FLOORPLAN)/logs $(CI_FLOORPLAN)/reports $(CI_FLOORPLAN)/objects
	@mkdir -p $(CI_FLOORPLAN_RESULTS)
	cp $(CI_TOP_NETLIST) $(CI_FLOORPLAN_RESULTS)/1_2_yosys.v
	cp $(CI_TOP)/results/asap7/ymir_led/base/1_2_yosys.sdc $(CI_FLOORPLAN_RESULTS)/1_2_yosys.sdc
	$(MAKE) --no-print-directory -C $(CI_FLOORPLAN) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/ymir_led/config.mk WORK_HOME=$(CI_FLOORPLAN) \
		YMIR_TILE_VIEWS=$(CI_FLOORPLAN_VIEWS) NUM_CORES=4 DONT_USE_CELLS='$(TOP_DONT_USE)' \
		do-1_synth do-floorplan
	@test -s $(CI_FLOORPLAN_DB)

ci-top-check:
	@tests/check_floorplan_top/run.sh floorplan $(CI_FLOORPLAN_DB) $(CI_FLOORPLAN)/check

# Four-state reset check, and its failure without resets
xcheck:
	scripts/xcheck.sh $(BUILD)/xcheck
	@if scripts/xcheck.sh $(BUILD)/xcheck-no-reset +no_reset > /dev/null; then \
		echo "xcheck: FAIL, passed with the resets left unknown"; exit 1; fi
	@echo "xcheck: refused the run without resets"

# Shift a pattern through every chain of both levels
.PHONY: scan-shift scan-shift-test flat

scan-shift: tile-eco top-eco
	scripts/scan_shift.sh tile $(BUILD)/ymir_tile/eco.odb
	scripts/scan_shift.sh top $(TOP_RESULTS)/6_final.odb $(BUILD)/ymir_tile/eco.odb

# Require the scan shift check to refuse broken chains
scan-shift-test: tile-eco
	scripts/scan_shift.sh test $(BUILD)/ymir_tile/eco.odb

# Flat timing of both levels from sign-off's netlists and parasitics
flat:
	FLAT_SUMMARY=$(BUILD)/flat/summary.rst scripts/flat_timing.sh

# Every level from RTL to GDS, then sign-off and the own checks. The tile's
# run must come first, because the top's run judges it. Every level and
# every own check runs even when one before it fails, and the target ends
# in failure when any of them failed. SIGNOFF OPEN exits 0 and counts as
# passed. The top is signed off after its ECO stage (top-eco), which
# repairs the last misses on the routed wires.
signoff: tile-abstract top-eco
	@failed=""; \
	$(SIGNOFF) run signoff/ymir_tile.toml -j 12 || failed="$$failed ymir_tile"; \
	$(SIGNOFF) run signoff/ymir_led.toml -j 12 || failed="$$failed ymir_led"; \
	for check in xcheck targets targets-test scan-shift scan-shift-test flat; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and every own check passed"

# Own checks of the layout targets that sign-off does not measure
TARGETS_WORK := $(BUILD)/targets
TARGETS_TILE_DB ?= $(BUILD)/ymir_tile/eco.odb
TARGETS_TOP_DB ?= $(BUILD)/ymir_led/results/asap7/ymir_led/base/6_final.odb
TARGETS_RUN = openroad -no_init -no_splash -exit -threads 1

.PHONY: targets targets-test

targets: tile-eco top-eco
	@status=0; \
	TARGETS_LEVEL=tile TARGETS_DB=$(TARGETS_TILE_DB) $(TARGETS_RUN) scripts/check_targets.tcl || status=1; \
	TARGETS_LEVEL=top TARGETS_DB=$(TARGETS_TOP_DB) TARGETS_TILE_DB=$(TARGETS_TILE_DB) \
		$(TARGETS_RUN) scripts/check_targets.tcl || status=1; \
	exit $$status

# The check must refuse a tile swapped to SLVT and a top with one wide channel
targets-test:
	@mkdir -p $(TARGETS_WORK)
	@echo "targets-test: tile with its RVT cells swapped to SLVT"
	@TARGETS_LEVEL=tile TARGETS_DB=$(TARGETS_TILE_DB) $(TARGETS_RUN) scripts/check_targets.tcl \
		> $(TARGETS_WORK)/tile.log 2>&1; grep -q "ok    SLVT" $(TARGETS_WORK)/tile.log || \
		{ cat $(TARGETS_WORK)/tile.log; echo "targets-test: FAIL, the source tile does not pass SLVT"; exit 1; }
	@TARGETS_SOURCE=$(TARGETS_TILE_DB) TARGETS_BROKEN=$(TARGETS_WORK)/slvt.odb \
		$(TARGETS_RUN) tests/cases/targets_slvt/to_slvt.tcl > $(TARGETS_WORK)/slvt_edit.log 2>&1 || \
		{ cat $(TARGETS_WORK)/slvt_edit.log; echo "targets-test: FAIL, the SLVT edit did not run"; exit 1; }
	@TARGETS_LEVEL=tile TARGETS_DB=$(TARGETS_WORK)/slvt.odb $(TARGETS_RUN) scripts/check_targets.tcl \
		> $(TARGETS_WORK)/slvt.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL  SLVT" $(TARGETS_WORK)/slvt.log; then \
		cat $(TARGETS_WORK)/slvt.log; echo "targets-test: FAIL, the SLVT tile was not refused (exit $$status)"; exit 1; fi
	@grep "FAIL" $(TARGETS_WORK)/slvt.log
	@echo "targets-test: ok, the check refused the SLVT tile"
	@echo "targets-test: top with a 15 um channel west of the last column"
	@TARGETS_LEVEL=top TARGETS_DB=$(TARGETS_TOP_DB) TARGETS_TILE_DB=$(TARGETS_TILE_DB) \
		$(TARGETS_RUN) scripts/check_targets.tcl > $(TARGETS_WORK)/top.log 2>&1; \
	if [ $$? -gt 1 ] || grep -q "over 12 um: .* between columns" $(TARGETS_WORK)/top.log; then \
		cat $(TARGETS_WORK)/top.log; echo "targets-test: FAIL, the source top already has a wide channel between columns"; exit 1; fi
	@TARGETS_SOURCE=$(TARGETS_TOP_DB) TARGETS_BROKEN=$(TARGETS_WORK)/wide_channel.odb \
		$(TARGETS_RUN) tests/cases/targets_wide_channel/open_channel.tcl > $(TARGETS_WORK)/channel_edit.log 2>&1 || \
		{ cat $(TARGETS_WORK)/channel_edit.log; echo "targets-test: FAIL, the channel edit did not run"; exit 1; }
	@TARGETS_LEVEL=top TARGETS_DB=$(TARGETS_WORK)/wide_channel.odb TARGETS_TILE_DB=$(TARGETS_TILE_DB) \
		$(TARGETS_RUN) scripts/check_targets.tcl > $(TARGETS_WORK)/channel.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "over 12 um: 15.00 um, between columns" $(TARGETS_WORK)/channel.log; then \
		cat $(TARGETS_WORK)/channel.log; echo "targets-test: FAIL, the wide channel was not refused (exit $$status)"; exit 1; fi
	@grep "FAIL\|over 12 um" $(TARGETS_WORK)/channel.log
	@echo "targets-test: ok, the check refused the wide channel"

include flow/ymir_tile/flow.mk
include flow/ymir_led/flow.mk
include flow/views.mk

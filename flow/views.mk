# Ymir-LED hand-off views

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VIEWS_FLOW := $(VIEWS_ROOT)/flow/views
VIEWS_OUT := $(VIEWS_ROOT)/build/views
VIEWS_TEST := $(VIEWS_ROOT)/build/views_test
FLOW_HOME ?= /opt/orfs/flow
VIEWS_RUN = openroad -no_init -no_splash -threads 4 -exit

# Sign-off's corners on ASAP7, which all take the platform's one set of rules
VIEWS_CORNERS := SS TT FF
VIEWS_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Routed databases and what the flow wrote from them
VIEWS_TILE := $(VIEWS_ROOT)/build/ymir_tile
VIEWS_TILE_DB = $(VIEWS_TILE)/eco.odb
VIEWS_TILE_GDS = $(VIEWS_TILE)/results/asap7/ymir_tile/base/6_final.gds
VIEWS_TOP_RESULTS := $(VIEWS_ROOT)/build/ymir_led/results/asap7/ymir_led/base
VIEWS_TOP_DB = $(VIEWS_TOP_RESULTS)/6_final.odb
VIEWS_TOP_SPEF = $(VIEWS_TOP_RESULTS)/6_final.spef
VIEWS_TOP_GDS = $(VIEWS_TOP_RESULTS)/6_final.gds
VIEWS_SDC = $(addprefix $(VIEWS_ROOT)/constraints/,ymir_tile.sdc ymir_tile.shift.sdc ymir_led.sdc ymir_led.shift.sdc)

# Stop at a view that is missing or empty
views_check = { test -s $(1) || { echo "views: FAIL, $(1) is missing or empty"; exit 1; }; \
	echo "views: $(notdir $(1)), $$(stat -c %s $(1)) bytes"; };

# Copy a view that the flow wrote. Arguments: source, name in the views folder.
views_copy = cp $(1) $(VIEWS_OUT)/$(2) || exit 1; $(call views_check,$(VIEWS_OUT)/$(2))

# Layout views of one level in one session. Arguments: level, database.
views_layout = echo "views: layout views of $(1) from $(2)"; \
	VIEWS_NAME=$(1) VIEWS_DB=$(2) VIEWS_DIR=$(VIEWS_OUT) VIEWS_RULES=$(VIEWS_RULES) VIEWS_CORNERS='$(VIEWS_CORNERS)' \
		$(VIEWS_RUN) $(VIEWS_FLOW)/layout.tcl > $(VIEWS_OUT)/logs/$(1)_layout.log 2>&1 || \
		{ tail -20 $(VIEWS_OUT)/logs/$(1)_layout.log; echo "views: FAIL, see $(VIEWS_OUT)/logs/$(1)_layout.log"; exit 1; }; \
	$(foreach view,$(1).lef $(1).v $(1).pg.v $(VIEWS_CORNERS:%=$(1)_%.spef),$(call views_check,$(VIEWS_OUT)/$(view)))

# Timing view of the top, one corner a session, since with several corners
# loaded the fast view takes the slow delays. Arguments: corner, libraries.
views_timing = echo "views: $(1) timing view of ymir_led"; \
	VIEWS_CORNER=$(1) VIEWS_LIBS="$(2)" VIEWS_DB=$(VIEWS_TOP_DB) VIEWS_SPEF=$(VIEWS_TOP_SPEF) \
		VIEWS_SDC=$(VIEWS_ROOT)/constraints/ymir_led.sdc VIEWS_DIR=$(VIEWS_OUT) \
		$(VIEWS_RUN) $(VIEWS_FLOW)/timing.tcl > $(VIEWS_OUT)/logs/ymir_led_$(1).log 2>&1 || \
		{ tail -20 $(VIEWS_OUT)/logs/ymir_led_$(1).log; echo "views: FAIL, see $(VIEWS_OUT)/logs/ymir_led_$(1).log"; exit 1; }; \
	$(call views_check,$(VIEWS_OUT)/ymir_led_$(1).lib)

# Every view, from the copies to the sessions, so that a bad copy stops the
# run before the long sessions. Old views go first, so that none can pass
# for a new one.
define views_write
mkdir -p $(VIEWS_OUT)/logs; \
rm -f $(VIEWS_OUT)/ymir_* $(VIEWS_OUT)/logs/*.log; \
echo "views: GDS, constraints and the tile's timing views"; \
$(call views_copy,$(VIEWS_TOP_GDS),ymir_led.gds) \
$(call views_copy,$(VIEWS_TILE_GDS),ymir_tile.gds) \
$(foreach sdc,$(VIEWS_SDC),$(call views_copy,$(sdc),$(notdir $(sdc)))) \
$(foreach corner,slow fast typical,$(call views_copy,$(VIEWS_TILE)/ymir_tile_$(corner).lib,ymir_tile_$(corner).lib)) \
$(call views_layout,ymir_tile,$(VIEWS_TILE_DB)) \
$(call views_layout,ymir_led,$(VIEWS_TOP_DB)) \
$(call views_timing,slow,$(call top_print,SLOW_LIB_FILES)) \
$(call views_timing,fast,$(call top_print,FAST_LIB_FILES)) \
echo "views: done, every view in $(VIEWS_OUT)"
endef

.PHONY: views views-test

views: tile-abstract top-eco
	@$(views_write)

# The check must refuse an empty view: the top's GDS is an empty file here,
# and the run must stop at that copy, before any session
views-test: VIEWS_OUT = $(VIEWS_TEST)/views
views-test: VIEWS_TOP_GDS = $(VIEWS_TEST)/empty.gds
views-test:
	@mkdir -p $(VIEWS_TEST); : > $(VIEWS_TEST)/empty.gds
	@echo "views-test: writing the views with an empty GDS of the top"
	@if ( $(views_write) ) > $(VIEWS_TEST)/empty.log 2>&1; then \
		cat $(VIEWS_TEST)/empty.log; echo "views-test: FAIL, the empty GDS passed"; exit 1; fi
	@grep -q "views: FAIL, .*/ymir_led.gds is missing or empty" $(VIEWS_TEST)/empty.log || \
		{ cat $(VIEWS_TEST)/empty.log; echo "views-test: FAIL, the views stopped for another reason"; exit 1; }
	@grep "FAIL" $(VIEWS_TEST)/empty.log
	@echo "views-test: ok, the check refused the empty GDS"

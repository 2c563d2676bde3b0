# Hand-off constraints and pin orders, written from the routed databases
HANDOFF          := build/handoff
HANDOFF_MODES    := func shift
HANDOFF_OPENROAD  = openroad -no_splash -no_init -threads 2 -exit
HANDOFF_COMMIT   := $(shell git describe --always --dirty 2>/dev/null || echo unknown)

# Stand-alone SDC of a level and mode
# The reference clocks' latencies are measured on final.odb with final.spef,
# which the finish stage writes with its database.
# $(1) level, $(2) mode
define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(2).sdc: $(FLOW_BUILD)/$(1)/11_finish.odb $(FLOW_BLOCK_VIEWS_$(1)) scripts/handoff_sdc.tcl \
    $(wildcard constraints/$(1).*.sdc) constraints/environment.sdc constraints/partition.shift.sdc
	@mkdir -p $$(@D) $(FLOW_BUILD)/$(1)/logs
	@$(call FLOW_ENV,$(1)) \
	  HANDOFF_TYPICAL_LIBS="$(FLOW_TYPICAL_LIBS) $(filter %_typical.lib,$(FLOW_BLOCK_VIEWS_$(1)))" \
	  HANDOFF_MODE=$(2) HANDOFF_DB=$(FLOW_BUILD)/$(1)/final.odb HANDOFF_SPEF=$(FLOW_BUILD)/$(1)/final.spef \
	  HANDOFF_SDC=$$@ HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(FLOW_BUILD)/$(1)/logs/handoff_$(2).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/logs/handoff_$(2).log; rm -f $$@; exit 1; }
	@tail -1 $(FLOW_BUILD)/$(1)/logs/handoff_$(2).log
endef
$(foreach level,$(FLOW_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc)

# Pin orders for the neighbouring rows and the slice pins in the top
# (committed under doc/). PIN_ORDER_RUN names the run that built the top.
PIN_ORDERS := doc/pins_north.rst doc/pins_south.rst doc/pins_slices.rst
.PHONY: pin-orders
pin-orders: $(PIN_ORDERS)

$(PIN_ORDERS) &: $(FLOW_BUILD)/gunzburg_atr/11_finish.odb scripts/pin_order.tcl
	@PIN_ORDER_DB=$(FLOW_BUILD)/gunzburg_atr/final.odb PIN_ORDER_RUN="$(PIN_ORDER_RUN)" \
	  $(HANDOFF_OPENROAD) scripts/pin_order.tcl 2>&1 | grep -v "^\[INFO ODB"; exit $${PIPESTATUS[0]}

# The floorplan check must catch a top pin outside its unit's span (tests/cases)
.PHONY: check-floorplan-spans-test
check-floorplan-spans-test: $(FLOW_BUILD)/gunzburg_atr/7_detail_place.odb
	@$(call FLOW_ENV,gunzburg_atr) CHECK_DB=$< CHECK_MUTATION=tests/cases/floorplan_bad_top.tcl \
	  openroad -no_splash -no_init -exit scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/gunzburg_atr/reports/check_floorplan_bad.txt 2>&1; \
	  status=$$?; grep "^FAIL" $(FLOW_BUILD)/gunzburg_atr/reports/check_floorplan_bad.txt; \
	  test $$status -ne 0 \
	  && grep -q "^FAIL  engine and raster pins inside .*export2_valid.*raster3_retire_valid" \
	    $(FLOW_BUILD)/gunzburg_atr/reports/check_floorplan_bad.txt \
	  && echo "check_floorplan caught both pins of the bad top outside their spans"

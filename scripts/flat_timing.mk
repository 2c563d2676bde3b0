# Flat timing across both levels, each with its own netlist and parasitics

FLAT_BUILD   := build/flat
FLAT_RUNS    := func-SS func-FF shift-SS shift-FF
FLAT_LIBS_SS  = $(FLOW_SLOW_LIBS)
FLAT_LIBS_FF  = $(FLOW_FAST_LIBS)

# Inputs
# Each level's netlist and parasitics come from its sign-off run
# (build/signoff/LEVEL/layout/final.v and parasitics/CORNER.spef) unless given
# on the command line, for example FLAT_NETLIST_ring_slice=build/flow/ring_slice/final.v
# or FLAT_SPEF_ring_slice=build/flow/ring_slice/final.spef.

# Placed netlists
# The databases belong to the flow, so they are never prerequisites here:
# make would run the flow's stages to bring them up to date.
FLAT_PLACED := $(FLAT_BUILD)/placed
define flat_placed
$(FLAT_PLACED)/$(1).v: flat-force scripts/flat_timing.sh
	@test -f $(FLOW_BUILD)/$(1)/7_detail_place.odb \
	  || { echo "FAIL flat timing: no placed database of $(1)"; exit 1; }
	@if [ ! -f $$@ ] || [ $(FLOW_BUILD)/$(1)/7_detail_place.odb -nt $$@ ] || [ scripts/flat_timing.sh -nt $$@ ]; then \
	  echo "flat timing: netlist of $(1) from its placed database"; \
	  scripts/flat_timing.sh netlist $(FLOW_BUILD)/$(1)/7_detail_place.odb $$@ \
	    $(FLOW_LEFS) $(filter %.lef,$(FLOW_BLOCK_VIEWS_$(1))); \
	fi
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flat_placed,$(level))))
FLAT_PLACED_NETLISTS := $(foreach level,$(FLOW_LEVELS),$(FLAT_PLACED)/$(level).v)
FLAT_ESTIMATE_ENV := FLAT_ESTIMATE=1 FLAT_CLOCKS=ideal \
  $(foreach level,$(FLOW_LEVELS),FLAT_NETLIST_$(level)=$(FLAT_PLACED)/$(level).v)

# Sessions, one corner each
# $(1) mode, $(2) corner
define flat_session
.PHONY: flat-timing-$(1)-$(2) flat-timing-estimate-$(1)-$(2)
flat-timing-$(1)-$(2):
	@FLAT_LIBS="$(FLAT_LIBS_$(2))" scripts/flat_timing.sh run $(1) $(2) $(FLAT_BUILD)/$(1)_$(2)

flat-timing-estimate-$(1)-$(2): $(FLAT_PLACED_NETLISTS)
	@FLAT_LIBS="$(FLAT_LIBS_$(2))" $(FLAT_ESTIMATE_ENV) \
	  scripts/flat_timing.sh run $(1) $(2) $(FLAT_BUILD)/estimate/$(1)_$(2)
endef
$(foreach run,$(FLAT_RUNS),$(eval $(call flat_session,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))))))

# Both modes at SS and FF, one session after another at four threads each.
# Every session runs even when an earlier one fails. The estimate runs on the
# placed netlists without parasitics and with ideal clocks, and never passes.
.PHONY: flat-force flat-timing flat-timing-estimate flat-timing-test
flat-force:

flat-timing:
	@status=0; \
	for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory flat-timing-$$run || status=1; done; \
	exit $$status

flat-timing-estimate: $(FLAT_PLACED_NETLISTS)
	@status=0; \
	for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory flat-timing-estimate-$$run || status=1; done; \
	exit $$status

# Bad inputs
# An estimate with 2 ns added in the cell behind slice 1's retire_valid pin,
# with a crossbar whose slice read outputs get no time outside and with slices
# whose read_credit gets none must fail those groups. A sign-off run
# without the slice's SPEF must fail on the missing file.
FLAT_TEST := $(FLAT_BUILD)/test

flat-timing-test: $(FLAT_PLACED_NETLISTS)
	@mkdir -p $(FLAT_TEST)
	@FLAT_LIBS="$(FLAT_LIBS_SS)" $(FLAT_ESTIMATE_ENV) FLAT_EXTRA_SDC=tests/cases/flat_boundary_delay.sdc \
	  FLAT_CONFIG_raster_crossbar=tests/cases/flat_tight_crossbar.toml FLAT_CONFIG_ring_slice=tests/cases/flat_tight_slice.toml \
	  scripts/flat_timing.sh run func SS $(FLAT_TEST)/budgets > $(FLAT_TEST)/budgets.txt; \
	  status=$$?; grep -E "^FAIL" $(FLAT_TEST)/budgets.txt; \
	  test $$status -ne 0 \
	  && grep -q "^FAIL .* u_slice1 retire_\* in (budget .*): setup [-0-9.]* at retire_valid," $(FLAT_TEST)/budgets.txt \
	  && grep -q "^FAIL .* u_crossbar slice_read_\* out (budget 0.000 / 0.000 ns): setup" $(FLAT_TEST)/budgets.txt \
	  && grep -q "^FAIL .* u_slice2 read_credit out (budget 0.000 / 0.000 ns): setup" $(FLAT_TEST)/budgets.txt \
	  || { echo "FAIL flat timing test: the boundary faults were not caught"; exit 1; }
	@FLAT_LIBS="$(FLAT_LIBS_SS)" FLAT_SPEF_ring_slice=$(FLAT_TEST)/absent.spef \
	  scripts/flat_timing.sh run func SS $(FLAT_TEST)/inputs > $(FLAT_TEST)/inputs.txt; \
	  status=$$?; grep -E "^FAIL" $(FLAT_TEST)/inputs.txt; \
	  test $$status -ne 0 \
	  && grep -q "^FAIL .* parasitics of ring_slice: $(FLAT_TEST)/absent.spef is missing" $(FLAT_TEST)/inputs.txt \
	  || { echo "FAIL flat timing test: the missing SPEF was not caught"; exit 1; }
	@echo "PASS flat timing test: the boundary faults and the missing SPEF were caught"

# Targets that sign-off does not measure: SLVT share, clock skew and insertion delay
# They only read a level's databases, so a missing one is a failure here and
# never starts a flow stage. The database written last among the stages that
# fit is read, so a clock tree built again after routing is the one checked;
# TARGETS_STAGE=8_cts (for example) picks one.
TARGETS_BUILD   := build/targets
TARGETS_OPENROAD = openroad -no_splash -no_init -threads 2 -exit
TARGETS_CLOCK_STAGES := 11_finish 10_detail_route 9_global_route 8_cts
TARGETS_CELLS_STAGES := $(TARGETS_CLOCK_STAGES) 7_detail_place
targets_found = $(wildcard $(patsubst %,$(FLOW_BUILD)/$(1)/%.odb,$(2)))
targets_newest = $(if $(call targets_found,$(1),$(2)),$(firstword $(shell ls -t $(call targets_found,$(1),$(2)))))
targets_database = $(if $(TARGETS_STAGE),$(FLOW_BUILD)/$(1)/$(TARGETS_STAGE).odb,$(or \
  $(call targets_newest,$(1),$(2)),$(FLOW_BUILD)/$(1)/$(lastword $(2)).odb))

# SLVT share: routed, clock tree or placed database
.PHONY: check-cells-test check-clock-test
check-cells-%:
	@mkdir -p $(TARGETS_BUILD)/$*
	@$(call FLOW_ENV,$*) CHECK_DB=$(call targets_database,$*,$(TARGETS_CELLS_STAGES)) \
	  $(TARGETS_OPENROAD) scripts/check_cells.tcl 2>&1 | grep -v "^\[INFO ODB" \
	  | tee $(TARGETS_BUILD)/$*/check_cells.txt; exit $${PIPESTATUS[0]}

# Clock tree: routed or clock tree database, slow then fast corner
check-clock-%:
	@mkdir -p $(TARGETS_BUILD)/$*
	@$(call FLOW_ENV,$*,SLOW,slow) CHECK_CORNER=slow CHECK_DB=$(call targets_database,$*,$(TARGETS_CLOCK_STAGES)) \
	  $(TARGETS_OPENROAD) scripts/check_clock.tcl 2>&1 | grep -v "^\[INFO ODB" \
	  | tee $(TARGETS_BUILD)/$*/check_clock_slow.txt; slow=$${PIPESTATUS[0]}; \
	$(call FLOW_ENV,$*,FAST,fast) CHECK_CORNER=fast CHECK_DB=$(call targets_database,$*,$(TARGETS_CLOCK_STAGES)) \
	  $(TARGETS_OPENROAD) scripts/check_clock.tcl 2>&1 | grep -v "^\[INFO ODB" \
	  | tee $(TARGETS_BUILD)/$*/check_clock_fast.txt; fast=$${PIPESTATUS[0]}; \
	test $$slow -eq 0 -a $$fast -eq 0

# The checks must catch a bad database (tests/cases)
check-cells-test:
	@mkdir -p $(TARGETS_BUILD)/ring_slice
	@$(call FLOW_ENV,ring_slice) CHECK_MUTATION=tests/cases/cells_bad_slvt.tcl \
	  CHECK_DB=$(call targets_database,ring_slice,$(TARGETS_CELLS_STAGES)) \
	  $(TARGETS_OPENROAD) scripts/check_cells.tcl > $(TARGETS_BUILD)/ring_slice/check_cells_bad.txt 2>&1; \
	  status=$$?; grep -E "^(FAIL|info  mutation)" $(TARGETS_BUILD)/ring_slice/check_cells_bad.txt; \
	  test $$status -ne 0 \
	  && grep -q "^FAIL  SLVT 4[0-9]\.[0-9]% of the cells" $(TARGETS_BUILD)/ring_slice/check_cells_bad.txt \
	  && echo "check_cells caught the SLVT share of the bad slice"

check-clock-test: $(addprefix $(TARGETS_BUILD)/clock-test-,ring_slice gunzburg_atr)
	@echo "check_clock caught the delayed clock pin at every level tried"

# A slice register, and at the top an AXI read data register (a port register
# that crosses from core_clk), clocked late by a buffer chain. The check runs
# on the database as it is and with the delay: each window that the register
# belongs to must count more registers outside, and the crossing pairs must
# move later on average (a tree that fails every pair already leaves no count
# to grow). Both runs estimate parasitics from placement, since the new nets
# have no routes.
TARGETS_CLOCK_WATCH_gunzburg_atr := "axi_clk: .* port registers" "axi_clk at .* crossing pairs"
TARGETS_CLOCK_WATCH_ring_slice   := "core_clk: .* registers within"
$(TARGETS_BUILD)/clock-test-%: flow-force
	@mkdir -p $(TARGETS_BUILD)/$*
	@for run in as_built delayed; do \
	  $(call FLOW_ENV,$*,SLOW,slow) CHECK_CORNER=slow CHECK_DB=$(call targets_database,$*,$(TARGETS_CLOCK_STAGES)) \
	    CHECK_MUTATION=$$([ $$run = delayed ] && echo tests/cases/clock_bad_delay.tcl) CHECK_PARASITICS=placement \
	    $(TARGETS_OPENROAD) scripts/check_clock.tcl > $(TARGETS_BUILD)/$*/check_clock_$$run.txt 2>&1; \
	  echo $$? > $(TARGETS_BUILD)/$*/check_clock_$$run.status; \
	done; \
	cd $(TARGETS_BUILD)/$*; grep -E "^(FAIL|info  mutation)" check_clock_delayed.txt; \
	figure() { sed -n "s/^\(pass\|FAIL\)  $$2 .*[ (]\([-+0-9.]*\) $$3.*/\2/p; s/^\(pass\|FAIL\)  $$2 .*$$3 \([-+0-9.]*\).*/\2/p" check_clock_$$1.txt; }; \
	test "$$(cat check_clock_delayed.status)" -ne 0 && grep -q "^info  mutation" check_clock_delayed.txt || exit 1; \
	for watch in $(TARGETS_CLOCK_WATCH_$*); do \
	  field=$$(case "$$watch" in *crossing*) echo mean;; *) echo outside;; esac); \
	  before=$$(figure as_built "$$watch" $$field); after=$$(figure delayed "$$watch" $$field); \
	  echo "$*: $$watch: $$field $$before as built, $$after with the delay"; \
	  test -n "$$before" && test -n "$$after" && awk "BEGIN { exit !($$after > $$before) }" || exit 1; \
	done

# Offset between clk and aclk that the top's crossings take, both modes
# The routed database is read with the finish stage's parasitics, any other
# with parasitics estimated from placement, which gives no pass.
.PHONY: check-clock-offset check-clock-offset-test
offset_database = $(call targets_database,gunzburg_atr,$(TARGETS_CLOCK_STAGES))
offset_parasitics = $(if $(filter %/11_finish.odb,$(offset_database)),$(FLOW_BUILD)/gunzburg_atr/final.spef,placement)
check-clock-offset:
	@mkdir -p $(TARGETS_BUILD)/gunzburg_atr
	@status=0; for mode in func shift; do \
	  $(call FLOW_ENV,gunzburg_atr) OFFSET_MODE=$$mode OFFSET_DB=$(offset_database) OFFSET_SPEF=$(offset_parasitics) \
	    OFFSET_OUT=$(TARGETS_BUILD)/gunzburg_atr/clock_offset_$$mode.txt \
	    $(TARGETS_OPENROAD) scripts/clock_offset.tcl 2>&1 | grep -v "^\[INFO ODB"; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

# The check must fail when the AXI read data register of bit 0, which
# captures from core_clk counters, is clocked late by a buffer chain, and the
# hold slack into axi_clk must fall against the database as it is. Both runs
# estimate parasitics from placement, since the new nets have no routes.
check-clock-offset-test:
	@mkdir -p $(TARGETS_BUILD)/gunzburg_atr
	@cd $(TARGETS_BUILD)/gunzburg_atr && rm -f clock_offset_as_built.txt clock_offset_delayed.txt
	@for run in as_built delayed; do \
	  $(call FLOW_ENV,gunzburg_atr) OFFSET_MODE=func OFFSET_DB=$(offset_database) OFFSET_SPEF=placement \
	    OFFSET_MUTATION=$$([ $$run = delayed ] && echo tests/cases/clock_bad_delay.tcl) \
	    OFFSET_OUT=$(TARGETS_BUILD)/gunzburg_atr/clock_offset_$$run.txt \
	    $(TARGETS_OPENROAD) scripts/clock_offset.tcl > $(TARGETS_BUILD)/gunzburg_atr/clock_offset_$$run.log 2>&1; \
	  echo $$? > $(TARGETS_BUILD)/gunzburg_atr/clock_offset_$$run.status; \
	done; \
	cd $(TARGETS_BUILD)/gunzburg_atr; grep -E "^(FAIL|info  mutation)" clock_offset_delayed.log; \
	test "$$(cat clock_offset_delayed.status)" -ne 0 && grep -q "^info  mutation" clock_offset_delayed.log \
	  && grep -q "^FAIL clock offset func" clock_offset_delayed.log || exit 1; \
	hold() { awk '$$1 == "slow" && $$2 == "core_clk-axi_clk" { print $$4 }' clock_offset_$$1.txt; }; \
	before=$$(hold as_built); after=$$(hold delayed); \
	echo "hold from core_clk to axi_clk at SS: $$before ps as built, $$after ps with the delay"; \
	test -n "$$before" && test -n "$$after" && awk "BEGIN { exit !($$after < $$before) }" \
	  && echo "clock_offset caught the late AXI read data register"

# Scan shift simulation of each level's stitched netlist

SCAN_SHIFT_BUILD    := build/scan_shift
SCAN_SHIFT_OPENROAD := openroad -no_splash -no_init -threads 2 -exit
SCAN_SHIFT_PYTHON   := $(or $(PYTHON_EXE),python3)
SCAN_SHIFT_MODELS   := $(SCAN_SHIFT_BUILD)/cells.v
SCAN_SHIFT_SRAM     := tb/models/fakeram_256x128.sv

# Netlists
# A level's netlist is final.v once routing writes it. Until then it is
# written here from the newest database. Either can be given on the command
# line, for example SCAN_SHIFT_NETLIST_ring_slice=path/to/ring_slice.v.
scan_shift_db = $(firstword $(wildcard $(FLOW_BUILD)/$(1)/final.odb) $(FLOW_BUILD)/$(1)/7_detail_place.odb)
scan_shift_netlist = $(firstword $(wildcard $(FLOW_BUILD)/$(1)/final.v) $(SCAN_SHIFT_BUILD)/$(1)/$(1).v)
scan_shift_write = SCAN_SHIFT_LEFS="$(FLOW_LEFS) $(filter %.lef,$(FLOW_BLOCK_VIEWS_$(1)))" \
  SCAN_SHIFT_DB=$(SCAN_SHIFT_DB_$(1)) SCAN_SHIFT_NETLIST=$(2) $(SCAN_SHIFT_OPENROAD) scripts/scan_shift.tcl \
  > $(dir $(2))write.log 2>&1 || { tail -20 $(dir $(2))write.log; rm -f $(2); exit 1; }

# The databases belong to the flow, so they are never prerequisites here:
# make would run the flow's stages to bring them up to date.
define scan_shift_netlists
SCAN_SHIFT_DB_$(1) ?= $(call scan_shift_db,$(1))
SCAN_SHIFT_NETLIST_$(1) ?= $(call scan_shift_netlist,$(1))

$(SCAN_SHIFT_BUILD)/$(1)/$(1).v: scan-shift-force scripts/scan_shift.tcl
	@test -f $$(SCAN_SHIFT_DB_$(1)) || { echo "FAIL scan shift $(1): no database $$(SCAN_SHIFT_DB_$(1))"; exit 1; }
	@mkdir -p $$(@D)
	if [ ! -f $$@ ] || [ $$(SCAN_SHIFT_DB_$(1)) -nt $$@ ] || [ scripts/scan_shift.tcl -nt $$@ ]; then \
	  $$(call scan_shift_write,$(1),$$@); \
	fi
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call scan_shift_netlists,$(level))))

# The top is simulated with the partitions' own netlists
SCAN_SHIFT_NETLISTS_ring_slice      = $(SCAN_SHIFT_NETLIST_ring_slice)
SCAN_SHIFT_NETLISTS_raster_crossbar = $(SCAN_SHIFT_NETLIST_raster_crossbar)
SCAN_SHIFT_NETLISTS_gunzburg_atr    = $(SCAN_SHIFT_NETLIST_gunzburg_atr) \
                                      $(SCAN_SHIFT_NETLIST_ring_slice) $(SCAN_SHIFT_NETLIST_raster_crossbar)

# Cell models
# Functional models from the SS Liberty files. Clock gates have a state table
# that yosys skips, so scripts/scan_shift.py adds their model. Each flop model
# carries a second register for its internal IQNN, which is purged, because it
# slows the simulation by a quarter.
SCAN_SHIFT_LIBS := $(filter-out $(FLOW_SRAM_LIB),$(FLOW_SLOW_LIBS))

$(SCAN_SHIFT_MODELS): $(SCAN_SHIFT_LIBS) scripts/scan_shift.mk
	@mkdir -p $(SCAN_SHIFT_BUILD)/lib
	for lib in $(SCAN_SHIFT_LIBS); do \
	  case $$lib in \
	    *.gz) zcat $$lib > $(SCAN_SHIFT_BUILD)/lib/$$(basename $$lib .gz) ;; \
	    *) cp $$lib $(SCAN_SHIFT_BUILD)/lib/ ;; \
	  esac; \
	done
	yosys -q -l $(SCAN_SHIFT_BUILD)/cells.log \
	  -p "$(foreach lib,$(notdir $(SCAN_SHIFT_LIBS:.gz=)),read_liberty -ignore_miss_func $(SCAN_SHIFT_BUILD)/lib/$(lib);) \
	      opt_merge; opt_clean -purge; write_verilog -noattr $@"

SCAN_SHIFT_RUN = $(SCAN_SHIFT_PYTHON) scripts/scan_shift.py --level $(1) --cells $(SCAN_SHIFT_MODELS) \
  --blackbox $(SCAN_SHIFT_SRAM) --testbench tb/scan_shift_tb.sv --build $(SCAN_SHIFT_BUILD)/$(2) \
  $(addprefix --netlist ,$(3))

.PHONY: scan-shift scan-shift-force scan-shift-test $(addprefix scan-shift-,$(FLOW_LEVELS))
scan-shift-force:
scan-shift: $(addprefix scan-shift-,$(FLOW_LEVELS))

define scan_shift_check
scan-shift-$(1): $(SCAN_SHIFT_MODELS) $$(filter $(SCAN_SHIFT_BUILD)/%,$$(SCAN_SHIFT_NETLISTS_$(1)))
	$$(call SCAN_SHIFT_RUN,$(1),$(1)/run,$$(SCAN_SHIFT_NETLISTS_$(1)))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call scan_shift_check,$(level))))

# Bad input
# A slice in which one flop of chain 5 shifts from a flop of chain 2. The
# check must fail and name chain 5.
SCAN_SHIFT_TEST := $(SCAN_SHIFT_BUILD)/test

scan-shift-test: $(SCAN_SHIFT_MODELS)
	@mkdir -p $(SCAN_SHIFT_TEST)
	SCAN_SHIFT_MUTATION=tests/cases/scan_broken_chain.tcl $(call scan_shift_write,ring_slice,$(SCAN_SHIFT_TEST)/ring_slice.v)
	grep '^Broken chain' $(SCAN_SHIFT_TEST)/write.log
	if $(call SCAN_SHIFT_RUN,ring_slice,test/run,$(SCAN_SHIFT_TEST)/ring_slice.v) > $(SCAN_SHIFT_TEST)/check.log; then \
	  cat $(SCAN_SHIFT_TEST)/check.log; echo "FAIL scan shift test: the check passed a broken chain"; exit 1; fi
	cat $(SCAN_SHIFT_TEST)/check.log
	grep -q '^chain 5: .*FAIL$$' $(SCAN_SHIFT_TEST)/check.log \
	  || { echo "FAIL scan shift test: chain 5 is not reported as failing"; exit 1; }
	@echo "PASS scan shift test: the check caught the broken chain 5"

# Hand-off constraints, written from the routed databases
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

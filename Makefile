# Gunzburg-ATR build
# `make` builds every level to GDS with its hand-off views, `make signoff`
# adds sign-off and the project's own checks, `make ci` is the landing check.

SHELL := /bin/bash
LEVELS := ring_slice raster_crossbar gunzburg_atr

.PHONY: all handoff model bench ci signoff lock signoff-%
all: handoff

include flow/flow.mk
include $(sort $(wildcard scripts/*.mk))

# Hand-off views: the assembled GDS, the top's netlist, parasitics and
# constraints, and each partition's abstract, timing views at SS, FF and TT,
# netlist, parasitics and port budgets, every SDC for both modes and standing
# alone (scripts/handoff.mk); then the pin orders under doc/
.PHONY: $(addprefix handoff-,$(LEVELS))
handoff: $(addprefix handoff-,$(LEVELS)) pin-orders

handoff-gunzburg_atr: gds-gunzburg_atr $(call handoff_sdcs,gunzburg_atr)
	@for kind in gds v spef; do cp $(FLOW_BUILD)/gunzburg_atr/final.$$kind $(HANDOFF)/gunzburg_atr/gunzburg_atr.$$kind; done
	@echo "gunzburg_atr: hand-off views in $(HANDOFF)/gunzburg_atr"

define handoff_partition
handoff-$(1): views-$(1) $(FLOW_BUILD)/$(1)/11_finish.odb $(call handoff_sdcs,$(1))
	@for kind in v spef; do cp $(FLOW_BUILD)/$(1)/final.$$$$kind $(HANDOFF)/$(1)/$(1).$$$$kind; done
	@cp $(FLOW_BUILD)/$(1)/views/$(1).lef $(FLOW_BUILD)/$(1)/views/$(1)_*.lib $(HANDOFF)/$(1)/
	@echo "$(1): hand-off views in $(HANDOFF)/$(1)"
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call handoff_partition,$(level))))

# Protocol models (outside CI)
model:
	$(MAKE) -C model model

# Own bench runs on the RTL
bench:
	scripts/run_bench.sh

# Sign-off, one output folder for each level and group
lock:
	signoff lock

signoff-%:
	signoff run signoff/$*.toml --out build/signoff/$*

# Every level rebuilt to GDS, then sign-off and the project's own checks
signoff:
	scripts/signoff.sh

# Landing check
ci:
	scripts/ci.sh

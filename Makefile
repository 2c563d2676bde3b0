# Gunzburg-ATR build
# `make` builds every level to GDS with its hand-off views, `make signoff`
# adds sign-off and the project's own checks, `make ci` is the landing check.

SHELL := /bin/bash
LEVELS := ring_slice raster_crossbar gunzburg_atr

.PHONY: all handoff model bench ci signoff lock signoff-%
all: handoff

include flow/flow.mk
include $(sort $(wildcard scripts/*.mk))

# Hand-off views of every level: GDS, abstract, timing views at three corners,
# netlist, DEF, extracted parasitics and the constraints of both modes
HANDOFF := build/handoff
handoff: $(addprefix handoff-,$(LEVELS))

handoff-%: gds-% views-%
	@mkdir -p $(HANDOFF)/$*
	@for kind in gds v def spef; do cp $(FLOW_BUILD)/$*/final.$$kind $(HANDOFF)/$*/$*.$$kind; done
	@cp $(FLOW_BUILD)/$*/views/$*.lef $(FLOW_BUILD)/$*/views/$*_*.lib $(HANDOFF)/$*/
	@cp constraints/$*.*.sdc constraints/environment.sdc $(HANDOFF)/$*/
	@if [ "$*" != gunzburg_atr ]; then cp constraints/partition.shift.sdc $(HANDOFF)/$*/; fi
	@echo "$*: hand-off views in $(HANDOFF)/$*"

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

# Gunzburg-ATR build
# `make` builds every level as far as the flow goes (placement and the
# partitions' views); `make ci` is the landing check.

SHELL := /bin/bash
LEVELS := ring_slice raster_crossbar gunzburg_atr

.PHONY: all views model bench ci signoff lock early-% signoff-%
all: views

include flow/flow.mk
include $(sort $(wildcard scripts/*.mk))

# Every level as far as the flow goes
views: views-ring_slice views-raster_crossbar place-gunzburg_atr image-gunzburg_atr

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

signoff: $(addprefix signoff-,$(LEVELS))

# Landing check
ci:
	scripts/ci.sh

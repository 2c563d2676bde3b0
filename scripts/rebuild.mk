# Schedule of make signoff, which runs make -k -j rebuild (scripts/signoff.sh)

REBUILD_DIR := build/signoff
REBUILD_STEP    = scripts/steps.sh $(REBUILD_DIR)
REBUILD_SIGNOFF = flock $(REBUILD_DIR)/signoff.lock $(REBUILD_STEP)
REBUILD_CHECK   = flock $(REBUILD_DIR)/check.lock $(REBUILD_STEP)

# Sign-off cores
# signoff starts a tool that asks for several cores as soon as one is free, so
# a run can briefly hold more than this.
REBUILD_CORES_ring_slice      := 4
REBUILD_CORES_raster_crossbar := 4
REBUILD_CORES_gunzburg_atr    := 12

REBUILD_VIEWS = $(addprefix $(FLOW_BUILD)/$(1)/views/$(1),.lef _slow.lib _fast.lib _typical.lib)

# Everything
# Three kinds of work run side by side: the levels' flows, one sign-off run at
# a time and one own check at a time. The partitions' flows start together,
# the top's once both partitions' views exist. Sign-off runs and checks never
# fail in make's sense. Each adds its pass or FAIL line to build/signoff/results,
# so the steps after it still run.
.PHONY: rebuild rebuild-xcheck rebuild-flat-timing rebuild-clock-offset
rebuild: handoff rebuild-xcheck rebuild-flat-timing rebuild-clock-offset \
  $(foreach level,$(FLOW_LEVELS),$(addsuffix -$(level),$(addprefix rebuild-,check-floorplan check-cells check-clock scan-shift)))

$(REBUILD_DIR):
	@mkdir -p $@

# Sign-off of a level, once its views and GDS exist
define rebuild_signoff
.PHONY: rebuild-signoff-$(1)
rebuild-signoff-$(1): $(FLOW_BUILD)/$(1)/final.gds $(2) | $(REBUILD_DIR)
	@$(REBUILD_SIGNOFF) "signoff $(1)" scripts/signoff.sh level $(1) $(REBUILD_CORES_$(1))
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call rebuild_signoff,$(level),$(call REBUILD_VIEWS,$(level)))))

# The top's check of levels reads the partitions' runs
$(eval $(call rebuild_signoff,gunzburg_atr,rebuild-signoff-ring_slice rebuild-signoff-raster_crossbar))

# Own checks of a level, once it is handed off (the top with its pin orders)
# The floorplan check's database is left alone here (-o), so that the check
# never walks the level's stages again beside the flows.
# $(1) level, $(2) target, $(3) step name
define rebuild_check
.PHONY: rebuild-$(2)-$(1)
rebuild-$(2)-$(1): handoff-$(1) $(if $(filter gunzburg_atr,$(1)),pin-orders) | $(REBUILD_DIR)
	@$(REBUILD_CHECK) "$(3) $(1)" make --no-print-directory $(2)-$(1) -o $(FLOW_BUILD)/$(1)/7_detail_place.odb
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call rebuild_check,$(level),check-floorplan,floorplan check)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call rebuild_check,$(level),check-cells,SLVT share)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call rebuild_check,$(level),check-clock,clock skew and insertion delay)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call rebuild_check,$(level),scan-shift,scan shift)))

rebuild-clock-offset: handoff-gunzburg_atr | $(REBUILD_DIR)
	@$(REBUILD_CHECK) "clock offset gunzburg_atr" make --no-print-directory check-clock-offset

rebuild-xcheck: | $(REBUILD_DIR)
	@$(REBUILD_CHECK) "four-state reset run" make --no-print-directory xcheck

# Flat timing reads every level's sign-off netlist and parasitics
rebuild-flat-timing: $(foreach level,$(FLOW_LEVELS),rebuild-signoff-$(level))
	@$(REBUILD_STEP) "flat timing" make --no-print-directory flat-timing

# Threads and order, only for the rebuild
# Cores: slice 4 and crossbar 8 side by side (its detailed route takes its own
# ten), then the top 8 beside the crossbar's sign-off (4) and a check (2), then
# the top's sign-off (12).
# Memory: the crossbar's detailed route (32.8 GB at eight threads in run x2,
# about 35 GB at ten) beside the slice's flow (9.8 GB at most, in the ECO
# route of run e3), then the
# top's routes (14.1 GB at four threads in run t10) beside the crossbar's sign-off.
ifneq ($(filter rebuild,$(MAKECMDGOALS)),)
FLOW_THREADS_ring_slice      := 4
FLOW_THREADS_raster_crossbar := 10
FLOW_THREADS_gunzburg_atr    := 8

# A partition's views one corner at a time, then its GDS and hand-off
# constraints, so that a level never runs more than its own threads
define rebuild_partition_order
$(FLOW_BUILD)/$(1)/views/$(1)_fast.lib: | $(FLOW_BUILD)/$(1)/views/$(1)_slow.lib
$(FLOW_BUILD)/$(1)/views/$(1)_typical.lib: | $(FLOW_BUILD)/$(1)/views/$(1)_fast.lib
$(FLOW_BUILD)/$(1)/final.gds: | $(FLOW_BUILD)/$(1)/views/$(1)_typical.lib
$(HANDOFF)/$(1)/$(1).func.sdc: | $(FLOW_BUILD)/$(1)/final.gds
$(HANDOFF)/$(1)/$(1).shift.sdc: | $(HANDOFF)/$(1)/$(1).func.sdc
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call rebuild_partition_order,$(level))))

$(HANDOFF)/gunzburg_atr/gunzburg_atr.func.sdc: | $(FLOW_BUILD)/gunzburg_atr/final.gds
$(HANDOFF)/gunzburg_atr/gunzburg_atr.shift.sdc: | $(HANDOFF)/gunzburg_atr/gunzburg_atr.func.sdc
$(PIN_ORDERS): | $(HANDOFF)/gunzburg_atr/gunzburg_atr.shift.sdc

# The slice's sign-off waits for the end of the crossbar's detailed route,
# beside which the kernel stopped other runs for lack of memory (runs r07 and
# r10). It then runs while the crossbar finishes, before the top needs it. A
# failed crossbar route leaves the slice's sign-off out too.
rebuild-signoff-ring_slice: | $(FLOW_BUILD)/raster_crossbar/10_detail_route.odb
endif

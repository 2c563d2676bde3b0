# Physical design flow: ORFS synthesis, then our own OpenROAD stages.
# Every stage reruns only when the content of its inputs changes (flow/stamp.sh).

FLOW_LEVELS     := ring_slice raster_crossbar gunzburg_atr
FLOW_PARTITIONS := ring_slice raster_crossbar
FLOW_BUILD      := build/flow
FLOW_THREADS    ?= 4
FLOW_OPENROAD   ?= openroad -no_splash -no_init -threads $(call flow_threads,$(1)) -exit
FLOW_PLATFORM   := $(FLOW_HOME)/platforms/asap7

FLOW_RTL ?= rtl/gunzburg_atr_pkg.sv $(filter-out rtl/gunzburg_atr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Cell choice
# The platform sets DONT_USE_CELLS itself, so ours goes on make's command line.
# DFFHQx4 is barred because it has no scan twin. Synthesis maps to LVT and
# RVT only; SLVT is left to setup repair after placement, so that only the
# critical paths get it (at most 32% of the cells at every level).
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
FLOW_VT       := LVT RVT SLVT
FLOW_VT_TAGS  := $(patsubst %VT,%,$(FLOW_VT))

# Kit views
FLOW_SRAM_LEF := $(FLOW_PLATFORM)/lef/fakeram_256x128.lef
FLOW_SRAM_LIB := $(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach tag,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
             $(FLOW_SRAM_LEF)
FLOW_LIB_FAMILIES := AO INVBUF OA SEQ SIMPLE
flow_libs = $(foreach vt,$(FLOW_VT),$(foreach family,$(FLOW_LIB_FAMILIES),\
              $(firstword $(sort $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_2*.lib*)))))
FLOW_SLOW_LIBS := $(call flow_libs,SS) $(FLOW_SRAM_LIB)
FLOW_FAST_LIBS := $(call flow_libs,FF) $(FLOW_SRAM_LIB)
FLOW_TYPICAL_LIBS := $(call flow_libs,TT) $(FLOW_SRAM_LIB)

.PHONY: flow-force
flow-force:

# Synthesis (ORFS)
# The stamp hashes ORFS's elaborated design (its canonical RTLIL, written
# without source positions), so a level is synthesized again only when its own
# logic changed, not when another level's RTL did.
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/orfs/$(1).mk PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1)/orfs FLOW_VARIANT=base \
  VERILOG_FILES="$(addprefix $(CURDIR)/,$(FLOW_RTL))" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" ASAP7_USE_VT="$(FLOW_VT)"

define flow_synth
$(FLOW_BUILD)/$(1)/1_synth.stamp: flow-force
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@$(call FLOW_ORFS,$(1)) do-yosys-canonicalize > $(FLOW_BUILD)/$(1)/logs/1_canonical.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/logs/1_canonical.log; exit 1; }
	@flow/stamp.sh $$@ $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_1_yosys_canonicalize.rtlil \
	  flow/orfs/common.mk flow/orfs/$(1).mk constraints/$(1).func.sdc constraints/environment.sdc \
	  -- "$(FLOW_DONT_USE)" "$(FLOW_VT)"

$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/1_synth.stamp
	$(call FLOW_ORFS,$(1)) do-yosys
	tclsh flow/plain_netlist.tcl $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	tclsh flow/cell_count.tcl $$@ > $(FLOW_BUILD)/$(1)/1_synth.cells

.PHONY: synth-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/1_synth.v
	@cat $(FLOW_BUILD)/$(1)/1_synth.cells
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_synth,$(level))))

# Our own stages
# A stage's stamp holds the hash of the previous stamp, its scripts and
# settings, so a stage reruns exactly when one of them changed.
FLOW_PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
FLOW_STAGES := 2_scan 3_floorplan 4_tapcell 5_pdn 6_global_place 7_detail_place \
               8_cts 9_global_route 10_detail_route 10_eco 11_finish

FLOW_PREVIOUS_2_scan         := 1_synth
FLOW_PREVIOUS_3_floorplan    := 2_scan
FLOW_PREVIOUS_4_tapcell      := 3_floorplan
FLOW_PREVIOUS_5_pdn          := 4_tapcell
FLOW_PREVIOUS_6_global_place := 5_pdn
FLOW_PREVIOUS_7_detail_place := 6_global_place
FLOW_PREVIOUS_8_cts          := 7_detail_place
FLOW_PREVIOUS_9_global_route := 8_cts
FLOW_PREVIOUS_10_detail_route := 9_global_route
FLOW_PREVIOUS_10_eco          := 10_detail_route
FLOW_PREVIOUS_11_finish      := 10_eco
FLOW_INPUT_2_scan = 1_synth.v
$(foreach stage,$(filter-out 2_scan,$(FLOW_STAGES)),$(eval FLOW_INPUT_$(stage) = $(FLOW_PREVIOUS_$(stage)).stamp))

FLOW_SCRIPT_2_scan         = flow/stages/scan.tcl
FLOW_SCRIPT_3_floorplan    = flow/stages/floorplan.tcl
FLOW_SCRIPT_4_tapcell      = flow/stages/tapcell.tcl
FLOW_SCRIPT_5_pdn          = flow/stages/pdn.tcl
FLOW_SCRIPT_6_global_place = flow/stages/global_place.tcl
FLOW_SCRIPT_7_detail_place = flow/stages/detail_place.tcl
FLOW_SCRIPT_8_cts          = flow/stages/clock_tree.tcl
FLOW_SCRIPT_9_global_route = flow/stages/global_route.tcl
FLOW_SCRIPT_10_detail_route = flow/stages/detail_route.tcl
FLOW_SCRIPT_10_eco          = flow/stages/eco.tcl
FLOW_SCRIPT_11_finish      = flow/stages/finish.tcl

FLOW_INPUTS_3_floorplan    = $(wildcard flow/levels/$(1)_floorplan.tcl) flow/levels/$(1)_pins.tcl
FLOW_INPUTS_5_pdn          = $(wildcard flow/levels/$(1)_pdn.tcl) flow/stages/grid_checks.tcl
FLOW_INPUTS_6_global_place = flow/levels/$(1)_pins.tcl $(wildcard flow/levels/$(1)_place.tcl) flow/stages/stitch.tcl flow/stages/checks.tcl
FLOW_INPUTS_7_detail_place = flow/stages/report_place.tcl
FLOW_INPUTS_8_cts          = $(wildcard flow/levels/$(1)_clock.tcl) flow/stages/report_timing.tcl \
                             $(FLOW_CLOCK_SOURCES_$(1))
FLOW_INPUTS_9_global_route = $(wildcard flow/levels/$(1)_global_route.tcl flow/levels/$(1)_route_setup.tcl) \
                             flow/stages/report_timing.tcl $(FLOW_GLOBAL_ROUTE_SOURCES_$(1))
FLOW_INPUTS_10_detail_route = $(wildcard flow/levels/$(1)_detail_route.tcl)
FLOW_INPUTS_10_eco          = $(wildcard flow/levels/$(1)_eco.tcl) flow/stages/report_timing.tcl flow/stages/vt_swaps.tcl flow/stages/wire_edit.tcl \
                             flow/stages/slew_repair.tcl
FLOW_INPUTS_11_finish      = $(wildcard flow/levels/$(1)_finish.tcl) flow/stages/report_timing.tcl \
                             $(FLOW_FINISH_SOURCES_$(1))

# Shared procs that a level's clock tree, global route and finish hooks source
FLOW_CLOCK_SOURCES_ring_slice := flow/stages/scan_out_clock.tcl
FLOW_CLOCK_SOURCES_raster_crossbar := flow/stages/scan_out_clock.tcl
FLOW_GLOBAL_ROUTE_SOURCES_ring_slice := flow/stages/slew_repair.tcl flow/stages/slew_rounds.tcl
FLOW_GLOBAL_ROUTE_SOURCES_raster_crossbar := flow/stages/slew_repair.tcl flow/stages/slew_rounds.tcl
FLOW_FINISH_SOURCES_gunzburg_atr := flow/stages/vt_swaps.tcl

# The top is placed with the partitions' abstracts and timing views
FLOW_BLOCK_VIEWS_gunzburg_atr := $(foreach level,$(FLOW_PARTITIONS),\
  $(addprefix $(FLOW_BUILD)/$(level)/views/$(level),.lef _slow.lib _fast.lib _typical.lib))

FLOW_COMMON_INPUTS = flow/stages/common.tcl flow/levels/$(1).tcl \
                     $(wildcard constraints/$(1).*.sdc) constraints/environment.sdc \
                     $(FLOW_BLOCK_VIEWS_$(1))
FLOW_SETTINGS = "$(FLOW_VT)" "$(FLOW_PLACE_DONT_USE)" "$(FLOW_THREADS)"

# Threads of one level
# FLOW_THREADS_LEVEL (for example FLOW_THREADS_raster_crossbar=8) gives a level
# its own count. The stamps keep FLOW_THREADS alone, so that a level's own
# count never reruns its stages. Stage and view recipes expand it when they
# run, so that a makefile read later can set it too (scripts/rebuild.mk).
flow_threads = $(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS))

# Wall time and peak memory of one stage, in logs/STAGE.time
# $(1) level, $(2) stage, $(3) threads when not the level's
flow_time = /usr/bin/time -o $(FLOW_BUILD)/$(1)/logs/$(2).time \
  -f "wall_s %e\npeak_kb %M\nthreads $(or $(3),$(call flow_threads,$(1)))\nexit %x"

FLOW_ENV = FLOW_THREADS=$(call flow_threads,$(1)) FLOW_VT="$(FLOW_VT)" \
           FLOW_LEFS="$(FLOW_LEFS) $(filter %.lef,$(FLOW_BLOCK_VIEWS_$(1)))" \
           FLOW_LIBS="$(FLOW_$(or $(2),SLOW)_LIBS) $(filter %_$(or $(3),slow).lib,$(FLOW_BLOCK_VIEWS_$(1)))" \
           FLOW_FAST_LIBS="$(FLOW_FAST_LIBS) $(filter %_fast.lib,$(FLOW_BLOCK_VIEWS_$(1)))" \
           FLOW_PLACE_DONT_USE="$(FLOW_PLACE_DONT_USE)" \
           FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_LEVEL=$(1) FLOW_LEVEL_BUILD=$(FLOW_BUILD)/$(1) \
           QT_QPA_PLATFORM=offscreen

# $(1) level, $(2) stage
# The scan stage hashes the netlist itself, so that a synthesis that gives the
# same netlist again stops there.
define flow_stage
$(FLOW_BUILD)/$(1)/$(2).stamp: flow-force $(FLOW_BUILD)/$(1)/$(FLOW_INPUT_$(2))
	@flow/stamp.sh $$@ $(FLOW_BUILD)/$(1)/$(FLOW_INPUT_$(2)) \
	  $(call FLOW_SCRIPT_$(2),$(1)) $(call FLOW_INPUTS_$(2),$(1)) $(call FLOW_COMMON_INPUTS,$(1)) \
	  -- $(FLOW_SETTINGS)

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).stamp \
    | $(FLOW_BUILD)/$(1)/$(FLOW_PREVIOUS_$(2)).$(if $(filter 2_scan,$(2)),v,odb)
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@$$(call FLOW_ENV,$(1)) $$(call flow_time,$(1),$(2)) $$(call FLOW_OPENROAD,$(1)) $(call FLOW_SCRIPT_$(2),$(1)) \
	  > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/$(1)/logs/$(2).log; rm -f $$@; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(level),$(stage)))))
$(FLOW_BUILD)/gunzburg_atr/2_scan.stamp: $(FLOW_BLOCK_VIEWS_gunzburg_atr)

# Timing views and abstract of a partition, one corner per session
# Each view is written alone, because with several corners loaded every view
# gets the slow corner's clock to output. They come from the routed database
# with its extracted parasitics; FLOW_VIEW_STAGE=8_cts gives early views from
# the clock tree, with estimated parasitics, so that the top can start.
FLOW_VIEW_STAGE ?= 11_finish
define flow_views
$(FLOW_BUILD)/$(1)/12_views_$(3).stamp: flow-force $(FLOW_BUILD)/$(1)/$(FLOW_VIEW_STAGE).stamp
	@flow/stamp.sh $$@ $(FLOW_BUILD)/$(1)/$(FLOW_VIEW_STAGE).stamp flow/stages/views.tcl \
	  $(call FLOW_COMMON_INPUTS,$(1)) -- $(FLOW_SETTINGS) $(FLOW_VIEW_STAGE)

$(FLOW_BUILD)/$(1)/views/$(1)_$(3).lib: $(FLOW_BUILD)/$(1)/12_views_$(3).stamp \
    | $(FLOW_BUILD)/$(1)/$(FLOW_VIEW_STAGE).odb
	@mkdir -p $(FLOW_BUILD)/$(1)/views
	@echo "$(1): $(3) views from $(FLOW_VIEW_STAGE)"
	@$$(call FLOW_ENV,$(1),$(2),$(3)) FLOW_CORNER=$(3) FLOW_VIEW_STAGE=$(FLOW_VIEW_STAGE) \
	  $$(call flow_time,$(1),12_views_$(3)) $$(call FLOW_OPENROAD,$(1)) flow/stages/views.tcl \
	  > $(FLOW_BUILD)/$(1)/logs/12_views_$(3).log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/$(1)/logs/12_views_$(3).log; rm -f $$@; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_views,$(level),SLOW,slow)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_views,$(level),FAST,fast)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_views,$(level),TYPICAL,typical)))
$(foreach level,$(FLOW_LEVELS),$(eval $(FLOW_BUILD)/$(level)/views/$(level).lef: $(FLOW_BUILD)/$(level)/views/$(level)_slow.lib))

# The top's own views are for hand-off only
.PHONY: $(addprefix views-,$(FLOW_LEVELS))
$(foreach level,$(FLOW_LEVELS),$(eval views-$(level): \
  $(addprefix $(FLOW_BUILD)/$(level)/views/$(level),.lef _slow.lib _fast.lib _typical.lib)))

# GDS: the routed DEF streamed with the cells' layouts (and, at the top, the
# partitions' GDS). The fakeram SRAMs have an abstract only, so their cells
# stay empty.
FLOW_GDS := $(foreach tag,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
FLOW_BLOCK_GDS_gunzburg_atr := $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/final.gds)
define flow_gds
$(FLOW_BUILD)/$(1)/12_gds.stamp: flow-force $(FLOW_BUILD)/$(1)/11_finish.stamp $(FLOW_BLOCK_GDS_$(1))
	@flow/stamp.sh $$@ $(FLOW_BUILD)/$(1)/11_finish.stamp $(FLOW_BLOCK_GDS_$(1)) -- $(FLOW_SETTINGS)

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/12_gds.stamp | $(FLOW_BUILD)/$(1)/11_finish.odb
	@echo "$(1): GDS"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/$(1)/klayout.lyt --reference-dir $(FLOW_BUILD)/$(1) \
	  --lef-files $(FLOW_LEFS) $(filter %.lef,$(FLOW_BLOCK_VIEWS_$(1))) \
	  > $(FLOW_BUILD)/$(1)/logs/12_gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*' $(call flow_time,$(1),12_gds,1) klayout -zz -rd design_name=$(1) -rd in_def=$(FLOW_BUILD)/$(1)/final.def \
	  -rd in_files="$(FLOW_GDS) $(FLOW_BLOCK_GDS_$(1))" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(FLOW_BUILD)/$(1)/klayout.lyt -rd out_file=$$@ -r $(FLOW_HOME)/util/def2stream.py \
	  >> $(FLOW_BUILD)/$(1)/logs/12_gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/logs/12_gds.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_gds,$(level))))

# Layout pictures of a placed and a routed level (committed with the run records)
# $(1) level, $(2) stage, $(3) picture name
define flow_image
$(FLOW_BUILD)/$(1)/image_$(3).stamp: flow-force $(FLOW_BUILD)/$(1)/$(2).stamp
	@flow/stamp.sh $$@ $(FLOW_BUILD)/$(1)/$(2).stamp flow/stages/image.tcl -- $(FLOW_SETTINGS)

runs/img/$(1)_$(3).png: $(FLOW_BUILD)/$(1)/image_$(3).stamp | $(FLOW_BUILD)/$(1)/$(2).odb
	@mkdir -p runs/img
	@$(call FLOW_ENV,$(1)) FLOW_IMAGE=$(CURDIR)/$$@ FLOW_IMAGE_STAGE=$(2) QT_QPA_PLATFORM=offscreen \
	  $(call FLOW_OPENROAD,$(1)) flow/stages/image.tcl \
	  > $(FLOW_BUILD)/$(1)/logs/image_$(3).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/logs/image_$(3).log; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_image,$(level),7_detail_place,place)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_image,$(level),11_finish,route)))

# Stage targets by level
define flow_targets
.PHONY: scan-$(1) floorplan-$(1) tapcell-$(1) pdn-$(1) global-place-$(1) place-$(1) image-$(1) \
        cts-$(1) global-route-$(1) route-$(1) eco-$(1) finish-$(1) gds-$(1)
scan-$(1): $(FLOW_BUILD)/$(1)/2_scan.odb
floorplan-$(1): $(FLOW_BUILD)/$(1)/3_floorplan.odb
tapcell-$(1): $(FLOW_BUILD)/$(1)/4_tapcell.odb
pdn-$(1): $(FLOW_BUILD)/$(1)/5_pdn.odb
global-place-$(1): $(FLOW_BUILD)/$(1)/6_global_place.odb
place-$(1): $(FLOW_BUILD)/$(1)/7_detail_place.odb
	@cat $(FLOW_BUILD)/$(1)/reports/7_place_summary.txt
cts-$(1): $(FLOW_BUILD)/$(1)/8_cts.odb
	@cat $(FLOW_BUILD)/$(1)/reports/8_cts_summary.txt
global-route-$(1): $(FLOW_BUILD)/$(1)/9_global_route.odb
	@cat $(FLOW_BUILD)/$(1)/reports/9_global_route_summary.txt
route-$(1): $(FLOW_BUILD)/$(1)/10_detail_route.odb
eco-$(1): $(FLOW_BUILD)/$(1)/10_eco.odb
finish-$(1): $(FLOW_BUILD)/$(1)/11_finish.odb
	@cat $(FLOW_BUILD)/$(1)/reports/11_finish_summary.txt
gds-$(1): $(FLOW_BUILD)/$(1)/final.gds
image-$(1): runs/img/$(1)_place.png
route-image-$(1): runs/img/$(1)_route.png
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_targets,$(level))))

# Floorplan and scan check of a placed level
check-floorplan-%: $(FLOW_BUILD)/%/7_detail_place.odb
	@$(call FLOW_ENV,$*) CHECK_DB=$< openroad -no_splash -no_init -exit scripts/check_floorplan.tcl \
	  2>&1 | grep -v "^\[INFO ODB" | tee $(FLOW_BUILD)/$*/reports/check_floorplan.txt; \
	  exit $${PIPESTATUS[0]}

# The check must catch a slice that breaks the plan (tests/cases)
.PHONY: check-floorplan-test
check-floorplan-test: $(FLOW_BUILD)/ring_slice/7_detail_place.odb
	@$(call FLOW_ENV,ring_slice) CHECK_DB=$< CHECK_MUTATION=tests/cases/floorplan_bad_slice.tcl \
	  openroad -no_splash -no_init -exit scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/ring_slice/reports/check_floorplan_bad.txt 2>&1; \
	  status=$$?; grep "^FAIL" $(FLOW_BUILD)/ring_slice/reports/check_floorplan_bad.txt; \
	  test $$status -ne 0 \
	  && grep -q "^FAIL  SRAMs west to east" $(FLOW_BUILD)/ring_slice/reports/check_floorplan_bad.txt \
	  && grep -q "^FAIL  pins on their planned edges.*export_valid" $(FLOW_BUILD)/ring_slice/reports/check_floorplan_bad.txt \
	  && grep -q "^FAIL  chain 3 ends at nothing" $(FLOW_BUILD)/ring_slice/reports/check_floorplan_bad.txt \
	  && grep -q "^FAIL  every scan flop enabled from scan_enable (1 not)" $(FLOW_BUILD)/ring_slice/reports/check_floorplan_bad.txt \
	  && echo "check_floorplan caught every fault of the bad slice"

# Landing check: ring_slice through global placement. The stage stops on an
# unconstrained endpoint, a query that matches nothing, an illegal macro or an
# unconnected supply (flow/stages/checks.tcl).
.PHONY: ci-flow
ci-flow: global-place-ring_slice

# The flow checks must stop on each kind of fault (tests/cases)
.PHONY: flow-checks-test
flow-checks-test: $(FLOW_BUILD)/ring_slice/6_global_place.odb
	@$(call FLOW_ENV,ring_slice) $(call FLOW_OPENROAD,ring_slice) tests/cases/flow_checks_bad_slice.tcl \
	  > $(FLOW_BUILD)/ring_slice/reports/flow_checks_bad.txt 2>&1; \
	  status=$$?; grep "FLOW CHECK FAILED" $(FLOW_BUILD)/ring_slice/reports/flow_checks_bad.txt; \
	  test $$status -ne 0 \
	  && grep -q "FAILED: .*unmatched_query.sdc.*matches nothing" $(FLOW_BUILD)/ring_slice/reports/flow_checks_bad.txt \
	  && grep -q "FAILED: check_setup: .*unconstrained endpoints" $(FLOW_BUILD)/ring_slice/reports/flow_checks_bad.txt \
	  && grep -q "FAILED: .* overlaps " $(FLOW_BUILD)/ring_slice/reports/flow_checks_bad.txt \
	  && grep -q "FAILED: .*/VDD is not on a POWER net" $(FLOW_BUILD)/ring_slice/reports/flow_checks_bad.txt \
	  && grep -q "FAILED: VSS rail at y .* no via stack to M5" $(FLOW_BUILD)/ring_slice/reports/flow_checks_bad.txt \
	  && grep -q "FAILED: outputs .* share net " $(FLOW_BUILD)/ring_slice/reports/flow_checks_bad.txt \
	  && echo "the flow checks stopped on every fault of the bad slice"

# Bump feed points of the top for sign-off's IR drop analysis (committed)
.PHONY: bumps
bumps: $(FLOW_BUILD)/gunzburg_atr/5_pdn.odb
	@$(call FLOW_ENV,gunzburg_atr) BUMPS_DB=$< BUMPS_TOML=signoff/gunzburg_atr.bumps.toml \
	  openroad -no_splash -no_init -exit scripts/bumps.tcl 2>&1 | grep -v "^\[INFO ODB"

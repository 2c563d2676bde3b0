# Murphi models of the ring protocol and the count pipeline, run with rumur outside CI
#   make model         every model as specified, each must pass
#   make model-faults  every faulty variant, each must fail on its own check

BUILD := $(abspath ../build/model)
RUMUR := rumur
CC := gcc
CFLAGS := -O2 -mcx16

.PHONY: model model-faults
.SECONDARY:
.SECONDEXPANSION:

# Runs as specified: source, constant settings, threads
ring_protocol_source := ring_protocol.m
ring_protocol_settings := -e 's/^  RESETS: 1;/  RESETS: 0;/'
ring_protocol_threads := 4

ring_protocol_reset_source := ring_protocol.m
ring_protocol_reset_settings :=
ring_protocol_reset_threads := 4

# Three entries, so that the limits can be lowered below the ring
ring_protocol_three_source := ring_protocol.m
ring_protocol_three_settings := -e 's/^  RESETS: 1;/  RESETS: 0;/' -e 's/^  WAVES: 2;/  WAVES: 3;/' -e 's/^  BLOCKS: 4;/  BLOCKS: 6;/' -e 's/^  RASTERS: 2;/  RASTERS: 1;/'
ring_protocol_three_threads := 4

count_pipeline_source := count_pipeline.m
count_pipeline_settings :=
count_pipeline_threads := 4

count_pipeline_three_source := count_pipeline.m
count_pipeline_three_settings := -e 's/^  WAVES: 2;/  WAVES: 3;/' -e 's/^  VERTICES: 2;/  VERTICES: 1;/'
count_pipeline_three_threads := 4

MODELS := ring_protocol ring_protocol_reset ring_protocol_three count_pipeline count_pipeline_three

# Faulty variants: the check each must fail. Safety faults run on one thread, so that
# the counterexample is the same shortest trace every time.
ring_fault_1 := invariant "no read is pending on a released wave" failed
ring_fault_2 := read returns the line exported for its slot
ring_fault_3 := invariant "live waves and credits fit the limits" failed
ring_fault_4 := liveness property "a credit is granted" violated
ring_fault_5 := invariant "live waves and credits fit the ring" failed
ring_fault_6 := export beat belongs to the oldest wave still exporting
ring_fault_7 := release frees the oldest wave and the oldest lines
ring_fault_8 := invariant "no primitive is held on a released wave" failed
ring_fault_9 := engine receives a credit beyond two
ring_fault_10 := liveness property "the ring drains" violated
ring_fault_11 := invariant "live waves and credits fit the limits" failed
ring_fault_12 := allocation gets the entry its credit named
ring_fault_13 := invariant "live waves own disjoint lines" failed
ring_fault_14 := invariant "no protocol error is counted" failed
ring_fault_15 := invariant "a credit names a free entry" failed
ring_fault_16 := export beat belongs to the oldest wave still exporting
ring_fault_17 := liveness property "the ring drains" violated
ring_fault_18 := liveness property "the ring drains" violated

count_fault_1 := no wave is released before its export is done and all its counts are zero
count_fault_2 := no wave is released before its export is done and all its counts are zero
count_fault_3 := a load never meets a decrement
count_fault_4 := an entry and its lines are freed exactly once
count_fault_5 := liveness property "the ring drains" violated
count_fault_6 := waves are released in order
count_fault_7 := legal indices still count beside a bad one
count_fault_8 := every ignored or saturated index is counted once
count_fault_9 := invariant "entries, lines and credits balance" failed
count_fault_10 := invariant "a free entry holds zero counts" failed
count_fault_11 := invariant "live waves and credits fit the ring" failed
count_fault_12 := invariant "live waves and credits fit the ring" failed

RING_FAULTS := $(addprefix ring_protocol_fault,1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18)
COUNT_FAULTS := $(addprefix count_pipeline_fault,1 2 3 4 5 6 7 8 9 10 11 12)

$(foreach n,$(RING_FAULTS),\
  $(eval $(n)_source := ring_protocol.m)\
  $(eval $(n)_settings := -e 's/^  FAULT: 0;/  FAULT: $(n:ring_protocol_fault%=%);/' -e 's/^  RESETS: 1;/  RESETS: 0;/')\
  $(eval $(n)_threads := 1)\
  $(eval $(n)_expect := $(ring_fault_$(n:ring_protocol_fault%=%))))
$(foreach n,$(COUNT_FAULTS),\
  $(eval $(n)_source := count_pipeline.m)\
  $(eval $(n)_settings := -e 's/^  FAULT: 0;/  FAULT: $(n:count_pipeline_fault%=%);/')\
  $(eval $(n)_threads := 1)\
  $(eval $(n)_expect := $(count_fault_$(n:count_pipeline_fault%=%))))

# Variants that need a core reset, a third entry, or a small ring for a liveness search
ring_protocol_fault8_settings := -e 's/^  FAULT: 0;/  FAULT: 8;/'
ring_protocol_fault9_settings := -e 's/^  FAULT: 0;/  FAULT: 9;/'
ring_protocol_fault3_settings := -e 's/^  FAULT: 0;/  FAULT: 3;/' $(ring_protocol_three_settings)
ring_protocol_fault11_settings := -e 's/^  FAULT: 0;/  FAULT: 11;/' $(ring_protocol_three_settings)
ring_protocol_fault4_threads := 4
ring_protocol_fault10_threads := 4
ring_protocol_fault17_threads := 4
ring_protocol_fault18_threads := 4
count_pipeline_fault5_settings := -e 's/^  FAULT: 0;/  FAULT: 5;/' -e 's/^  VERTICES: 2;/  VERTICES: 1;/'
count_pipeline_fault5_threads := 4
count_pipeline_fault11_settings := -e 's/^  FAULT: 0;/  FAULT: 11;/' $(count_pipeline_three_settings)
count_pipeline_fault12_settings := -e 's/^  FAULT: 0;/  FAULT: 12;/' $(count_pipeline_three_settings)

model: $(addprefix pass-,$(MODELS))

model-faults: $(addprefix fault-,$(RING_FAULTS) $(COUNT_FAULTS))

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $$($$*_source) Makefile | $(BUILD)
	sed -e '' $($*_settings) $< > $@
	$(if $($*_settings),! cmp -s $< $@)

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $($*_threads) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

pass-%: $(BUILD)/%.verifier
	$< > $(BUILD)/$*.log 2>&1 || { tail -n 30 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	@echo "$*: passed, $$(grep 'states,' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"

fault-%: $(BUILD)/%.verifier
	! $< > $(BUILD)/$*.log 2>&1
	grep -qF '$($*_expect)' $(BUILD)/$*.log
	@echo "$*: failed as expected ($($*_expect)), $$(grep 'states,' $(BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"

export DESIGN_NAME = raster_crossbar
include $(PROJECT_ROOT)/flow/orfs/common.mk

# Queues and response entries are written as arrays; yosys must map them to flops
export SYNTH_MEMORY_MAX_BITS = 65536

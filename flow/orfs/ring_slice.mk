export DESIGN_NAME = ring_slice
include $(PROJECT_ROOT)/flow/orfs/common.mk

export DESIGN_NAME = gunzburg_atr
include $(PROJECT_ROOT)/flow/orfs/common.mk

# Partitions are hardened apart and stay black boxes here
export SYNTH_BLACKBOXES = ring_slice raster_crossbar

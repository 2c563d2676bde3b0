# Synthesis settings shared by every level (ORFS design configuration)
export PLATFORM     = asap7
export SDC_FILE     = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).func.sdc

export SYNTH_HDL_FRONTEND = slang

# The SRAM is a black box known by its Liberty view
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Timing-driven mapping at the slow corner
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_REPEATABLE_BUILD = 1

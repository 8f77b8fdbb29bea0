export DESIGN_NAME = eq_detector
export PLATFORM    = sky130hd

FLOW_DIR  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR  := $(patsubst %/,%,$(dir $(FLOW_DIR)))
export RTL_DIR   ?= $(REPO_DIR)/rtl
export VIEWS_DIR ?= $(REPO_DIR)/build/flow/views

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE      = $(REPO_DIR)/constraints/clocks.sdc
export SYNTH_HDL_FRONTEND = slang

# The period is given in ps here, since the SDC holds several clocks.
export ABC_CLOCK_PERIOD_IN_PS = 12195

# ABC's area script maps for delay at this size, and the stock adder map
# gives slower carry chains than plain gates. -noabc is left out: it added
# 20% more cells for at most 0.7 ns on the loop (placement trial of the loop).
export ABC_AREA       = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS     =

# Units keep their names for the cell count and for placement by module.
# Wrappers and synchronizers below the threshold are flattened into them.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100

# MACROS
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS    = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Run-time copies: Liberty without the 0.04 ns pin slew limit, LEF with
# antenna gate area on the inputs (see Makefile).
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(VIEWS_DIR)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_KIT)/gds/$(m).gds)

# CORNERS
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# FLOOR PLAN AND PLACEMENT (read by the stage scripts)
export CORE_UTILIZATION  = 45
export CORE_ASPECT_RATIO = 0.5
export PLACE_DENSITY     = 0.55
export PLACE_TIMING_DRIVEN = 0
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export HOLD_SLACK_MARGIN = 0.05

export SKIP_REPORT_METRICS = 1

# The flow's timing view: functional mode with the scan enable left free.
export FLOW_SDC_FILES = $(foreach f,clocks environment func flow,$(REPO_DIR)/constraints/$(f).sdc)

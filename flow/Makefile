FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
include $(FLOW_DIR)/config.mk

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
FLOW_VARIANT ?= base
WORK_HOME    ?= $(REPO_DIR)/build/flow

export FLOW_DIR REPO_DIR NUM_CORES
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF     = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF       = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export RESULTS_DIR  = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
export REPORTS_DIR  = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
export LOG_DIR      = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
export CONSTRAINTS_DIR = $(REPO_DIR)/constraints

ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
           WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR)
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: all views synth floorplan pdn place cts grt clean tcl FORCE
all: grt

# CONTENT STAMPS
# A stage depends on the checksums of its scripts and inputs, not on their
# dates, so a fresh checkout over a kept build folder reruns only the stages
# whose inputs changed. A stamp is rewritten only when a checksum changes.
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
COMMON = $(FLOW_DIR)/config.mk $(FLOW_DIR)/load.tcl $(FLOW_SDC_FILES)

define stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(VERILOG_FILES) $(FLOW_DIR)/config.mk $(SDC_FILE)))
$(eval $(call stamp,floorplan,$(COMMON) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl))
$(eval $(call stamp,pdn,$(COMMON) $(FLOW_DIR)/pdn.tcl))
$(eval $(call stamp,place,$(COMMON) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl))
$(eval $(call stamp,cts,$(COMMON) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_tree.tcl))
$(eval $(call stamp,grt,$(COMMON) $(FLOW_DIR)/grt.tcl))

# RUN-TIME VIEWS
views: $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)

# The macros' 0.04 ns limit on address and mask slew is met by no cell and
# stops repair_design at the slow corner. The SDC sets a reachable limit.
$(VIEWS_DIR)/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(VIEWS_DIR)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The kit's LEF has no antenna data, so the router could not protect the
# macro inputs.
$(VIEWS_DIR)/%.lef: $(SRAM_KIT)/lef/%.lef
	mkdir -p $(VIEWS_DIR)
	awk '/DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} {print}' $< > $@

# STAGES
NETLIST = $(RESULTS_DIR)/1_2_yosys.v

synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sha256 | views
	$(ORFS) clean_synth
	$(ORFS) synth

floorplan: $(RESULTS_DIR)/2_floorplan.odb
$(RESULTS_DIR)/2_floorplan.odb: $(NETLIST) $(STAMPS)/floorplan.sha256
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(OPENROAD) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

pdn: $(RESULTS_DIR)/3_pdn.odb
$(RESULTS_DIR)/3_pdn.odb: $(RESULTS_DIR)/2_floorplan.odb $(STAMPS)/pdn.sha256
	$(OPENROAD) $(FLOW_DIR)/pdn.tcl 2>&1 | tee $(LOG_DIR)/3_pdn.log

place: $(RESULTS_DIR)/4_place.odb
$(RESULTS_DIR)/4_place.odb: $(RESULTS_DIR)/3_pdn.odb $(STAMPS)/place.sha256
	$(OPENROAD) $(FLOW_DIR)/place.tcl 2>&1 | tee $(LOG_DIR)/4_place.log

cts: $(RESULTS_DIR)/5_cts.odb
$(RESULTS_DIR)/5_cts.odb: $(RESULTS_DIR)/4_place.odb $(STAMPS)/cts.sha256
	$(OPENROAD) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(LOG_DIR)/5_cts.log

grt: $(RESULTS_DIR)/6_grt.odb
$(RESULTS_DIR)/6_grt.odb: $(RESULTS_DIR)/5_cts.odb $(STAMPS)/grt.sha256
	$(OPENROAD) $(FLOW_DIR)/grt.tcl 2>&1 | tee $(LOG_DIR)/6_grt.log

clean:
	rm -rf $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

# Any script in the flow's environment, e.g. make tcl SCRIPT=../scripts/clock_report.tcl
tcl:
	$(OPENROAD) $(SCRIPT)

# ROUTING, FINAL LAYOUT AND HAND-OFF VIEWS
include $(FLOW_DIR)/backend.mk
include $(FLOW_DIR)/views.mk

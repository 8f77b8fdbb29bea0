.PHONY: route eco final handoff

# STAGES
route: $(RESULTS_DIR)/7_route.odb
$(RESULTS_DIR)/7_route.odb: $(RESULTS_DIR)/6_grt.odb $(FLOW_DIR)/route.tcl
	$(OPENROAD) $(FLOW_DIR)/route.tcl 2>&1 | tee $(LOG_DIR)/7_route.log

# ECO_SKIP="reason" passes the routed database on unchanged, e.g. when the
# ECO round has failed.
eco: $(RESULTS_DIR)/8_eco.odb
$(RESULTS_DIR)/8_eco.odb: $(RESULTS_DIR)/7_route.odb $(FLOW_DIR)/eco.tcl
ifneq ($(ECO_SKIP),)
	echo "ECO skipped ($(ECO_SKIP)): 8_eco.odb is a copy of 7_route.odb" | tee $(LOG_DIR)/8_eco.log
	cp $< $@
else
	$(OPENROAD) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(LOG_DIR)/8_eco.log
endif

final: $(RESULTS_DIR)/6_final.gds
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/8_eco.odb $(FLOW_DIR)/final.tcl
	$(OPENROAD) $(FLOW_DIR)/final.tcl 2>&1 | tee $(LOG_DIR)/9_final.log

# HAND-OFF VIEWS
# One session for the layout views, one for each corner and one for each
# mode's constraints.
export VIEWS_OUT ?= $(REPO_DIR)/build/views
MODES   = func shift capture
HANDOFF = $(VIEWS_OUT)/$(DESIGN_NAME)
WRITE_VIEWS = $(REPO_DIR)/scripts/write_views.tcl

handoff: $(HANDOFF).lef $(foreach corner,$(CORNERS),$(HANDOFF)_$(corner).lib) \
         $(foreach mode,$(MODES),$(HANDOFF)_$(mode).sdc) $(HANDOFF)_scan_chains.json

$(HANDOFF)_scan_chains.json: $(RESULTS_DIR)/6_final.gds
	cp $(RESULTS_DIR)/scan_chains.json $@

$(HANDOFF).lef: $(RESULTS_DIR)/6_final.gds $(WRITE_VIEWS)
	VIEW=layout $(OPENROAD) $(WRITE_VIEWS) 2>&1 | tee $(LOG_DIR)/10_views_layout.log

$(HANDOFF)_%.lib: $(RESULTS_DIR)/6_final.gds $(WRITE_VIEWS) $(wildcard $(CONSTRAINTS_DIR)/*.sdc)
	VIEW=$* CORNERS=$* $(OPENROAD) $(WRITE_VIEWS) 2>&1 | tee $(LOG_DIR)/10_views_$*.log

# The mode sessions read the corners' parasitics, written with the Liberty.
$(HANDOFF)_%.sdc: $(foreach corner,$(CORNERS),$(HANDOFF)_$(corner).lib) $(WRITE_VIEWS) \
                  $(wildcard $(CONSTRAINTS_DIR)/*.sdc)
	VIEW=$* $(OPENROAD) $(WRITE_VIEWS) 2>&1 | tee $(LOG_DIR)/10_views_$*.log

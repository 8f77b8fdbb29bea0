# HAND-OFF VIEWS
# One session for the layout views, one for each corner and one for each
# mode's constraints.
.PHONY: handoff
export VIEWS_OUT ?= $(REPO_DIR)/build/views
MODES   = func shift capture
HANDOFF = $(VIEWS_OUT)/$(DESIGN_NAME)
WRITE_VIEWS = $(REPO_DIR)/scripts/write_views.tcl
$(eval $(call stamp,views,$(COMMON) $(WRITE_VIEWS) $(wildcard $(CONSTRAINTS_DIR)/*.sdc)))

handoff: $(HANDOFF).lef $(foreach corner,$(CORNERS),$(HANDOFF)_$(corner).lib) \
         $(foreach mode,$(MODES),$(HANDOFF)_$(mode).sdc) $(HANDOFF)_scan_chains.json

$(HANDOFF)_scan_chains.json: $(RESULTS_DIR)/6_final.gds
	cp $(RESULTS_DIR)/scan_chains.json $@

$(HANDOFF).lef: $(RESULTS_DIR)/6_final.gds $(STAMPS)/views.sha256
	VIEW=layout $(OPENROAD) $(WRITE_VIEWS) 2>&1 | tee $(LOG_DIR)/10_views_layout.log

$(HANDOFF)_%.lib: $(RESULTS_DIR)/6_final.gds $(STAMPS)/views.sha256
	VIEW=$* CORNERS=$* $(OPENROAD) $(WRITE_VIEWS) 2>&1 | tee $(LOG_DIR)/10_views_$*.log

# The mode sessions read the corners' parasitics, written with the Liberty.
$(HANDOFF)_%.sdc: $(foreach corner,$(CORNERS),$(HANDOFF)_$(corner).lib) $(STAMPS)/views.sha256
	VIEW=$* $(OPENROAD) $(WRITE_VIEWS) 2>&1 | tee $(LOG_DIR)/10_views_$*.log

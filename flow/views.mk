# HAND-OFF VIEWS
# One session for the layout views, one for each corner's parasitics, one for
# each mode's constraints and one for each mode's model at each corner. The
# hand-off names the corners ss, tt and ff; the flow's are slow and fast.
.PHONY: handoff check-views controllers-timed
export VIEWS_OUT  ?= $(REPO_DIR)/build/views
export VIEWS_WORK ?= $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)/views
MODES   = func shift capture
HANDOFF = $(VIEWS_OUT)/$(DESIGN_NAME)
WRITE_VIEWS = $(REPO_DIR)/scripts/write_views.tcl
$(eval $(call stamp,views,$(COMMON) $(WRITE_VIEWS) $(wildcard $(CONSTRAINTS_DIR)/*.sdc)))

MODELS = $(foreach mode,$(MODES),$(foreach corner,ss ff,$(HANDOFF)_$(mode)_$(corner).lib))
handoff: $(HANDOFF).gds $(HANDOFF).v $(HANDOFF).lef $(foreach corner,ss tt ff,$(HANDOFF)_$(corner).spef) \
         $(foreach mode,$(MODES),$(HANDOFF)_$(mode).sdc) $(MODELS) $(HANDOFF)_scan_chains.json

$(HANDOFF).gds $(HANDOFF).v $(HANDOFF).lef $(HANDOFF)_scan_chains.json &: $(RESULTS_DIR)/6_final.gds \
                                                                      $(STAMPS)/views.sha256
	mkdir -p $(LOG_DIR)
	VIEW=layout $(OPENROAD) $(WRITE_VIEWS) 2>&1 | tee $(LOG_DIR)/10_views_layout.log

$(HANDOFF)_%.spef: $(RESULTS_DIR)/6_final.gds $(STAMPS)/views.sha256
	mkdir -p $(LOG_DIR)
	VIEW=spef CORNER=$* $(OPENROAD) $(WRITE_VIEWS) 2>&1 | tee $(LOG_DIR)/10_views_$*.log

$(HANDOFF)_%.sdc: $(HANDOFF)_ss.spef $(HANDOFF)_ff.spef | views
	mkdir -p $(LOG_DIR)
	VIEW=sdc MODE=$* $(OPENROAD) $(WRITE_VIEWS) 2>&1 | tee $(LOG_DIR)/10_views_$*.log

# The stem is MODE_CORNER. The slews session measures the port transitions
# at which the model session takes its arcs.
$(HANDOFF)_%.lib: $(HANDOFF)_ss.spef $(HANDOFF)_ff.spef | views
	mkdir -p $(LOG_DIR)
	VIEW=slews MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) $(WRITE_VIEWS) 2>&1 | \
	  tee $(LOG_DIR)/10_views_$*_slews.log
	VIEW=model MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) $(WRITE_VIEWS) 2>&1 | \
	  tee $(LOG_DIR)/10_views_$*.log

# CHECKS OF THE VIEWS
# NEGATIVE=--negative checks a model written for another mode, which must fail.
check-views: $(MODELS) $(foreach mode,$(MODES),$(HANDOFF)_$(mode).sdc)
	bash $(REPO_DIR)/scripts/check_views.sh $(NEGATIVE) $(VIEWS_OUT) $(RESULTS_DIR)/6_final.odb $(VIEWS_WORK)/check

controllers-timed: $(HANDOFF)_ss.spef $(HANDOFF)_ff.spef
	bash $(REPO_DIR)/tests/controllers/timed_run.sh $(NEGATIVE) $(RESULTS_DIR)/6_final.odb $^ $(VIEWS_WORK)/controllers

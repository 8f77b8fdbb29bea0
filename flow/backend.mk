.PHONY: route eco touchup final

# These stages also time the shift mode.
SHIFT_SDC = $(foreach f,shift scan,$(REPO_DIR)/constraints/$(f).sdc)
$(eval $(call stamp,route,$(COMMON) $(SHIFT_SDC) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/route_sessions.tcl $(FLOW_DIR)/antenna.tcl $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/fixed_routing.tcl))
$(eval $(call stamp,eco,$(COMMON) $(SHIFT_SDC) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/antenna.tcl $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/fixed_routing.tcl))
$(eval $(call stamp,touchup,$(COMMON) $(SHIFT_SDC) $(FLOW_DIR)/touchup.tcl $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/fixed_routing.tcl))
$(eval $(call stamp,final,$(COMMON) $(FLOW_DIR)/final.tcl))

# STAGES
route: $(RESULTS_DIR)/7_route.odb
$(RESULTS_DIR)/7_route.odb: $(RESULTS_DIR)/6_grt.odb $(STAMPS)/route.sha256
	$(OPENROAD) $(FLOW_DIR)/route.tcl 2>&1 | tee $(LOG_DIR)/7_route.log

# ECO_SKIP="reason" passes the routed database on unchanged. A round that
# fails does the same, so that the final stage and sign-off still run, and
# leaves 8_eco.failed with the reason: make signoff then fails.
ECO_FAILED = $(RESULTS_DIR)/8_eco.failed
eco: $(RESULTS_DIR)/8_eco.odb
$(RESULTS_DIR)/8_eco.odb: $(RESULTS_DIR)/7_route.odb $(STAMPS)/eco.sha256
	rm -f $(ECO_FAILED)
ifneq ($(ECO_SKIP),)
	echo "ECO skipped ($(ECO_SKIP)): 8_eco.odb is a copy of 7_route.odb" | tee $(LOG_DIR)/8_eco.log
	cp $< $@
else
	if ! $(OPENROAD) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(LOG_DIR)/8_eco.log; then \
	  echo "ECO round failed (see $(LOG_DIR)/8_eco.log): 8_eco.odb is a copy of 7_route.odb" | tee $(ECO_FAILED); \
	  cp $< $@; \
	fi
endif

# The touch-up stage (flow/touchup.tcl) sizes the drivers of nets over the
# slew limit that the ECO round left and balances scan_clk's trees in
# shift, routing only the nets that it edits. One that fails passes the
# ECO round's database on and leaves 8_touchup.failed: make signoff then
# fails.
TOUCHUP_FAILED = $(RESULTS_DIR)/8_touchup.failed
touchup: $(RESULTS_DIR)/8_touchup.odb
$(RESULTS_DIR)/8_touchup.odb: $(RESULTS_DIR)/8_eco.odb $(STAMPS)/touchup.sha256
	rm -f $(TOUCHUP_FAILED)
	if ! $(OPENROAD) $(FLOW_DIR)/touchup.tcl 2>&1 | tee $(LOG_DIR)/8_touchup.log; then \
	  echo "touch-up failed (see $(LOG_DIR)/8_touchup.log): 8_touchup.odb is a copy of 8_eco.odb" | tee $(TOUCHUP_FAILED); \
	  cp $< $@; \
	fi

final: $(RESULTS_DIR)/6_final.gds
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/8_touchup.odb $(STAMPS)/final.sha256
	$(OPENROAD) $(FLOW_DIR)/final.tcl 2>&1 | tee $(LOG_DIR)/9_final.log

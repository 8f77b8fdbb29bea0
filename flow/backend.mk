.PHONY: route eco final

$(eval $(call stamp,route,$(COMMON) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/antenna.tcl $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/clock_tree.tcl))
$(eval $(call stamp,eco,$(COMMON) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/antenna.tcl $(FLOW_DIR)/repair.tcl))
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

final: $(RESULTS_DIR)/6_final.gds
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/8_eco.odb $(STAMPS)/final.sha256
	$(OPENROAD) $(FLOW_DIR)/final.tcl 2>&1 | tee $(LOG_DIR)/9_final.log

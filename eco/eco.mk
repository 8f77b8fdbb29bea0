SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c

ECO         = channel_reset
ECO_CONFIG  = signoff/eq_detector_eco.toml
FLOW        = $(MAKE) --no-print-directory -f flow/Makefile
THREADS    ?= 6

RELEASE_DIR = build/flow/results/sky130hd/eq_detector/base
ECO_WORK    = $(CURDIR)/build/eco
ECO_SOURCE  = build/eco/source
ECO_DIR     = build/eco/results/sky130hd/eq_detector/$(ECO)
ECO_LOGS    = build/eco/logs/sky130hd/eq_detector/$(ECO)
ECO_FLOW    = $(FLOW) NUM_CORES=$(THREADS) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO) \
              RTL_DIR=$(CURDIR)/$(ECO_SOURCE)/rtl VIEWS_DIR=$(CURDIR)/build/flow/views

.PHONY: eco-source eco-synth eco-build eco-handoff eco-clock-report eco-compare eco-checks eco-clean

# RELEASE INPUTS
# The ECO starts from the released flow's own build, which make rebuilds
# from the frozen RTL and scripts.
$(RELEASE_DIR)/8_touchup.odb:
	$(MAKE) touchup

$(RELEASE_DIR)/6_final.odb:
	$(MAKE) final

# PATCHED SOURCES
# RTL and bench are patched in a copy, so that the frozen ones still build
# release 1.1.
eco-source: $(ECO_SOURCE)/patched
$(ECO_SOURCE)/patched: eco/$(ECO).patch eco/$(ECO)_bench.patch $(wildcard rtl/*.sv tb/*.sv) design.json
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) < eco/$(ECO).patch
	patch -p1 -d $(ECO_SOURCE) < eco/$(ECO)_bench.patch
	sed -e 's|"rtl/|"$(ECO_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO_SOURCE)/tb/|' design.json > $(ECO_SOURCE)/design.json
	touch $@

# SYNTHESIS
# The patched RTL is synthesised as the flow does it. Its netlist gives the
# new logic of the changed registers and is what equivalence compares with.
eco-synth: $(ECO_DIR)/1_2_yosys.v
$(ECO_DIR)/1_2_yosys.v: $(ECO_SOURCE)/patched
	$(ECO_FLOW) synth

# ECO ROUND
# The round starts from the touch-up stage's result, before fill, so that
# the released final stage adds fill and writes DEF, netlist and GDS as for
# the release.
ECO_START = $(CURDIR)/$(RELEASE_DIR)/8_touchup.odb

eco-build: $(ECO_DIR)/6_final.gds
$(ECO_DIR)/8_eco.odb: $(RELEASE_DIR)/8_touchup.odb eco/flow/channel_reset.tcl flow/fixed_routing.tcl $(ECO_DIR)/1_2_yosys.v
	mkdir -p $(ECO_LOGS) build/eco/reports/sky130hd/eq_detector/$(ECO)
	ECO_DIR=$(ECO_DIR) RELEASE_NETLIST=$(RELEASE_DIR)/1_2_yosys.v ECO_NETLIST=$(ECO_DIR)/1_2_yosys.v \
	  yosys -q -l $(ECO_LOGS)/8_eco_equivalence.log -c eco/flow/equivalence.tcl
	ECO_START=$(ECO_START) ECO_SCRIPT=$(CURDIR)/eco/flow/$(ECO).tcl $(ECO_FLOW) tcl SCRIPT=$(CURDIR)/eco/flow/$(ECO).tcl 2>&1 | tee $(ECO_LOGS)/8_eco.log

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/8_eco.odb
	rm -rf $(ECO_VIEWS)
	cp $(RELEASE_DIR)/scan_chains.json $(ECO_DIR)/
	FINAL_START=8_eco.odb $(ECO_FLOW) tcl SCRIPT=$(CURDIR)/flow/final.tcl 2>&1 | tee $(ECO_LOGS)/9_final.log

# HAND-OFF
# The views of the ECO layout, written by the released flow's rules. -o stops
# make from building the ECO variant's layout through the flow's own stages,
# since it is made above from release 1.1's database; the views are removed
# whenever that layout is made again.
ECO_VIEWS      = $(CURDIR)/build/views
ECO_VIEWS_FLOW = $(ECO_FLOW) VIEWS_OUT=$(ECO_VIEWS) -o $(CURDIR)/$(ECO_DIR)/6_final.gds
eco-handoff: $(ECO_DIR)/6_final.gds
	$(ECO_VIEWS_FLOW) handoff

# CHECKS
eco-clock-report: $(ECO_DIR)/6_final.gds
	$(ECO_FLOW) tcl SCRIPT=$(CURDIR)/scripts/clock_tree_report.tcl STAGE_DB=6_final.odb

# The ECO's layout against release 1.1's: cells and signal nets that differ.
eco-compare: $(ECO_DIR)/6_final.gds
	python3 eco/flow/compare_routes.py $(RELEASE_DIR)/6_final.def $(ECO_DIR)/6_final.def | tee $(ECO_DIR)/compare.txt

# The ECO's sign-off and the project's checks on its layout and patched RTL.
# Every check runs, whatever the others give, and the target fails if any did.
SIGNOFF_ARGS ?=
CHECKS_FAILED = build/eco.failed
eco-checks: eco-handoff $(ECO_SOURCE)/patched $(RELEASE_DIR)/6_final.odb
	@rm -f $(CHECKS_FAILED)
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || touch $(CHECKS_FAILED)
	$(MAKE) -f eco/eco.mk eco-compare || touch $(CHECKS_FAILED)
	RESET_X_DESIGN=$(ECO_SOURCE)/design.json RESET_X_OUT=$(CURDIR)/build/clocking/reset_x_$(ECO) \
	  bash tests/reset_x/run.sh || touch $(CHECKS_FAILED)
	RESET_X_DESIGN=$(ECO_SOURCE)/design.json RESET_X_OUT=$(CURDIR)/build/clocking/reset_x_$(ECO) \
	  bash tests/reset_x/run.sh --negative || touch $(CHECKS_FAILED)
	bash tests/scan_shift/run.sh $(ECO_DIR)/6_final.odb || touch $(CHECKS_FAILED)
	bash tests/scan_shift/run.sh --negative $(ECO_DIR)/6_final.odb || touch $(CHECKS_FAILED)
	$(ECO_FLOW) tcl SCRIPT=$(CURDIR)/scripts/clock_tree_report.tcl STAGE_DB=6_final.odb || touch $(CHECKS_FAILED)
	$(ECO_VIEWS_FLOW) check-views || touch $(CHECKS_FAILED)
	$(ECO_VIEWS_FLOW) check-views NEGATIVE=--negative || touch $(CHECKS_FAILED)
	$(ECO_VIEWS_FLOW) controllers-timed || touch $(CHECKS_FAILED)
	$(ECO_VIEWS_FLOW) controllers-timed NEGATIVE=--negative || touch $(CHECKS_FAILED)
	@test ! -e $(CHECKS_FAILED) || { echo "eco-checks: a check failed (see above)"; exit 1; }

eco-clean:
	rm -rf build/eco build/signoff/eq_detector_eco $(ECO_VIEWS)

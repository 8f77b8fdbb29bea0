SIGNOFF_CONFIG = signoff/eq_detector.toml
FLOW = $(MAKE) --no-print-directory -f flow/Makefile
THREADS ?= 8

# ECO_SKIP="reason" passes the routed database to the final stage unchanged.
export ECO_SKIP ?=
FINAL_DB = build/flow/results/sky130hd/eq_detector/base/6_final.odb
ECO_FAILED = build/flow/results/sky130hd/eq_detector/base/8_eco.failed
TOUCHUP_FAILED = build/flow/results/sky130hd/eq_detector/base/8_touchup.failed

.PHONY: all ci cases model-check bench controllers reset-x scan-sim synth floorplan pdn place cts grt route eco touchup final \
        handoff release-handoff check-views controllers-timed early floorplan-check clock-report power-sources views \
        eco-build signoff clean

all: final

# MODEL AND CASES
cases:
	python3 model/generate_cases.py

model-check:
	python3 tests/model/check_cases.py
	python3 tests/model/check_index.py
	python3 tests/model/check_table_convergence.py
	python3 tests/model/check_frame_boundaries.py
	python3 tests/model/check_table_copy.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

controllers:
	bash tests/controllers/run.sh
	bash tests/controllers/run.sh --negative

reset-x:
	bash tests/reset_x/run.sh
	bash tests/reset_x/run.sh --negative

scan-sim: final
	bash tests/scan_shift/run.sh $(FINAL_DB)
	bash tests/scan_shift/run.sh --negative $(FINAL_DB)

# FLOW STAGES
synth floorplan pdn place cts grt route eco touchup final views:
	$(FLOW) NUM_CORES=$(THREADS) $@

# LAYOUTS
# The flow's own layout (design D here; release 1.1 at commit fb267a5) has
# its views in build/views_1_1. The channel reset ECO on that layout
# (eco/eco.mk; release 1.2 at commit 130036f) has its views, written by
# make handoff, in build/views.
RELEASE_FLOW = $(FLOW) NUM_CORES=$(THREADS) VIEWS_OUT=$(CURDIR)/build/views_1_1
ECO_MAKE     = $(MAKE) --no-print-directory -f eco/eco.mk THREADS=$(THREADS)
release-handoff check-views controllers-timed:
	$(RELEASE_FLOW) $(subst release-,,$@)

eco-build:
	$(ECO_MAKE) eco-build

handoff:
	$(ECO_MAKE) eco-handoff

# IR-drop feed points at both ends of every met5 strap, from the power grid
power-sources: pdn
	$(FLOW) tcl SCRIPT=$(CURDIR)/scripts/power_sources.tcl \
	  DB=$(CURDIR)/build/flow/results/sky130hd/eq_detector/base/3_pdn.odb OUT=$(CURDIR)/signoff/power_sources.toml

# CHECKS ON THE PLACED DATABASE
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/results/sky130hd/eq_detector/base/4_place.odb --out build/signoff/early -j $(THREADS)

floorplan-check: place
	$(FLOW) tcl SCRIPT=$(CURDIR)/scripts/floorplan_check.tcl STAGE_DB=4_place.odb

clock-report: final
	$(FLOW) tcl SCRIPT=$(CURDIR)/scripts/clock_tree_report.tcl STAGE_DB=6_final.odb

# CI: the function checks and the flow through global placement
ci: bench model-check controllers reset-x place early floorplan-check

# SIGN-OFF
# Release 1.1's configuration and the project's checks on its layout, then the
# channel reset ECO's (eco/eco.mk, eco-checks). Every check runs, whatever the
# others give, and the target fails if any did. SIGNOFF_ARGS=--record writes
# each run's figures to runs/signoff.csv.
FAILED   = build/signoff.failed
SIGNOFF_ARGS ?=
signoff: final release-handoff power-sources
	@rm -f $(FAILED)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || touch $(FAILED)
	bash tests/controllers/run.sh || touch $(FAILED)
	bash tests/controllers/run.sh --negative || touch $(FAILED)
	bash tests/reset_x/run.sh || touch $(FAILED)
	bash tests/reset_x/run.sh --negative || touch $(FAILED)
	bash tests/scan_shift/run.sh $(FINAL_DB) || touch $(FAILED)
	bash tests/scan_shift/run.sh --negative $(FINAL_DB) || touch $(FAILED)
	$(FLOW) tcl SCRIPT=$(CURDIR)/scripts/clock_tree_report.tcl STAGE_DB=6_final.odb || touch $(FAILED)
	$(RELEASE_FLOW) check-views || touch $(FAILED)
	$(RELEASE_FLOW) check-views NEGATIVE=--negative || touch $(FAILED)
	$(RELEASE_FLOW) controllers-timed || touch $(FAILED)
	$(RELEASE_FLOW) controllers-timed NEGATIVE=--negative || touch $(FAILED)
	@test ! -e $(ECO_FAILED) || { cat $(ECO_FAILED); touch $(FAILED); }
	@test ! -e $(TOUCHUP_FAILED) || { cat $(TOUCHUP_FAILED); touch $(FAILED); }
	$(ECO_MAKE) eco-checks SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || touch $(FAILED)
	@test ! -e $(FAILED) || { echo "make signoff: a check failed (see above)"; exit 1; }

clean:
	rm -rf build/flow build/signoff build/eco build/views build/views_1_1

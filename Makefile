# ==============================================================================
# Makefile : Rockfowl-RQS build, simulation, flow and sign-off
# ==============================================================================
SHELL         := /bin/bash
THREADS       ?= 8
SIGNOFF       ?= signoff

# Flow stage threads
# Both counts are part of every stage key, so a build at other counts redoes
# the layout. They are the counts of the recorded runs.
SLICE_THREADS ?= 8
TOP_THREADS   ?= 8

.PHONY: all help model sim bench coverage mutants early four-state own-tests stage-keys-test pictures release-picture ci ci-layout ci-mutants signoff clean

all: slice-place top-place

help:
	@echo "model            regenerate the directed cases and test the reference model"
	@echo "sim TEST=NAME    run one bench run in Verilator"
	@echo "bench            sign-off lock, design and bench checks at both levels"
	@echo "coverage         sign-off line and branch coverage at both levels"
	@echo "mutants          sign-off mutant check at both levels"
	@echo "slice-synth slice-floorplan slice-place   slice flow stages"
	@echo "top-synth top-floorplan top-place         top flow stages"
	@echo "early            sign-off early checks at both levels"
	@echo "four-state       Icarus check that no control output is unknown after reset"
	@echo "own-tests        the project's own checks, each on a bad input"
	@echo "coverage-mirror coverage-mirror-bad  coverage of u_slice4 and u_slice0 alone, and its bad inputs"
	@echo "stage-keys-test  stage keys hold neither the checkout's path nor build/'s target"
	@echo "signoff          both levels to GDS, full sign-off runs and own measurements"
	@echo "measure          own measurements on the final data, the scan input proof among them"
	@echo "measure-bad tree-layers-bad  own measurements on doctored inputs, and the H-tree layer check alone"
	@echo "slice-views-bad prove-scan-inputs-bad   the views' derate step and the scan input proof on bad inputs"
	@echo "top-htree        the core clock's H-tree alone on the placed top, tap arrivals at SS"
	@echo "release-picture  README picture of the routed top with slice macros and clock trees"
	@echo "handoff handoff-test handoff-bad     hand-off views, their slack test and its bad inputs"
	@echo "cross-report cross-report-bad        report of every cross-partition path, and its bad inputs"
	@echo "measure-budgets measure-budgets-bad  slice budgets against the top, and its bad inputs"
	@echo "stage-keys-test  stage runner across two checkouts"
	@echo "ci               what CI runs"

# ------------------------------------------------------------------------------
# Flow fragments
# ------------------------------------------------------------------------------
-include model/model.mk
-include flow/rqs_slice/rqs_slice.mk
-include flow/rqs_top/rqs_top.mk
-include scripts/measure.mk
-include scripts/cross_report.mk
-include scripts/handoff.mk
-include scripts/budgets.mk

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
TOP_FILES   = $(shell python3 -c "import json; d = json.load(open('designs/rqs_top.json')); print(' '.join(d['files'] + d['bench']['files']))")
MODEL_FILES = tb/fakeregfile_128x64.sv tb/fakeram7_256x32.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TEST       ?= workload
SIM_DIR     = build/sim

$(SIM_DIR)/Vrqs_tb: $(TOP_FILES) $(MODEL_FILES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module rqs_tb -Mdir $(SIM_DIR) -o Vrqs_tb $(MODEL_FILES) $(TOP_FILES) > $(SIM_DIR)/build.log 2>&1 || (tail -30 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_DIR)/Vrqs_tb
	$(SIM_DIR)/Vrqs_tb +test=$(TEST) +period_ns=1.176

# ------------------------------------------------------------------------------
# Sign-off checks
# ------------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/rqs_top.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_top
	$(SIGNOFF) run signoff/rqs_slice.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench_slice

coverage:
	$(SIGNOFF) run signoff/rqs_top.toml -j $(THREADS) --only coverage --out build/signoff/coverage_top
	$(SIGNOFF) run signoff/rqs_slice.toml -j $(THREADS) --only coverage --out build/signoff/coverage_slice

# Four jobs each: the equivalence proofs of survivors take about 9 GB apiece
MUTANT_THREADS ?= 4

mutants:
	$(SIGNOFF) run signoff/rqs_top.toml -j $(MUTANT_THREADS) --only mutants --out build/signoff/mutants_top
	$(SIGNOFF) run signoff/rqs_slice.toml -j $(MUTANT_THREADS) --only mutants --out build/signoff/mutants_slice

# The top's early checks read the early views of the placed slice, so CI does
# not wait for the routed slice
early: slice-stitch top-synth-early
	$(SIGNOFF) run signoff/rqs_slice.toml -j $(THREADS) --early build/rqs_slice/stitch.odb --out build/signoff/early_slice
	$(SIGNOFF) run signoff/rqs_top.toml -j $(THREADS) -D slice_views=build/rqs_top/early_views \
	  --early build/rqs_top/synth_early/1_synth.v --out build/signoff/early_top

# ------------------------------------------------------------------------------
# Layout pictures for the documents (generated: copied from the flow's pictures)
# ------------------------------------------------------------------------------
pictures: slice-place slice-route-picture top-place top-final
	mkdir -p doc/images
	cp build/rqs_slice/rqs_slice_place.png doc/images/rqs_slice_place.png
	cp build/rqs_slice/rqs_slice_route.png doc/images/rqs_slice_route.png
	cp build/rqs_top/reports/place.png doc/images/rqs_top_place.png
	cp build/rqs_top/reports/route_congestion.png doc/images/rqs_top_congestion.png
	cp build/rqs_top/reports/route.png doc/images/rqs_top_route.png

# The release picture has no flow stage as prerequisite, so it never starts a
# rebuild. It reads the final databases as they are and fails on a missing one.
release-picture:
	openroad -python -threads 2 -no_init -exit scripts/release_picture.py \
	  --top $(TOP_BUILD)/final.odb --slice $(SLICE_BUILD)/final.odb \
	  --output doc/images/rqs_top_release.png

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
four-state:
	scripts/four_state_reset.sh

stage-keys-test:
	tests/stage_keys.sh

own-tests: stage-keys-test slice-stitch
	tests/four_state_bad.sh
	tests/check_floorplan_bad.sh

# Line and branch coverage of one slice alone, a mirrored one against u_slice0
.PHONY: coverage-mirror coverage-mirror-bad
coverage-mirror:
	@status=0; \
	scripts/coverage_instance.sh u_slice4 || status=1; \
	scripts/coverage_instance.sh u_slice0 || status=1; \
	python3 scripts/coverage_instance.py compare build/coverage_mirror/u_slice4/points.tsv \
	  build/coverage_mirror/u_slice0/points.tsv || status=1; \
	exit $$status

coverage-mirror-bad:
	tests/coverage_instance_bad.sh

# ------------------------------------------------------------------------------
# Full build and sign-off
# ------------------------------------------------------------------------------
# Both levels to GDS, then the whole sign-off run of each and the project's own
# measurements. Every step runs, so that one miss does not hide the others.
signoff: slice-final top-gds
	@status=0; \
	$(SIGNOFF) run signoff/rqs_slice.toml -j $(THREADS) --record --out build/signoff/rqs_slice || status=1; \
	$(SIGNOFF) run signoff/rqs_top.toml -j $(THREADS) --record --out build/signoff/rqs_top || status=1; \
	$(MAKE) measure || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Quick checks first, then the layout checks and the mutants side by side
ci:
	$(MAKE) model four-state bench coverage
	$(MAKE) -j2 ci-layout ci-mutants
	@echo "ci: all steps passed"

ci-layout: slice-ci own-tests early

ci-mutants: mutants

clean:
	rm -rf build/*

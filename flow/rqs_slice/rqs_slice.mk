# ==============================================================================
# rqs_slice.mk  Slice partition flow targets
# ==============================================================================

SLICE_BUILD    := build/rqs_slice
SLICE_CONFIG   := flow/rqs_slice/config.mk
SLICE_ORFS     := $(SLICE_BUILD)/orfs
SLICE_NETLIST  := $(SLICE_ORFS)/results/asap7/rqs_slice/base/1_2_yosys.v
SLICE_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rqs_slice.json"))["files"]))')
SLICE_COMMON   := flow/common/libraries.tcl flow/common/checks.tcl flow/common/reports.tcl
SLICE_SDC      := constraints/rqs_slice_func.sdc constraints/rqs_slice_shift.sdc

# DFFHQx4 has no scan twin; the platform resets DONT_USE_CELLS after the
# design configuration, so the list goes on the command line
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Routing layers as set for the ORFS stages
SLICE_MIN_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' $(SLICE_CONFIG))
SLICE_MAX_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $(SLICE_CONFIG))

SLICE_STAGE    := scripts/run_stage.sh
SLICE_ENV      := SLICE_BUILD=$(SLICE_BUILD) SLICE_NETLIST=$(SLICE_NETLIST) \
                  MIN_ROUTING_LAYER=$(SLICE_MIN_LAYER) MAX_ROUTING_LAYER=$(SLICE_MAX_LAYER)
SLICE_OPENROAD := env $(SLICE_ENV) openroad -threads $(SLICE_THREADS) -no_init -exit -log

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-global slice-stitch slice-place slice-scan-flush slice-ci
.PHONY: slice-cts slice-groute slice-route slice-eco slice-gds slice-views slice-route-picture slice-final

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
slice-synth:
	$(SLICE_STAGE) $(SLICE_BUILD)/synth.stamp $(SLICE_CONFIG) flow/common/synth.tcl flow/rqs_slice/canonicalize.tcl \
	  designs/rqs_slice.json $(SLICE_RTL) -- \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(abspath $(SLICE_ORFS)) \
	  NUM_CORES=$(SLICE_THREADS) "DONT_USE_CELLS=$(SLICE_DONT_USE)" clean_synth synth

# ------------------------------------------------------------------------------
# Floorplan, power grid and scan
# ------------------------------------------------------------------------------
slice-floorplan: slice-synth
	$(SLICE_STAGE) $(SLICE_BUILD)/floorplan.stamp $(SLICE_BUILD)/synth.stamp $(SLICE_NETLIST) \
	  flow/rqs_slice/floorplan.tcl $(SLICE_COMMON) -- \
	  $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/floorplan.log flow/rqs_slice/floorplan.tcl

slice-pdn: slice-floorplan
	$(SLICE_STAGE) $(SLICE_BUILD)/pdn.stamp $(SLICE_BUILD)/floorplan.stamp \
	  flow/rqs_slice/pdn.tcl $(SLICE_COMMON) -- \
	  $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/pdn.log flow/rqs_slice/pdn.tcl

slice-scan: slice-pdn
	$(SLICE_STAGE) $(SLICE_BUILD)/scan.stamp $(SLICE_BUILD)/pdn.stamp \
	  flow/rqs_slice/scan.tcl flow/common/scan.tcl $(SLICE_COMMON) -- \
	  $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/scan.log flow/rqs_slice/scan.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
slice-global: slice-scan
	$(SLICE_STAGE) $(SLICE_BUILD)/global.stamp $(SLICE_BUILD)/scan.stamp $(SLICE_CONFIG) \
	  $(SLICE_SDC) flow/rqs_slice/global.tcl $(SLICE_COMMON) -- \
	  $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/global.log flow/rqs_slice/global.tcl

# Chains by location, before repair and legalization
slice-stitch: slice-global
	$(SLICE_STAGE) $(SLICE_BUILD)/stitch.stamp $(SLICE_BUILD)/global.stamp \
	  flow/rqs_slice/stitch.tcl flow/common/scan.tcl flow/common/timing.tcl \
	  constraints/rqs_slice_func.sdc $(SLICE_COMMON) -- \
	  $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/stitch.log flow/rqs_slice/stitch.tcl

slice-place: slice-stitch
	$(SLICE_STAGE) $(SLICE_BUILD)/place.stamp $(SLICE_BUILD)/stitch.stamp \
	  flow/rqs_slice/place.tcl flow/common/fanout.tcl $(SLICE_COMMON) -- \
	  $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/place.log flow/rqs_slice/place.tcl
	$(SLICE_STAGE) $(SLICE_BUILD)/hold.stamp $(SLICE_BUILD)/place.stamp \
	  flow/rqs_slice/hold_estimate.tcl $(SLICE_COMMON) -- \
	  $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/hold_estimate.log flow/rqs_slice/hold_estimate.tcl
	$(SLICE_STAGE) $(SLICE_BUILD)/picture.stamp $(SLICE_BUILD)/place.stamp flow/rqs_slice/picture.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/picture.log flow/rqs_slice/picture.tcl

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
slice-cts: slice-place
	$(SLICE_STAGE) $(SLICE_BUILD)/cts.stamp $(SLICE_BUILD)/place.stamp \
	  flow/rqs_slice/cts.tcl flow/rqs_slice/corners.tcl flow/common/timing.tcl \
	  constraints/rqs_slice_func.sdc $(SLICE_COMMON) -- \
	  $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/cts.log flow/rqs_slice/cts.tcl

# ------------------------------------------------------------------------------
# Routing, fill and GDS
# ------------------------------------------------------------------------------
slice-groute: slice-cts
	$(SLICE_STAGE) $(SLICE_BUILD)/global_route.stamp $(SLICE_BUILD)/cts.stamp \
	  flow/rqs_slice/route.tcl flow/rqs_slice/corners.tcl flow/common/timing.tcl \
	  constraints/rqs_slice_func.sdc $(SLICE_COMMON) -- \
	  $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/global_route.log flow/rqs_slice/route.tcl

# Search and repair iterations of the detailed router
SLICE_ROUTE_ITERATIONS ?= 20

slice-route: slice-groute
	$(SLICE_STAGE) $(SLICE_BUILD)/route.stamp $(SLICE_BUILD)/global_route.stamp \
	  flow/rqs_slice/detail_route.tcl flow/rqs_slice/corners.tcl flow/common/timing.tcl \
	  constraints/rqs_slice_func.sdc $(SLICE_COMMON) -- \
	  env SLICE_ROUTE_ITERATIONS=$(SLICE_ROUTE_ITERATIONS) \
	  $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/detail_route.log flow/rqs_slice/detail_route.tcl

# Faster threshold voltages on paths short of the setup margin, in place on
# the final database; footprints, pins and wires stay as routed
slice-eco: slice-route
	$(SLICE_STAGE) $(SLICE_BUILD)/eco.stamp $(SLICE_BUILD)/route.stamp \
	  flow/rqs_slice/eco.tcl flow/rqs_slice/corners.tcl flow/common/timing.tcl \
	  constraints/rqs_slice_func.sdc $(SLICE_COMMON) -- \
	  bash -c 'set -e; for step in extract repair apply; do \
	    env SLICE_ECO_STEP=$$step $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/eco_$$step.log flow/rqs_slice/eco.tcl; done'

slice-gds: slice-eco
	$(SLICE_STAGE) $(SLICE_BUILD)/gds.stamp $(SLICE_BUILD)/eco.stamp flow/rqs_slice/gds.sh -- \
	  env SLICE_BUILD=$(SLICE_BUILD) flow/rqs_slice/gds.sh

# ------------------------------------------------------------------------------
# Views for the top
# ------------------------------------------------------------------------------
# Abstract, parasitics, netlist and one timing view per corner, each corner in
# a session of its own
slice-views: slice-eco
	$(SLICE_STAGE) $(SLICE_BUILD)/views.stamp $(SLICE_BUILD)/eco.stamp \
	  flow/rqs_slice/views.tcl flow/rqs_slice/view_derate.tcl flow/rqs_slice/corners.tcl flow/common/extraction.tcl constraints/rqs_slice_func.sdc $(SLICE_COMMON) -- \
	  bash -c 'set -e; for corner in slow fast typical; do \
	    env SLICE_CORNER=$$corner $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/views_$$corner.log flow/rqs_slice/views.tcl; done'

# Early clock-to-output views for the top's hold checks, one corner a session
.PHONY: slice-min-views
slice-min-views: slice-views
	$(SLICE_STAGE) $(SLICE_BUILD)/min_views.stamp $(SLICE_BUILD)/views.stamp \
	  flow/rqs_slice/min_views.tcl flow/rqs_slice/corners.tcl $(SLICE_COMMON) -- \
	  bash -c 'set -e; for corner in slow fast typical; do \
	    env SLICE_CORNER=$$corner $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/min_views_$$corner.log flow/rqs_slice/min_views.tcl; done'

# Routed picture for the documents
slice-route-picture: slice-route
	$(SLICE_STAGE) $(SLICE_BUILD)/route_picture.stamp $(SLICE_BUILD)/route.stamp flow/rqs_slice/route_picture.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(SLICE_OPENROAD) $(SLICE_BUILD)/logs/route_picture.log flow/rqs_slice/route_picture.tcl

slice-final: slice-gds slice-views slice-min-views slice-route-picture

# ------------------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------------------
slice-scan-flush: slice-place
	scripts/scan_flush.sh rqs_slice $(SLICE_BUILD)/place.v $(SLICE_BUILD)/reports/scan_chains.rpt \
	  tb/fakeregfile_128x64.sv tb/fakeram7_256x32.sv

# The same flush on the routed slice's final netlist
# The view's derate step on a model with one arc moved (tests/view_derate_bad.sh)
.PHONY: slice-views-bad
slice-views-bad: slice-views
	tests/view_derate_bad.sh

.PHONY: slice-scan-flush-final
slice-scan-flush-final: slice-final
	scripts/scan_flush.sh rqs_slice $(SLICE_BUILD)/final.v $(SLICE_BUILD)/reports/scan_chains.rpt \
	  tb/fakeregfile_128x64.sv tb/fakeram7_256x32.sv

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Synthesis through global placement and stitching, then the floorplan and
# scan check
slice-ci: slice-stitch
	env CHECK_DB=$(SLICE_BUILD)/stitch.odb CHECK_CONFIG=$(SLICE_CONFIG) \
	  openroad -threads $(SLICE_THREADS) -no_init -exit scripts/check_floorplan.tcl

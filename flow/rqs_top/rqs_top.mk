# ==============================================================================
# rqs_top.mk : top level flow targets
# ==============================================================================

TOP_BUILD   := build/rqs_top
TOP_FLOW    := flow/rqs_top
SLICE_VIEWS ?= build/rqs_slice/views

# ------------------------------------------------------------------------------
# Slice views
# ------------------------------------------------------------------------------
# Every stage reads the routed slice's views, one timing view per corner.
# Views of an unrouted slice gave the top a clock pin of four times the
# load and 61 ps more insertion, and the top balanced to them missed hold.
TOP_SYNTH_VIEWS := $(SLICE_VIEWS)

.PHONY: top-slice-views top-early-views
top-slice-views: slice-views

# Early views of the placed slice (one session per corner), for the top's
# early synthesis and early sign-off checks in CI, which do not wait for the
# routed slice. That netlist is not the one the layout stages use: with the
# routed slice's views, synthesis gave a different netlist in this session's
# check, not analysed.
TOP_EARLY_VIEWS := $(TOP_BUILD)/early_views
SLICE_PLACE_DB  ?= build/rqs_slice/place.odb

top-early-views: slice-place
	mkdir -p $(TOP_EARLY_VIEWS) $(TOP_BUILD)/logs
	scripts/run_stage.sh $(TOP_BUILD)/early_views.stamp $(SLICE_PLACE_DB) $(TOP_FLOW)/slice_views.tcl \
	    constraints/rqs_slice_func.sdc -- \
	    bash -c 'set -e; for corner in slow fast typical; do \
	        SLICE_DB=$(SLICE_PLACE_DB) SLICE_VIEWS=$(TOP_EARLY_VIEWS) SLICE_CORNER=$$corner \
	        openroad -threads $(TOP_THREADS) -no_init -exit $(TOP_FLOW)/slice_views.tcl \
	        > $(TOP_BUILD)/logs/early_views_$$corner.log 2>&1; done'

# ------------------------------------------------------------------------------
# Synthesis (ORFS)
# ------------------------------------------------------------------------------
TOP_SYNTH_DIR := $(TOP_BUILD)/synth

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
    SLICE_VIEWS=$(abspath $(TOP_SYNTH_VIEWS)) \
    WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
    RESULTS_DIR=$(abspath $(TOP_SYNTH_DIR)) \
    LOG_DIR=$(abspath $(TOP_SYNTH_DIR)/logs) \
    REPORTS_DIR=$(abspath $(TOP_SYNTH_DIR)/reports) \
    OBJECTS_DIR=$(abspath $(TOP_SYNTH_DIR)/objects) \
    NUM_CORES=$(TOP_THREADS)

TOP_SYNTH_INPUTS = $(TOP_FLOW)/config.mk \
    flow/common/synth.tcl \
    constraints/rqs_top_func.sdc \
    $(sort $(wildcard rtl/*.sv)) \
    $(TOP_SYNTH_VIEWS)/rqs_slice.lef \
    $(TOP_SYNTH_VIEWS)/rqs_slice_slow.lib

define top_synthesis
	scripts/run_stage.sh $(TOP_SYNTH_DIR)/synth.stamp $(TOP_SYNTH_INPUTS) -- \
	    bash -c '$(TOP_ORFS) clean_synth && $(TOP_ORFS) synth vars && cp $(TOP_SYNTH_DIR)/1_2_yosys.v $(TOP_SYNTH_DIR)/1_synth.v'
endef

.PHONY: top-synth top-synth-early top-synth-only
top-synth: top-slice-views
	$(top_synthesis)

# The same synthesis on the early views, into a folder of its own (CI)
TOP_EARLY_SYNTH_DIR := $(TOP_BUILD)/synth_early

top-synth-early: top-early-views
	$(MAKE) --no-print-directory top-synth-only TOP_SYNTH_VIEWS=$(TOP_EARLY_VIEWS) TOP_SYNTH_DIR=$(TOP_EARLY_SYNTH_DIR)

top-synth-only:
	$(top_synthesis)

# ------------------------------------------------------------------------------
# Own stages (OpenROAD)
# ------------------------------------------------------------------------------
TOP_LOGS := $(TOP_BUILD)/logs

# One own stage: its name, the inputs beside its script, and optionally the
# slice views that it reads in place of SLICE_VIEWS
define top_stage
	mkdir -p $(TOP_LOGS)
	scripts/run_stage.sh $(TOP_BUILD)/$(1).stamp $(2) -- \
	    bash -c 'set -o pipefail; TOP_BUILD=$(TOP_BUILD) TOP_FLOW=$(TOP_FLOW) QT_QPA_PLATFORM=offscreen \
	        SLICE_VIEWS=$(or $(3),$(SLICE_VIEWS)) \
	        openroad -threads $(TOP_THREADS) -no_init -exit $(TOP_FLOW)/$(1).tcl 2>&1 | tee $(TOP_LOGS)/$(1).log'
endef

.PHONY: top-floorplan top-place top-route-estimate
# The floorplan keys on the synthesized netlist, not on the synthesis inputs,
# so an RTL change that leaves the netlist as it was reruns synthesis only
top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_SYNTH_DIR)/1_synth.v $(TOP_SYNTH_VIEWS)/rqs_slice.lef $(TOP_FLOW)/config.mk $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl)
	$(call top_stage,power,$(TOP_BUILD)/floorplan.stamp $(TOP_FLOW)/power.tcl)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_BUILD)/power.stamp $(TOP_FLOW)/place.tcl $(TOP_FLOW)/pins.tcl constraints/rqs_top_func.sdc flow/common/checks.tcl flow/common/scan.tcl $(TOP_FLOW)/scan_order.tcl $(TOP_FLOW)/port_registers.tcl)
	$(call top_stage,picture,$(TOP_BUILD)/place.stamp $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture_view.tcl)

# Spine chains only: the slices are port-only models here
.PHONY: top-scan-flush
top-scan-flush: top-place
	scripts/scan_flush.sh --stub build/rqs_slice/place.v rqs_top $(TOP_BUILD)/place.v $(TOP_BUILD)/reports/scan_chains.rpt

# The same flush on the top's final netlist, with the routed slice's ports
.PHONY: top-scan-flush-final
top-scan-flush-final: top-final
	scripts/scan_flush.sh --stub build/rqs_slice/views/rqs_slice.v rqs_top $(TOP_BUILD)/final.v $(TOP_BUILD)/reports/scan_chains.rpt

# The core clock's H-tree alone on the placed top: each tap's arrival at SS
# and their spread, in reports/htree.rpt. The database is not written.
.PHONY: top-htree
top-htree: top-place
	mkdir -p $(TOP_LOGS)
	bash -c 'set -o pipefail; TOP_BUILD=$(TOP_BUILD) TOP_FLOW=$(TOP_FLOW) SLICE_VIEWS=$(SLICE_VIEWS) \
	    openroad -threads $(TOP_THREADS) -no_init -exit $(TOP_FLOW)/htree_alone.tcl 2>&1 | tee $(TOP_LOGS)/htree.log'

# First global route, for the congestion of the spine's vertical buses
top-route-estimate: top-place
	$(call top_stage,route_estimate,$(TOP_BUILD)/place.stamp $(TOP_FLOW)/route_estimate.tcl $(TOP_FLOW)/congestion_picture.tcl)

# ------------------------------------------------------------------------------
# Clock trees, routing and GDS
# ------------------------------------------------------------------------------
export SLICE_VIEWS

TOP_VIEW_LIBS := $(SLICE_VIEWS)/rqs_slice_slow.lib $(SLICE_VIEWS)/rqs_slice_fast.lib \
    $(SLICE_VIEWS)/rqs_slice_slow_clocks.txt $(SLICE_VIEWS)/rqs_slice_fast_clocks.txt

.PHONY: top-cts top-route top-final top-eco top-gds
top-cts: top-place
	$(call top_stage,cts,$(TOP_BUILD)/place.stamp $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/htree.tcl $(TOP_FLOW)/port_hold.tcl $(TOP_FLOW)/corners.tcl constraints/rqs_top_func.sdc flow/common/checks.tcl $(TOP_VIEW_LIBS))

top-route: top-cts
	$(call top_stage,global_route,$(TOP_BUILD)/cts.stamp $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/port_hold.tcl $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/route_setup.tcl $(TOP_FLOW)/htree.tcl constraints/rqs_top_func.sdc $(TOP_FLOW)/congestion_picture.tcl $(TOP_VIEW_LIBS))
	$(call top_stage,detail_route,$(TOP_BUILD)/global_route.stamp $(TOP_FLOW)/detail_route.tcl $(TOP_FLOW)/tree_lanes.tcl $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/route_setup.tcl $(TOP_FLOW)/htree.tcl flow/common/extraction.tcl constraints/rqs_top_func.sdc $(TOP_VIEW_LIBS))

top-final: top-eco
	$(call top_stage,final,$(TOP_BUILD)/eco.stamp $(TOP_FLOW)/final.tcl $(TOP_FLOW)/write_views.tcl $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/min_views.tcl $(TOP_FLOW)/route_setup.tcl $(TOP_FLOW)/htree.tcl flow/common/extraction.tcl constraints/rqs_top_func.sdc $(TOP_VIEW_LIBS) $(TOP_MIN_VIEWS))
	$(call top_stage,route_picture,$(TOP_BUILD)/final.stamp $(TOP_FLOW)/route_picture.tcl $(TOP_FLOW)/route_picture_view.tcl)

# Closing repair of slew, setup and hold on the routed top (eco.tcl). It and
# the final stage time hold on the slice's early views too.
TOP_MIN_VIEWS := $(SLICE_VIEWS)/rqs_slice_slow_min.lib $(SLICE_VIEWS)/rqs_slice_fast_min.lib

top-eco: top-route slice-min-views
	$(call top_stage,eco,$(TOP_BUILD)/detail_route.stamp $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/fix_wires.tcl constraints/rqs_slice_func.sdc $(TOP_FLOW)/port_hold.tcl $(TOP_FLOW)/write_views.tcl $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/min_views.tcl $(TOP_FLOW)/route_setup.tcl $(TOP_FLOW)/htree.tcl flow/common/extraction.tcl constraints/rqs_top_func.sdc $(TOP_VIEW_LIBS) $(TOP_MIN_VIEWS))

# The slice's GDS is merged in. The SRAM views have no layout, so their
# cells stay empty.
TOP_LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(SLICE_VIEWS)/rqs_slice.lef
TOP_LAYOUT_GDS = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds) \
    build/rqs_slice/final.gds

top-gds: top-final slice-gds
	scripts/run_stage.sh $(TOP_BUILD)/gds.stamp $(TOP_BUILD)/final.stamp $(TOP_LAYOUT_GDS) -- \
	    bash -c 'set -o pipefail; \
	        $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	            --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	            --output $(TOP_BUILD)/klayout.lyt \
	            --lef-files $(abspath $(TOP_LAYOUT_LEFS)) \
	            --reference-dir $(abspath $(TOP_BUILD)) && \
	        GDS_ALLOW_EMPTY="fake.*" klayout -zz \
	            -rd design_name=rqs_top \
	            -rd in_def=$(TOP_BUILD)/final.def \
	            -rd in_files="$(abspath $(TOP_LAYOUT_GDS))" \
	            -rd seal_file= \
	            -rd out_file=$(TOP_BUILD)/final.gds \
	            -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	            -rd layer_map= \
	            -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_LOGS)/gds.log'

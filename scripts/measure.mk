# ==============================================================================
# measure.mk : the project's own measurements across both levels
# ==============================================================================
# Inputs default to the final netlist, SPEF and database of each level in
# build/, and each MEASURE_* variable names another file.

export MEASURE_SLICE_DB MEASURE_SLICE_NETLIST MEASURE_SLICE_SPEF MEASURE_SLICE_VIEW_LIB
export MEASURE_TOP_DB MEASURE_TOP_NETLIST MEASURE_TOP_SPEF
export MEASURE_OUT MEASURE_THREADS MEASURE_CORNERS MEASURE_MODES

.PHONY: measure measure-bad tree-layers-bad

# Every script runs, so that one miss does not hide the others' figures
measure:
	@status=0; \
	for script in flat_timing insertion cross_hold budgets tree_layers; do \
	    scripts/measure_$$script.sh || status=1; \
	done; \
	for item in hold_buffers slvt; do \
	    scripts/measure_cells.sh $$item || status=1; \
	done; \
	scripts/prove_scan_inputs.sh || status=1; \
	exit $$status

# Proof for the func SDC's setup false path from the scan inputs, on the final
# netlists of both levels, and its test on a bad netlist and flop function
.PHONY: prove-scan-inputs prove-scan-inputs-bad
prove-scan-inputs:
	scripts/prove_scan_inputs.sh

prove-scan-inputs-bad:
	tests/prove_scan_inputs_bad.sh

measure-bad:
	@status=0; \
	for item in flat_timing insertion port_skew cross_hold clock_pins; do \
	    tests/measure_flat_bad.sh $$item || status=1; \
	done; \
	tests/measure_cells_bad.sh || status=1; \
	tests/tree_layers_bad.sh || status=1; \
	exit $$status

# H-tree layers on the top's final database and on doctored copies of it
tree-layers-bad:
	tests/tree_layers_bad.sh

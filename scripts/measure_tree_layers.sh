#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# measure_tree_layers.sh : routed layers of the top's H-tree nets
# ------------------------------------------------------------------------------
# Usage: measure_tree_layers.sh [TOP_DB]
# Inputs and settings as in scripts/measure_inputs.sh (MEASURE_*).
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/measure_inputs.sh
top_db=${1:-$top_db}

mkdir -p "$out_dir"
report=$out_dir/tree_layers.rpt
log=$out_dir/tree_layers.log
{
    failed=0
    if [ ! -f "$top_db" ]; then
        echo "FAIL  tree layers: no database $top_db"
        failed=1
    else
        MEASURE_DB=$top_db openroad -threads "$threads" -no_init -exit scripts/measure_tree_layers.tcl > "$log" 2>&1
        status=$?
        grep -a -E '^(FIGURE|PASS|FAIL) ' "$log"
        if [ "$status" -ne 0 ] || ! grep -a -q '^PASS  tree layers:' "$log"; then
            grep -a -q '^FAIL' "$log" || echo "FAIL  tree layers: no verdict (exit $status), see $log"
            failed=1
        fi
    fi
    if [ "$failed" -eq 0 ]; then
        echo "measure_tree_layers: PASS"
    else
        echo "measure_tree_layers: FAIL"
    fi
} | tee "$report"
grep -q '^measure_tree_layers: PASS' "$report"

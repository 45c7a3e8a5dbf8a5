#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# tree_layers_bad.sh : the tree layer check rejects doctored databases
# ------------------------------------------------------------------------------
# Usage: tests/tree_layers_bad.sh [TOP_DB]
set -uo pipefail
cd "$(dirname "$0")/.."

top_db=${1:-${MEASURE_TOP_DB:-build/rqs_top/final.odb}}
work=${MEASURE_OUT:-build/measure}/bad/tree_layers
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# Unchanged database
if MEASURE_OUT=$work/good scripts/measure_tree_layers.sh "$top_db" > "$work/good.log" 2>&1; then
    echo "unchanged database: pass ($(grep -m1 '^PASS  tree layers' "$work/good.log" | cut -d' ' -f5-))"
    passed=$((passed + 1))
else
    echo "unchanged database: fail ($(grep -m1 '^FAIL' "$work/good.log"))"
    failed=$((failed + 1))
fi

# A stray M5 wire on a crossbar, and a tap stub without its wire
for fault in tree_layer tree_unrouted; do
    case $fault in
        tree_layer)    expected='^FAIL  net clk_cross_1 .* farther than' ;;
        tree_unrouted) expected='^FAIL  net clk_ring_tap_2_1: not routed' ;;
    esac
    if ! GOOD_DB=$top_db BAD_DB=$work/$fault.odb FAULT=$fault \
        openroad -threads 2 -no_init -exit tests/measure_doctor_db.tcl > "$work/$fault.doctor.log" 2>&1 ||
        [ ! -f "$work/$fault.odb" ]; then
        echo "$fault: could not write the doctored copy ($(grep -m1 -E 'Error|doctor_db' "$work/$fault.doctor.log"))"
        failed=$((failed + 1))
    elif MEASURE_OUT=$work/$fault scripts/measure_tree_layers.sh "$work/$fault.odb" > "$work/$fault.log" 2>&1; then
        echo "$fault: passes, but must fail"
        failed=$((failed + 1))
    elif grep -q "$expected" "$work/$fault.log"; then
        echo "$fault: fails, as it must ($(grep -m1 "$expected" "$work/$fault.log" | tr -s ' '))"
        passed=$((passed + 1))
    else
        echo "$fault: fails, but not on the doctored net ($(grep -m1 '^FAIL' "$work/$fault.log"))"
        failed=$((failed + 1))
    fi
done

# Missing database
if MEASURE_OUT=$work/missing scripts/measure_tree_layers.sh "$work/none.odb" > "$work/missing.log" 2>&1; then
    echo "missing database: passes, but must fail"
    failed=$((failed + 1))
else
    echo "missing database: fails, as it must ($(grep -m1 '^FAIL' "$work/missing.log"))"
    passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# measure_cells_bad.sh : hold buffer and SLVT measurements reject bad databases
# ------------------------------------------------------------------------------
# Usage: tests/measure_cells_bad.sh [SLICE_DB] [TOP_DB]
set -uo pipefail
cd "$(dirname "$0")/.."

slice_db=${1:-${MEASURE_SLICE_DB:-build/rqs_slice/final.odb}}
top_db=${2:-${MEASURE_TOP_DB:-build/rqs_top/final.odb}}
work=${MEASURE_OUT:-build/measure}/bad/cells
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# Unchanged databases, then a doctored slice, then a missing one
for item in hold_buffers slvt; do
    if MEASURE_OUT=$work/$item.good scripts/measure_cells.sh $item "$slice_db" "$top_db" > "$work/$item.good.log" 2>&1; then
        echo "$item, unchanged databases: pass"
        passed=$((passed + 1))
    else
        echo "$item, unchanged databases: fail ($(grep -m1 '^FAIL' "$work/$item.good.log"))"
        failed=$((failed + 1))
    fi

    if ! GOOD_DB=$slice_db BAD_DB=$work/$item.odb FAULT=$item \
        openroad -threads 2 -no_init -exit tests/measure_doctor_db.tcl > "$work/$item.doctor.log" 2>&1; then
        echo "$item: could not write the doctored copy"
        failed=$((failed + 1))
    elif MEASURE_OUT=$work/$item.bad scripts/measure_cells.sh $item "$work/$item.odb" "$top_db" > "$work/$item.bad.log" 2>&1; then
        echo "$item, doctored slice: passes, but must fail"
        failed=$((failed + 1))
    else
        echo "$item, doctored slice: fails, as it must ($(grep -m1 '^FAIL' "$work/$item.bad.log"))"
        passed=$((passed + 1))
    fi

    if MEASURE_OUT=$work/$item.missing scripts/measure_cells.sh $item "$slice_db" "$work/none.odb" > "$work/$item.missing.log" 2>&1; then
        echo "$item, missing database: passes, but must fail"
        failed=$((failed + 1))
    else
        echo "$item, missing database: fails, as it must ($(grep -m1 '^FAIL' "$work/$item.missing.log"))"
        passed=$((passed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

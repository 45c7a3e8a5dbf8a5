#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# view_derate_bad.sh : the view's derate step rejects a model that its own
# recomputation does not reproduce
# ------------------------------------------------------------------------------
# Needs the routed slice and its views (make slice-views). Two openroad
# sessions of a few minutes each: the unchanged model must pass, and a model
# with one setup arc moved by 1 ps must stop with FLW-70.
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/view_derate_bad
rm -rf "$work"
mkdir -p "$work/good" "$work/fault"
passed=0
failed=0

session() {
    VIEW_DERATE_WORK="$work/$1" openroad -no_init -exit tests/view_derate_bad.tcl > "$work/$1.log" 2>&1
}

if session good && grep -q '^DERATED' "$work/good.log"; then
    echo "good: derated ($(grep -m1 'input checks derated' "$work/good.log"))"
    passed=$((passed + 1))
else
    echo "good: rejected, see $work/good.log"
    failed=$((failed + 1))
fi

if VIEW_DERATE_FAULT=1 session fault; then
    echo "fault: accepted, see $work/fault.log"
    failed=$((failed + 1))
elif grep -q 'FLW-0070' "$work/fault.log"; then
    echo "fault: rejected ($(grep -m1 'FLW-0070' "$work/fault.log"))"
    passed=$((passed + 1))
else
    echo "fault: stopped without FLW-0070, see $work/fault.log"
    failed=$((failed + 1))
fi

echo "view_derate_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

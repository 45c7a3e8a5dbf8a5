#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# coverage_instance_bad.sh : the instance coverage check on bad inputs
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/coverage_mirror/bad
rm -rf "$work"
mkdir -p "$work"
helper=scripts/coverage_instance.py
passed=0
failed=0

check() {
    local label=$1 expected=$2 log=$3
    shift 3
    local outcome=fails
    "$@" > "$log" 2>&1 && outcome=passes
    local reason
    reason=$(grep -m1 '^FAIL ' "$log")
    if [ "$outcome" = "$expected" ]; then
        echo "$label: ${outcome}, as it must${reason:+ ($reason)}"
        passed=$((passed + 1))
    else
        echo "$label: ${outcome}, but must $expected${reason:+ ($reason)}"
        failed=$((failed + 1))
    fi
}

# Good input and one short run
check "all twelve runs" passes "$work/good.log" scripts/coverage_instance.sh u_slice4 "$work/good"

echo "+test=latency +period_ns=1.176" > "$work/short_runs.txt"
check "the latency run alone" fails "$work/short.log" \
    scripts/coverage_instance.sh u_slice4 "$work/short" "$work/short_runs.txt"

# Doctored coverage data
# Both files come from the good input's merged data, so each fails only on
# what was taken out or put in.
good_data=$work/good/merged.dat
if [ ! -s "$good_data" ]; then
    echo "no merged data from the good input, so the doctored files cannot be made"
    failed=$((failed + 1))
else
    grep -v '_cov' "$good_data" > "$work/no_renamed.dat"
    check "data without the renamed modules" fails "$work/no_renamed.log" \
        python3 "$helper" count u_slice4 "$work/good" "$work/no_renamed.dat"

    { cat "$good_data"; echo "C 'cut short"; } > "$work/unparsed.dat"
    check "data with a line cut short" fails "$work/unparsed.log" \
        python3 "$helper" count u_slice4 "$work/good" "$work/unparsed.dat"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

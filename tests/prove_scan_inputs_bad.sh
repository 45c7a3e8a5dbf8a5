#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# prove_scan_inputs_bad.sh : the scan input proof rejects a bad netlist and a
# bad flop function
# ------------------------------------------------------------------------------
# Usage: tests/prove_scan_inputs_bad.sh [SLICE_NETLIST] [TOP_NETLIST]
# Three runs of scripts/prove_scan_inputs.sh: the given netlists must pass;
# the top netlist with one chain head's SE tied to 1 must fail; and the given
# netlists with a Liberty whose scan flop takes SI at SE = 0 must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

slice=${1:-build/rqs_slice/views/rqs_slice.v}
top=${2:-build/rqs_top/final.v}
work=build/prove/bad
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if scripts/prove_scan_inputs.sh "$slice" "$top" "$work/good.rpt" > "$work/good.out"; then
    echo "good: $(tail -1 "$work/good.out")"
    passed=$((passed + 1))
else
    echo "good: rejected, see $work/good.rpt"
    failed=$((failed + 1))
fi

# The first spine chain head of the good run, with SE tied high
head=$(awk '$1 == "HEAD" && $3 !~ /^u_slice/ {print $3; exit}' "$work/good.rpt")
HEAD_NAME="$head" perl -0pe 's/(\\\Q$ENV{HEAD_NAME}\E\s+\(.*?\.SE\()[^)]*\)/${1}1'"'"'b1)/s' "$top" > "$work/tied.v"
if [ -z "$head" ] || cmp -s "$top" "$work/tied.v"; then
    echo "tied: no chain head found to change"
    failed=$((failed + 1))
elif scripts/prove_scan_inputs.sh "$slice" "$work/tied.v" "$work/tied.rpt" > "$work/tied.out"; then
    echo "tied: accepted"
    failed=$((failed + 1))
else
    echo "tied: rejected ($(grep -m1 '^FAIL' "$work/tied.rpt"))"
    passed=$((passed + 1))
fi

# Scan flop Liberty whose next state follows SI whatever SE is
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
for lib in "$lib_dir"/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib; do
    sed 's/next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"/next_state : "(!SI * !SE) + (!D * !SI) + (SE * !SI)"/' "$lib" > "$work/$(basename "$lib")"
done
if PROVE_SEQ_LIBS="$(ls "$work"/asap7sc7p5t_SEQ_*.lib)" scripts/prove_scan_inputs.sh "$slice" "$top" "$work/function.rpt" > "$work/function.out"; then
    echo "function: accepted"
    failed=$((failed + 1))
else
    echo "function: rejected ($(grep -m1 '^FAIL' "$work/function.rpt"))"
    passed=$((passed + 1))
fi

echo "prove_scan_inputs_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

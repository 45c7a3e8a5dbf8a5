#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# handoff_bad.sh : the hand-off test rejects views with one value moved
# ------------------------------------------------------------------------------
# Needs the views of make handoff. The test runs on the views as written,
# then on copies with one Liberty arc of the slice moved by 5 ps and with
# 20 fF added at one node of a slice net. Each fault sits on the worst path
# of a figure that the views reproduce, which must then fail. The slice
# abstract mirrored about its vertical axis must fail the pin frame check,
# and an SDC view that sources the sign-off helpers must fail the test.
set -uo pipefail
cd "$(dirname "$0")/.."

views=${HANDOFF_DIR:-build/handoff}
work=build/handoff_bad
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

verdict() {
    if [ "$1" -eq 0 ]; then
        echo "PASS  $2"
        passed=$((passed + 1))
    else
        echo "FAIL  $2"
        failed=$((failed + 1))
    fi
}

# A copy of the views that links every file but the one that is changed
mirror() {
    local copy=$1 file=$2
    mkdir -p "$copy"
    cp -rs "$(realpath "$views")/." "$copy/"
    rm "$copy/$file"
    cp "$views/$file" "$copy/$file"
}

figure_line() {
    grep -a -E "^$2 +$3 +$4 " "$1"
}

# The test on a changed copy must fail, and on the figure of the fault
expect_failure() {
    local name=$1 parts=$2 level=$3 corner=$4 check=$5
    HANDOFF_DIR=$work/$name HANDOFF_TEST_OUT=$work/${name}_test HANDOFF_TEST_PARTS=$parts \
        scripts/handoff_test.sh > "$work/$name.log" 2>&1
    local status=$?
    local line
    line=$(figure_line "$work/$name.log" "$level" "$corner" "$check")
    echo "      $line"
    [ "$status" -ne 0 ] && [[ $line == *FAIL ]]
    verdict $? "$name: the test fails on the moved value ($(tail -1 "$work/$name.log"))"
}

# ------------------------------------------------------------------------------
# Views as written
# ------------------------------------------------------------------------------
HANDOFF_DIR=$views HANDOFF_TEST_OUT=$work/good HANDOFF_TEST_PARTS="rqs_slice rqs_top" \
    scripts/handoff_test.sh > "$work/good.log" 2>&1
grep -a -A12 '^level ' "$work/good.log"

# ------------------------------------------------------------------------------
# Liberty arc
# ------------------------------------------------------------------------------
# A top figure that passes and whose worst path ends at a slice pin
target=""
while read -r _ level mode corner check slack start end net clock; do
    [ "$level" = rqs_top ] || continue
    [[ $end =~ ^u_slice[0-7]/(.+)$ ]] || continue
    figure_line "$work/good.log" rqs_top "$corner" "$check" | grep -q 'PASS$' || continue
    target="$corner $check ${BASH_REMATCH[1]} $clock"
    break
done < "$work/good/paths.txt"

if [ -z "$target" ]; then
    verdict 1 "liberty: no reproduced top figure ends at a slice pin, so the fault has no place"
else
    read -r corner check pin clock <<< "$target"
    mirror "$work/liberty" rqs_slice/rqs_slice_$corner.lib
    python3 scripts/handoff_fault.py liberty "$work/liberty/rqs_slice/rqs_slice_$corner.lib" "$pin" "$clock" "$check" 5
    expect_failure liberty rqs_top rqs_top "$corner" "$check"
fi

# ------------------------------------------------------------------------------
# SPEF value
# ------------------------------------------------------------------------------
target=""
while read -r _ level mode corner check slack start end net clock; do
    [ "$level" = rqs_slice ] && [ "$net" != - ] || continue
    figure_line "$work/good.log" rqs_slice "$corner" "$check" | grep -q 'PASS$' || continue
    target="$corner $check $net"
    break
done < "$work/good/paths.txt"

if [ -z "$target" ]; then
    verdict 1 "spef: no reproduced slice figure, so the fault has no place"
else
    read -r corner check net <<< "$target"
    mirror "$work/spef" rqs_slice/rqs_slice_$corner.spef
    python3 scripts/handoff_fault.py spef "$work/spef/rqs_slice/rqs_slice_$corner.spef" "$net" 0.02
    expect_failure spef rqs_slice rqs_slice "$corner" "$check"
fi

# ------------------------------------------------------------------------------
# Abstract in another frame
# ------------------------------------------------------------------------------
width=$(awk '/^  SIZE/ { print $2; exit }' "$views/rqs_slice/rqs_slice.lef")
awk -v width="$width" '
    /^ *RECT / {
        x0 = width - $4; x1 = width - $2
        printf "        RECT  %.3f %s %.3f %s ;\n", x0, $3, x1, $5
        next
    }
    { print }' "$views/rqs_slice/rqs_slice.lef" > "$work/rqs_slice_mirrored.lef"
SLICE_BUILD=build/rqs_slice HANDOFF_LEF=$work/rqs_slice_mirrored.lef \
    openroad -threads 1 -no_init -exit flow/handoff/slice_pins.tcl > "$work/pins.log" 2>&1
status=$?
echo "      $(grep -a -m1 'FLW-0080' "$work/pins.log")"
[ "$status" -ne 0 ] && grep -a -q 'FLW-0080' "$work/pins.log"
verdict $? "abstract: the mirrored abstract fails the R0 frame check"

# ------------------------------------------------------------------------------
# SDC with a helper
# ------------------------------------------------------------------------------
mirror "$work/sdc" rqs_top/rqs_top_func.sdc
sed -i '1i source /opt/signoff/sdc.tcl' "$work/sdc/rqs_top/rqs_top_func.sdc"
HANDOFF_DIR=$work/sdc HANDOFF_TEST_OUT=$work/sdc_test HANDOFF_TEST_PARTS=none \
    scripts/handoff_test.sh > "$work/sdc.log" 2>&1
status=$?
echo "      $(grep -a -m1 'helper' "$work/sdc.log")"
[ "$status" -ne 0 ] && grep -a -q 'call a helper' "$work/sdc.log"
verdict $? "sdc: the test fails on an SDC view that sources the helpers"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

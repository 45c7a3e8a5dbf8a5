#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# stage_keys.sh : stage keys must not hold the checkout's path
# ------------------------------------------------------------------------------
# With STAGE_KEYS_REVISION set to a commit, the steps run on that commit's
# stage runner. The runner of commit fa3ca5d keyed on the checkout's path and
# fails them.
set -uo pipefail
cd "$(dirname "$0")/.."
repository=$PWD

fail() {
    echo "stage_keys: $*"
    echo "stage_keys: FAIL"
    exit 1
}

command -v git > /dev/null || fail "git is missing"
[ -f constraints/rqs_slice_func.sdc ] || fail "constraints/rqs_slice_func.sdc is missing"

work=$(mktemp -d "${TMPDIR:-/tmp}/stage_keys.XXXXXX") || fail "no temporary folder"
trap 'rm -rf "$work"' EXIT
work=$(cd "$work" && pwd -P)

# Stage runner under test
runner=$work/run_stage.sh
if [ -n "${STAGE_KEYS_REVISION:-}" ]; then
    git show "$STAGE_KEYS_REVISION:scripts/run_stage.sh" > "$runner" || fail "no stage runner at $STAGE_KEYS_REVISION"
else
    cp scripts/run_stage.sh "$runner" || fail "scripts/run_stage.sh is missing"
fi

# Two checkouts sharing one linked build folder
# The second checkout is entered through a link, so that its logical and
# physical paths differ as well.
mkdir -p "$work/cache/keys"
touch "$work/cache/keys/runs.log"
for name in one two; do
    git clone --quiet --shared "$repository" "$work/$name" || fail "git clone failed"
    cp "$runner" "$work/$name/scripts/run_stage.sh"
    ln -s "$work/cache" "$work/$name/build"
done
ln -s "$work/two" "$work/two-link"

# Stages in the shape of synthesis and floorplan
# The netlist names its source by the physical path, as the source attributes
# of yosys do.
synth() {
    scripts/run_stage.sh build/keys/synth.stamp constraints/rqs_slice_func.sdc -- \
        bash -c 'echo synth >> "$3"; { echo "(* src = \"$1:1.1\" *)"; cat "$1"; } > "$2"' synth \
        "$(pwd -P)/constraints/rqs_slice_func.sdc" "$PWD/build/keys/netlist.v" "$(readlink -f build)/keys/runs.log"
}

floorplan() {
    scripts/run_stage.sh build/keys/floorplan.stamp build/keys/synth.stamp build/keys/netlist.v -- \
        bash -c 'echo floorplan >> "$1"' floorplan "$PWD/build/keys/runs.log"
}

# Stages run since the mark, against those expected
runs=$work/one/build/keys/runs.log
passed=0
failed=0
mark=0
check() {
    local title=$1 expected=$2 ran
    [ -f "$runs" ] || fail "$title: no record of stage runs in $runs"
    ran=$(tail -n +$((mark + 1)) "$runs" | tr '\n' ' ' | sed 's/ $//')
    if [ "$ran" = "$expected" ]; then
        echo "$title: ran '$ran', as it must"
        passed=$((passed + 1))
    else
        echo "$title: ran '$ran', but must run '$expected'"
        failed=$((failed + 1))
    fi
    mark=$(wc -l < "$runs")
}

# Fresh build in the first checkout
(cd "$work/one" && synth && floorplan) >> "$work/runner.log" 2>&1 || fail "stage runner failed in $work/one"
check "first checkout, fresh build" "synth floorplan"

# Second checkout, same build folder
(cd "$work/two-link" && synth && floorplan) >> "$work/runner.log" 2>&1 || fail "stage runner failed in $work/two-link"
check "second checkout, same build" ""

# Build folder moved and linked again
mv "$work/cache" "$work/cache-moved"
ln -sfn "$work/cache-moved" "$work/one/build"
ln -sfn "$work/cache-moved" "$work/two/build"
runs=$work/one/build/keys/runs.log
(cd "$work/two-link" && synth && floorplan) >> "$work/runner.log" 2>&1 || fail "stage runner failed after the move"
check "second checkout, build folder moved" ""

# Synthesis redone: the netlist now names the second checkout
(cd "$work/two-link" && FORCE_STAGE=1 synth && floorplan) >> "$work/runner.log" 2>&1 || fail "stage runner failed on the forced stage"
grep -q "$work/two/constraints" "$work/two/build/keys/netlist.v" || fail "the netlist does not name the second checkout"
check "second checkout, netlist rewritten" "synth"

# One input's content changed, seen first by a dry run of make
echo "# changed" >> "$work/two/constraints/rqs_slice_func.sdc"
(cd "$work/two-link" && MAKEFLAGS=n synth && MAKEFLAGS=n floorplan) >> "$work/runner.log" 2>&1 || fail "stage runner failed on the dry run"
check "second checkout, input changed, make -n" ""
(cd "$work/two-link" && synth && floorplan) >> "$work/runner.log" 2>&1 || fail "stage runner failed on the changed input"
check "second checkout, input changed" "synth floorplan"

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "stage_keys: FAIL"
    exit 1
fi
echo "stage_keys: PASS"

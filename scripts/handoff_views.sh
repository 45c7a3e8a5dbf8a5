#!/usr/bin/env bash
# ==============================================================================
# handoff_views.sh  Hand-off views of both levels from the final data
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/handoff_jobs.sh

slice_build=build/rqs_slice
top_build=build/rqs_top
slice_views=$slice_build/views
out=${HANDOFF_DIR:-build/handoff}
jobs=${HANDOFF_JOBS:-3}
constraints=${HANDOFF_CONSTRAINTS:-constraints}
slice_run=${HANDOFF_SLICE_RUN:-}
top_run=${HANDOFF_TOP_RUN:-}
slice_corners="slow typical fast"
top_corners="slow fast"

if [ -z "$slice_run" ] || [ -z "$top_run" ]; then
    echo "handoff: name the runs of the final data, e.g. make handoff SLICE_RUN=S7 TOP_RUN=T13" >&2
    exit 2
fi

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
inputs=(
    $slice_build/final.odb $slice_build/final.gds
    $slice_views/rqs_slice.lef $slice_views/rqs_slice.v
    $top_build/final.odb $top_build/final.gds $top_build/final.v $top_build/final.spef
    $top_build/synth/objects/vars.tcl
    $constraints/rqs_slice_func.sdc $constraints/rqs_slice_shift.sdc
    $constraints/rqs_top_func.sdc $constraints/rqs_top_shift.sdc
)
for corner in $slice_corners; do
    inputs+=($slice_views/rqs_slice_$corner.lib $slice_views/rqs_slice_${corner}_min.lib $slice_build/extracted_$corner.spef)
done
missing=0
for file in "${inputs[@]}"; do
    if [ ! -f "$file" ]; then
        echo "FAIL  missing input $file"
        missing=1
    fi
done
[ "$missing" -eq 0 ] || exit 1

rm -rf "$out"
mkdir -p "$out/rqs_slice" "$out/rqs_top" "$out/work" "$out/logs"
log_dir=$out/logs
sources=$out/work/sources.txt
: > "$sources"

# View NAME written by HOW
note() {
    printf '%s\t%s\n' "$1" "$2" >> "$sources"
}

copy() {
    cp "$1" "$out/$2" && note "$2" "copy of $1"
}

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------
failed=0
copy $slice_views/rqs_slice.lef rqs_slice/rqs_slice.lef || failed=1
copy $slice_views/rqs_slice.v rqs_slice/rqs_slice.v || failed=1
copy $slice_build/final.gds rqs_slice/rqs_slice.gds || failed=1
for corner in $slice_corners; do
    copy $slice_views/rqs_slice_$corner.lib rqs_slice/rqs_slice_$corner.lib || failed=1
    copy $slice_views/rqs_slice_${corner}_min.lib rqs_slice/rqs_slice_${corner}_min.lib || failed=1
    copy $slice_build/extracted_$corner.spef rqs_slice/rqs_slice_$corner.spef || failed=1
done

job slice_pins env SLICE_BUILD=$slice_build HANDOFF_LEF=$out/rqs_slice/rqs_slice.lef \
    openroad -threads 1 -no_init -exit flow/handoff/slice_pins.tcl

for mode in func shift; do
    for corner in $slice_corners; do
        job slice_${mode}_$corner env SLICE_BUILD=$slice_build HANDOFF_CORNER=$corner HANDOFF_MODE=$mode \
            HANDOFF_OUT=$out/rqs_slice HANDOFF_WORK=$out/work HANDOFF_CONSTRAINTS=$constraints \
            openroad -threads 1 -no_init -exit flow/handoff/slice_constraints.tcl
        note rqs_slice/rqs_slice_${mode}_$corner.sdc \
            "write_sdc of $constraints/rqs_slice_$mode.sdc, $corner corner alone (flow/handoff/slice_constraints.tcl)"
    done
done

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
copy $top_build/final.v rqs_top/rqs_top.v || failed=1
copy $top_build/final.gds rqs_top/rqs_top.gds || failed=1

top_session() {
    env TOP_BUILD=$top_build SLICE_VIEWS=$slice_views HANDOFF_OUT=$out/rqs_top HANDOFF_WORK=$out/work \
        HANDOFF_CONSTRAINTS=$constraints "$@" \
        openroad -threads 1 -no_init -exit flow/handoff/top_views.tcl
}

for mode in func shift; do
    job top_$mode top_session HANDOFF_STEP=constraints HANDOFF_MODE=$mode
    note rqs_top/rqs_top_$mode.sdc "write_sdc of $constraints/rqs_top_$mode.sdc, slow and fast corners (flow/handoff/top_views.tcl)"
done
job top_abstract top_session HANDOFF_STEP=abstract
note rqs_top/rqs_top.lef "write_abstract_lef -bloat_occupied_layers of $top_build/final.odb (flow/handoff/top_views.tcl)"
for corner in $top_corners; do
    job top_extract_$corner top_session HANDOFF_STEP=extract HANDOFF_CORNER=$corner
    note rqs_top/rqs_top_$corner.spef "extract_parasitics of $top_build/final.odb, $corner corner (flow/handoff/top_views.tcl)"
done

finish || failed=1
grep -h '^Abstract' "$log_dir/slice_pins.log"

# The new extraction must be the one the final stage timed with
for corner in $top_corners; do
    spef=$out/rqs_top/rqs_top_$corner.spef
    if [ -f "$spef" ] && cmp -s <(grep -v '^\*DATE' "$spef") <(grep -v '^\*DATE' $top_build/final.spef); then
        echo "PASS  rqs_top_$corner.spef: the same parasitics as $top_build/final.spef"
    else
        echo "FAIL  rqs_top_$corner.spef: differs from $top_build/final.spef or is missing"
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "handoff: FAIL"
    exit 1
fi

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------
manifest=${HANDOFF_MANIFEST:-runs/handoff_manifest.rst}
python3 scripts/handoff_manifest.py "$out" "$sources" "$slice_run" "$top_run" "$manifest" || exit 1
cp "$manifest" "$out/manifest.rst"
echo "handoff: PASS, views in $out, manifest $manifest"

# ------------------------------------------------------------------------------
# measure_inputs.sh : netlists, parasitics and Liberty for flat timing
# ------------------------------------------------------------------------------
# Sourced by the flat measurements from the repository root.

slice_db=${MEASURE_SLICE_DB:-build/rqs_slice/final.odb}
slice_netlist=${MEASURE_SLICE_NETLIST:-build/rqs_slice/views/rqs_slice.v}
slice_parasitics=${MEASURE_SLICE_SPEF:-build/rqs_slice/views/rqs_slice.spef}
top_db=${MEASURE_TOP_DB:-build/rqs_top/final.odb}
top_netlist=${MEASURE_TOP_NETLIST:-build/rqs_top/final.v}
top_parasitics=${MEASURE_TOP_SPEF:-build/rqs_top/final.spef}
slice_view_lib=${MEASURE_SLICE_VIEW_LIB:-build/rqs_slice/views/rqs_slice_slow.lib}
out_dir=${MEASURE_OUT:-build/measure}
threads=${MEASURE_THREADS:-2}
corners=${MEASURE_CORNERS:-SS FF}
modes=${MEASURE_MODES:-func shift}
instances="u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
# Flop views
# ------------------------------------------------------------------------------
# An ICG held open by scan_en passes no rising edge in OpenSTA, because the
# condition on its falling-only arc disables the default arc. The copies drop
# that condition, as sign-off does, so shift mode times the gated registers.
prepare_liberty() {
    mkdir -p "$out_dir/liberty"
    for corner in $corners; do
        for vt in LVT RVT SLVT; do
            source_lib=$lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
            copy=$out_dir/liberty/$(basename "$source_lib")
            [ -f "$copy" ] && [ "$copy" -nt "$source_lib" ] && continue
            sed 's/when : "(ENA) + (!ENA \* SE)";//' "$source_lib" > "$copy" || return 1
        done
    done
}

# ------------------------------------------------------------------------------
# Parasitics of one level and corner
# ------------------------------------------------------------------------------
# In order: a file named by MEASURE_<LEVEL>_SPEF_<CORNER>, the level's own
# routed SPEF (MEASURE_<LEVEL>_SPEF), else one made here from the database
# (extract_parasitics when routed, the flow's RC estimate when placed). A
# named file that is missing fails. Sets spef and netlist, and prints where
# they came from.
level_inputs() {
    local level=$1 corner=$2
    local upper=${level^^}
    local given=MEASURE_${upper}_SPEF_${corner}
    local named=MEASURE_${upper}_SPEF
    local db default_spef
    if [ "$level" = slice ]; then
        db=$slice_db; netlist=$slice_netlist; default_spef=$slice_parasitics
    else
        db=$top_db; netlist=$top_netlist; default_spef=$top_parasitics
    fi
    if [ -n "${!given:-}" ]; then
        spef=${!given}
        echo "NOTE  parasitics $level $corner: given, $spef with $netlist"
    elif [ -n "${!named:-}" ] || [ -f "$default_spef" ]; then
        spef=$default_spef
        echo "NOTE  parasitics $level $corner: $spef with $netlist"
    else
        spef=$out_dir/parasitics/$level.spef
        if [ ! -f "$db" ]; then
            echo "FAIL  parasitics $level $corner: no $default_spef and no database $db"
            return 1
        fi
        if [ ! -f "$spef" ] || [ "$db" -nt "$spef" ]; then
            mkdir -p "$out_dir/parasitics"
            if ! MEASURE_DB=$db MEASURE_SPEF=$spef MEASURE_VIEW_LIB=$slice_view_lib \
                openroad -threads "$threads" -no_init -exit scripts/measure_parasitics.tcl \
                > "$out_dir/parasitics/$level.log" 2>&1; then
                rm -f "$spef"
                echo "FAIL  parasitics $level $corner: extraction failed, see $out_dir/parasitics/$level.log"
                return 1
            fi
        fi
        echo "NOTE  parasitics $level $corner: $(grep -m1 '^parasitics:' "$out_dir/parasitics/$level.log" | cut -d' ' -f2-), $spef with $netlist"
    fi
    if [ ! -f "$netlist" ] || [ ! -f "$spef" ]; then
        echo "FAIL  parasitics $level $corner: missing $netlist or $spef"
        return 1
    fi
}

# Sets slice_spef, top_spef, boundary_spef and both netlists for a corner
flat_inputs() {
    local corner=$1
    level_inputs slice "$corner" || return 1
    slice_spef=$spef
    slice_used=$netlist
    level_inputs top "$corner" || return 1
    top_spef=$spef
    top_used=$netlist

    boundary_spef=$out_dir/parasitics/boundary_$corner.spef
    local sources=$out_dir/parasitics/boundary_$corner.sources
    if [ ! -f "$boundary_spef" ] || [ "$(cat "$sources" 2>/dev/null)" != "$top_spef $slice_spef" ] ||
        [ "$top_spef" -nt "$boundary_spef" ] || [ "$slice_spef" -nt "$boundary_spef" ]; then
        mkdir -p "$out_dir/parasitics"
        if ! python3 scripts/measure_stitch_spef.py "$top_spef" "$slice_spef" "$boundary_spef" $instances \
            > "$out_dir/parasitics/boundary_$corner.log" 2>&1; then
            rm -f "$boundary_spef"
            echo "FAIL  parasitics $corner: boundary nets not joined: $(tail -1 "$out_dir/parasitics/boundary_$corner.log")"
            return 1
        fi
        echo "$top_spef $slice_spef" > "$sources"
    fi
    echo "NOTE  parasitics $corner: $(cut -d' ' -f2- "$out_dir/parasitics/boundary_$corner.log")"
}

# One sta session on the flat design; the Tcl file prints the figures
flat_session() {
    local script=$1 mode=$2 corner=$3 log=$4
    MEASURE_MODE=$mode MEASURE_CORNER=$corner MEASURE_LIBERTY=$out_dir/liberty \
    MEASURE_SLICE_NETLIST=$slice_used MEASURE_TOP_NETLIST=$top_used \
    MEASURE_SLICE_SPEF=$slice_spef MEASURE_TOP_SPEF=$top_spef MEASURE_BOUNDARY_SPEF=$boundary_spef \
    MEASURE_REPORTS=$out_dir MEASURE_INSTANCES=$instances \
        sta -threads "$threads" -no_init -exit "$script" > "$log" 2>&1
}

#!/bin/bash
# Flat timing of lpm_top with its four tiles, both modes at the slow and fast corners
set -u
cd "$(dirname "$0")/.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
library_dir=$flow_home/platforms/asap7/lib/NLDM
stage=${FLAT_STAGE:-final}
out=${FLAT_OUT:-build/flat_timing}
scratch=${FLAT_SCRATCH:-/tmp/flat}
runs=${FLAT_RUNS:-func:slow func:fast shift:slow shift:fast}
jobs=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-4}
run_limit=${FLAT_TIME_LIMIT:-3600}
top_results=${FLAT_TOP_RESULTS:-build/lpm_top/results/asap7/lpm_top/eco}
tile_results=${FLAT_TILE_RESULTS:-build/lpm_tile/results/asap7/lpm_tile/eco}
top_netlist=${FLAT_TOP_NETLIST:-}
top_spef=${FLAT_TOP_SPEF:-}
tile_netlist=${FLAT_TILE_NETLIST:-}
tile_spef=${FLAT_TILE_SPEF:-}
failures=()

mkdir -p "$out"
rm -f "$out"/report.txt "$out"/*_slow.* "$out"/*_fast.* "$out"/write_views*

# Netlist and parasitics from a database
# Physical-only cells (taps, fillers, decaps) have no signal pin and no
# Liberty view, so they are left out of the netlist. The SPEF is extracted
# with the platform's one set of rules, as the flow's own final report does.
write_views() {
    local database=$1 verilog=$2 spef=$3
    local script=$out/write_views.tcl
    mkdir -p "$(dirname "$verilog")"
    cat > "$script" <<'EOF'
read_db $::env(FLAT_DATABASE)

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(FLAT_VERILOG)

if {$::env(FLAT_WRITE_SPEF) ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLAT_RULES)
    write_spef $::env(FLAT_WRITE_SPEF)
}
EOF
    FLAT_DATABASE=$database FLAT_VERILOG=$verilog FLAT_WRITE_SPEF=$spef \
        FLAT_RULES=$flow_home/platforms/asap7/rcx_patterns.rules \
        openroad -no_init -no_splash -exit -threads "$threads" "$script" \
        > "$out/write_views_$(basename "$verilog" .v).log" 2>&1
}

# Inputs of one level: the flow's final netlist and SPEF, or views written
# from its final database. Before routing, the placed or clock tree database
# gives a netlist for development runs, and no parasitics.
declare -A early_database=([place]=3_place.odb [cts]=4_cts.odb)
level_inputs() {
    local level=$1 results=$2 netlist_var=$3 spef_var=$4
    local netlist=${!netlist_var} spef=${!spef_var}
    if [ "$stage" != final ]; then
        local database=$results/${early_database[$stage]:-none}
        if [ -z "$netlist" ]; then
            netlist=$scratch/${level}_$stage.v
            if [ ! -f "$database" ]; then
                failures+=("missing input $database")
            elif ! write_views "$database" "$netlist" ""; then
                failures+=("netlist not written from $database")
            fi
        fi
    else
        if [ -z "$netlist" ] && [ -f "$results/6_final.v" ]; then
            netlist=$results/6_final.v
        fi
        if [ -z "$spef" ] && [ -f "$results/6_final.spef" ]; then
            spef=$results/6_final.spef
        fi
        if [ -z "$netlist" ] || [ -z "$spef" ]; then
            local views=$out/views
            if [ ! -f "$results/6_final.odb" ]; then
                failures+=("missing input $results/6_final.odb, with no final netlist and SPEF beside it")
                printf -v "$netlist_var" '%s' "${netlist:-$results/6_final.v}"
                printf -v "$spef_var" '%s' "${spef:-$results/6_final.spef}"
                [ -z "$spef" ] || [ -f "$spef" ] || failures+=("missing input $spef")
                return
            fi
            if ! write_views "$results/6_final.odb" "$views/$level.v" \
                "$([ -z "$spef" ] && echo "$views/$level.spef")"; then
                failures+=("views not written from $results/6_final.odb")
            fi
            [ -z "$netlist" ] && netlist=$views/$level.v
            [ -z "$spef" ] && spef=$views/$level.spef
        fi
    fi
    [ -f "$netlist" ] || failures+=("missing input $netlist")
    if [ -n "$spef" ] && [ ! -f "$spef" ]; then
        failures+=("missing input $spef")
    fi
    printf -v "$netlist_var" '%s' "$netlist"
    printf -v "$spef_var" '%s' "$spef"
}

level_inputs lpm_top "$top_results" top_netlist top_spef
level_inputs lpm_tile "$tile_results" tile_netlist tile_spef

# Libraries
# LVT and SLVT at the corner's process, the RVT buffer that the SDC drives
# the inputs from, and the SRAM's only view, which the SDC derates.
libraries() {
    local process=$1 list=() threshold
    for threshold in LVT SLVT; do
        list+=("$library_dir/asap7sc7p5t_AO_${threshold}_${process}_nldm_211120.lib.gz"
               "$library_dir/asap7sc7p5t_INVBUF_${threshold}_${process}_nldm_220122.lib.gz"
               "$library_dir/asap7sc7p5t_OA_${threshold}_${process}_nldm_211120.lib.gz"
               "$library_dir/asap7sc7p5t_SEQ_${threshold}_${process}_nldm_220123.lib"
               "$library_dir/asap7sc7p5t_SIMPLE_${threshold}_${process}_nldm_211120.lib.gz")
    done
    list+=("$library_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz"
           "$library_dir/fakeram_256x128.lib")
    echo "${list[@]}"
}

declare -A process=([slow]=SS [fast]=FF)
for run in $runs; do
    mode=${run%%:*}
    corner=${run##*:}
    [ -n "${process[$corner]:-}" ] || failures+=("unknown corner $corner")
    [ -f "constraints/lpm_top_$mode.sdc" ] || failures+=("missing input constraints/lpm_top_$mode.sdc")
    for library in $(libraries "${process[$corner]:-none}"); do
        [ -f "$library" ] || failures+=("missing input $library")
    done
done

# Runs, one for each mode and corner
time_corner() {
    local mode=$1 corner=$2
    local name=${mode}_$corner
    local start=$SECONDS
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="$(libraries "${process[$corner]}")" \
        FLAT_SDC=constraints/lpm_top_$mode.sdc \
        FLAT_TOP_NETLIST=$top_netlist FLAT_TILE_NETLIST=$tile_netlist \
        FLAT_TOP_SPEF=$top_spef FLAT_TILE_SPEF=$tile_spef \
        FLAT_SECTION=$out/$name.txt FLAT_PATHS=$out/$name.paths \
        timeout "$run_limit" sta -threads "$threads" -no_init -no_splash -exit scripts/flat_timing.tcl \
        > "$out/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$out/$name.status"
}

if [ ${#failures[@]} -eq 0 ]; then
    for run in $runs; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        time_corner "${run%%:*}" "${run##*:}" &
    done
    wait
fi

# Report
{
    echo "Flat timing of lpm_top with u_tile_0 to u_tile_3 from the $stage databases, $(date -u '+%Y-%m-%d %H:%M') UTC"
    echo "top netlist $top_netlist, SPEF ${top_spef:-none}"
    echo "tile netlist $tile_netlist, SPEF ${tile_spef:-none}"
    echo "corners: slow with SS libraries, fast with FF libraries"
    for failure in "${failures[@]}"; do
        echo "$failure"
    done
    if [ ${#failures[@]} -eq 0 ]; then
        for run in $runs; do
            name=${run%%:*}_${run##*:}
            echo
            status=none
            seconds=none
            [ -f "$out/$name.status" ] && read -r status seconds < "$out/$name.status"
            if [ -f "$out/$name.txt" ]; then
                cat "$out/$name.txt"
            else
                echo "$name"
            fi
            echo "  run time $seconds s on $threads threads, exit status $status"
            if [ "$status" = 124 ]; then
                echo "  result FAIL: timed out after $run_limit s"
            elif [ "$status" != 0 ] || ! grep -q "result PASS" "$out/$name.txt" 2>/dev/null; then
                if ! grep -q "result FAIL" "$out/$name.txt" 2>/dev/null; then
                    echo "  result FAIL: stopped, see $out/$name.log"
                    grep -m 3 "^Error" "$out/$name.log" | sed 's/^/  /'
                fi
            fi
        done
    fi
} > "$out/report.txt"

if [ ${#failures[@]} -eq 0 ] && ! grep -q "result FAIL" "$out/report.txt"; then
    echo "FLAT TIMING PASS" >> "$out/report.txt"
    cat "$out/report.txt"
    exit 0
fi
echo "FLAT TIMING FAIL" >> "$out/report.txt"
cat "$out/report.txt"
exit 1

# Memory test run steps

mbist_kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mbist_core=RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
mbist_limit_s=120

mbist_fail() {
    echo "$mbist_check: FAIL: $*"
    exit 1
}

# Copy the kit's two-port SRAM models: copy_sram_models DIR
copy_sram_models() {
    local dir=$1 file
    mkdir -p "$dir"
    for file in "$mbist_core" RM_IHPSG13_2P_1024x32_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v; do
        [ -f "$mbist_kit/sg13g2_sram/verilog/$file" ] || mbist_fail "kit model missing: $file"
        cp "$mbist_kit/sg13g2_sram/verilog/$file" "$dir/"
    done
}

# Choose the runs of a list whose names match a pattern: choose_runs LIST PATTERN OUT
choose_runs() {
    local list=$1 pattern=$2 out=$3 bench
    [ -f "$list" ] || mbist_fail "no run list $list"
    grep -v -e '^#' -e '^[[:space:]]*$' "$list" | awk -v pattern="$pattern" '$1 ~ pattern' > "$out"
    [ -s "$out" ] || mbist_fail "no run of $list matches '$pattern'"
    for bench in $(awk '{ print $2 }' "$out" | sort -u); do
        [ "$bench" = slice ] || [ "$bench" = top ] || mbist_fail "no bench $bench in $list"
    done
}

# Build a bench: build_bench WORK BENCH THREADS SOURCES_AND_OPTIONS...
build_bench() {
    local work=$1 bench=$2 jobs=$3
    shift 3
    $verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --x-initial unique --x-assign unique --timescale 1ns/1ps --Mdir "$work/$bench" \
        --top-module "$bench" -o "$bench" "$@" > "$work/$bench.log" 2>&1
}

# Wait for background builds: wait_builds WORK PID:BENCH...
wait_builds() {
    local work=$1 item bench
    shift
    for item in "$@"; do
        bench=${item#*:}
        if ! wait "${item%%:*}"; then
            grep -m 10 '%Error' "$work/$bench.log" || tail -10 "$work/$bench.log"
            mbist_fail "the $bench bench does not build"
        fi
    done
}

# Run one bench: run_one NAME BENCH PLUSARGS...
# The seed sets the start values of the registers that have no reset.
run_one() {
    local name=$1 bench=tb_mbist_$2 status=0
    shift 2
    timeout "$mbist_limit_s" "$mbist_work/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+7 "+run=$name" "$@" \
        > "$mbist_work/runs/$name.log" 2>&1 || status=$?
    echo "$status" > "$mbist_work/runs/$name.status"
    echo "$mbist_check: $name ended with exit $status"
}

# Run the lines of a file, NAME BENCH PLUSARGS..., on the given threads: run_all FILE THREADS
run_all() {
    export -f run_one
    export mbist_work mbist_check mbist_limit_s
    xargs -P "$2" -L 1 bash -c 'run_one "$@"' run_one < "$1"
}

# Judge one run by its exit, its own verdict and where its fault acted
# judge NAME MARK WANTED: MARK is a sed expression that prints the fault's place from the log,
# WANTED the place the run list names, empty for a run without a fault.
judge() {
    local name=$1 mark=$2 wanted=$3
    local log=$mbist_work/runs/$name.log status placed problem
    local problems=()
    status=$(cat "$mbist_work/runs/$name.status" 2> /dev/null || echo none)
    placed=$(sed -n "$mark" "$log" 2> /dev/null | paste -sd, || true)
    [ "$status" = 0 ] || problems+=("the bench ended with exit $status (124 is the time limit of $mbist_limit_s s)")
    grep -qx "mbist: PASS $name" "$log" || problems+=("the bench gave no pass")
    [ "$placed" = "$wanted" ] || problems+=("the fault acted in '$placed', not in '$wanted'")
    printf '%s: %-26s %-5s %s\n' "$mbist_check" "$name" "$([ ${#problems[@]} -eq 0 ] && echo PASS || echo FAIL)" \
        "${placed:--}"
    grep '^mbist: result ' "$log" | sed 's/^mbist: result /    /' || true
    for problem in "${problems[@]}"; do
        echo "    $problem"
    done
    [ ${#problems[@]} -eq 0 ] && return 0
    grep -m 4 -E '^mbist: ERROR|%Error|%Fatal' "$log" | sed 's/^/    /' || true
    return 1
}

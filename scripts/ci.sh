#!/usr/bin/env bash
# steps of the landing checks; each step's log is in build/ci/STEP.log
set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
begin=$SECONDS

# Cores. The function runs (mutants) hold their cores from start to end: the top's
# run, whose bench covers every module, takes 4 of 15 and the slice's 2. The flow takes
# the rest, 9, while the slice is built. Once the slice is routed, its gate (three
# sessions of one thread) and its other checks (one thread) take four of these, and the
# top's flow the other 5, which the top's checks share after it. When both levels' checks
# are done, the unit benches take all 9 while the function runs go on. Every count is
# pinned, so no core is asked for twice.
cores=${CI_CORES:-$(nproc)}
top_function_cores=$(( cores * 4 / 15 > 1 ? cores * 4 / 15 : 1 ))
slice_function_cores=$(( cores * 2 / 15 > 1 ? cores * 2 / 15 : 1 ))
flow_threads=$(( cores - top_function_cores - slice_function_cores ))
[ "$flow_threads" -ge 1 ] || flow_threads=1
top_threads=$(( flow_threads > 5 ? flow_threads - 4 : 1 ))
echo "$cores cores: $top_function_cores and $slice_function_cores for the function runs of the top and" \
    "the slice, $flow_threads for the slice's flow, $top_threads for the top's flow and checks"

# A step may run in the background, so its verdict goes to a file. A step of the
# project's own checks may stay open where tb/pending lists its key, and then fails
# once it passes, until the row is removed.
step() {
    local name=$1
    shift
    local key=
    if [ "$1" = --pending ]; then
        key=$2
        shift 2
    fi
    local start=$SECONDS
    local listed=
    [ -n "$key" ] && listed=$(grep -E "^$key[[:space:]]" tb/pending 2>/dev/null)
    if "$@" < /dev/null > "$logs/$name.log" 2>&1; then
        if [ -n "$listed" ]; then
            echo fail > "$logs/$name.status"
            echo "FAIL $name ($((SECONDS - start)) s): passes, so the row $key of tb/pending must go"
        else
            echo pass > "$logs/$name.status"
            echo "PASS $name ($((SECONDS - start)) s)"
        fi
    elif [ -n "$listed" ]; then
        echo open > "$logs/$name.status"
        echo "OPEN $name ($((SECONDS - start)) s): $listed"
    else
        echo fail > "$logs/$name.status"
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -15 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# A sign-off run passes on its exit code and its verdict line. OPEN counts only through
# the pending list, and PARTIAL is the best verdict of a run with --only or --early.
signoff_run() {
    local out=$1
    shift
    signoff run "$@" --out "$out" || return 1
    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] not in ("PASS", "OPEN", "PARTIAL"))' \
        "$out/report.json"
}

# The flow goes as far as it gets and is no step of its own: the gate judges the stage
# it reached, and a level that does not route yet passes only where tb/pending
# lists that stage.
flow() {
    local level=$1
    local threads=$2
    local start=$SECONDS
    if make THREADS="$threads" LEVEL="$level" route < /dev/null > "$logs/flow_$level.log" 2>&1; then
        echo "flow $level: routed ($((SECONDS - start)) s)"
    else
        echo "flow $level: stopped short of routing ($((SECONDS - start)) s), see $logs/flow_$level.log"
    fi
}

# the early run reads the placed layout, or the synthesized netlist of a level that does not place
early() {
    local level=$1
    local threads=$2
    local database=build/$level/place.def
    [ -f "$database" ] || database=build/$level/synth.v
    signoff_run "build/ci/early_$level" "signoff/$level.toml" --early "$database" -j "$threads"
}

# The slice's gate runs beside its other checks, which follow one another on one thread.
# The top's four checks run side by side, and its early run, the longest, takes the
# cores that the gate and the others leave.
slice_checks() {
    step gate_epc_slice make THREADS=1 LEVEL=epc_slice gate &
    step equivalence_epc_slice --pending equivalence/epc_slice make THREADS=1 LEVEL=epc_slice equivalence
    step early_epc_slice early epc_slice 1
    step floorplan_epc_slice --pending check/epc_slice make LEVEL=epc_slice check
    wait
}

top_checks() {
    local jobs=()
    step gate_epc_top make THREADS=1 LEVEL=epc_top gate &
    jobs+=($!)
    step equivalence_epc_top --pending equivalence/epc_top make THREADS=1 LEVEL=epc_top equivalence &
    jobs+=($!)
    step early_epc_top early epc_top "$top_threads" &
    jobs+=($!)
    step floorplan_epc_top --pending check/epc_top make LEVEL=epc_top check
    wait "${jobs[@]}"
}

# Function of both levels, from start to end. The slice is tested where it stands,
# through the top's bench. Coverage is in the list since RTL freeze.
function_checks=lock,design,bench,coverage,mutants
step function_epc_top signoff_run build/ci/function_epc_top signoff/epc_top.toml --only "$function_checks" \
    -j "$top_function_cores" &
step function_epc_slice signoff_run build/ci/function_epc_slice signoff/epc_slice.toml --only "$function_checks" \
    -j "$slice_function_cores" &

# the slice, its views, then the top beside the slice's checks
flow epc_slice "$flow_threads"
step abstract_epc_slice make THREADS="$flow_threads" LEVEL=epc_slice abstract
slice_checks &
slice_checks_job=$!
flow epc_top "$top_threads"
top_checks
wait "$slice_checks_job"

# every unit bench to its pass line, on the cores of the flow and the levels' checks
step unit_benches make UNIT_JOBS="$flow_threads" unit
wait

passed=$(grep -lE 'pass|open' "$logs"/*.status | wc -l)
failed=$(grep -l fail "$logs"/*.status | wc -l)
echo
echo "CI took $((SECONDS - begin)) s; open steps count as passed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

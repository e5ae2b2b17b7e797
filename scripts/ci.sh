#!/usr/bin/env bash
# steps of the landing checks; each step's log is in build/ci/STEP.log
set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
begin=$SECONDS

# Cores. The two function runs (mutants) are the longest steps, so each keeps a quarter
# of the machine from start to end, and the flow takes the rest. Once the slice is
# routed, its gate and checks take four of the flow's cores and the top's flow the
# others. Every count is pinned, so that 15 cores are used and none is asked for twice.
cores=${CI_CORES:-$(nproc)}
function_cores=$(( cores >= 8 ? cores / 4 : 1 ))
flow_threads=$(( cores - 2 * function_cores ))
check_threads=$(( flow_threads >= 6 ? 2 : 1 ))
top_threads=$(( flow_threads - 2 * check_threads ))
[ "$flow_threads" -ge 1 ] || flow_threads=1
[ "$top_threads" -ge 1 ] || top_threads=1
echo "$cores cores: $function_cores for each function run, $flow_threads for the slice's flow," \
    "$top_threads for the top's, $check_threads for each check"

# A step may run in the background, so its verdict goes to a file. A step of the
# project's own checks may stay open where signoff/pending lists its key, and then fails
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
    [ -n "$key" ] && listed=$(grep -E "^$key[[:space:]]" signoff/pending 2>/dev/null)
    if "$@" < /dev/null > "$logs/$name.log" 2>&1; then
        if [ -n "$listed" ]; then
            echo fail > "$logs/$name.status"
            echo "FAIL $name ($((SECONDS - start)) s): passes, so the row $key of signoff/pending must go"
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
# it reached, and a level that does not route yet passes only where signoff/pending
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
    local database=build/$level/place.def
    [ -f "$database" ] || database=build/$level/synth.v
    signoff_run "build/ci/early_$level" "signoff/$level.toml" --early "$database" -j "$check_threads"
}

# the gate, two sessions of one thread, beside the level's other checks
level_checks() {
    local level=$1
    step "gate_$level" make THREADS=1 LEVEL="$level" gate &
    step "eqcheck_$level" --pending "eqcheck/$level" make THREADS="$check_threads" LEVEL="$level" eqcheck
    step "early_$level" early "$level"
    step "floorplan_$level" --pending "check/$level" make LEVEL="$level" check
    wait
}

# Function of both levels, from start to end. The slice is tested where it stands,
# through the top's bench. Coverage joins the list at RTL freeze.
function_checks=lock,design,bench,mutants
for level in epc_slice epc_top; do
    step "function_$level" signoff_run "build/ci/function_$level" "signoff/$level.toml" --only "$function_checks" \
        -j "$function_cores" &
done

# the slice, its views, then the top beside the slice's checks
flow epc_slice "$flow_threads"
step abstract_epc_slice make THREADS="$top_threads" LEVEL=epc_slice abstract
level_checks epc_slice &
flow epc_top "$top_threads"
level_checks epc_top
wait

passed=$(grep -lE 'pass|open' "$logs"/*.status | wc -l)
failed=$(grep -l fail "$logs"/*.status | wc -l)
echo
echo "CI took $((SECONDS - begin)) s; open steps count as passed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

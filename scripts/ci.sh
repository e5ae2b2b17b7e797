#!/usr/bin/env bash
# steps of the landing checks; each step's log is in build/ci/STEP.log
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.status

# a step may run in the background, so its verdict goes to a file
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo pass > "$logs/$name.status"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo fail > "$logs/$name.status"
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -15 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# the verdict line of a sign-off run decides; OPEN counts only through the pending list
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" --out "$out" "$@"
}

flow_level() {
    local level=$1
    make THREADS=$threads LEVEL=$level route && make THREADS=$threads LEVEL=$level gate
}

# function of both levels, beside the slice's flow
step function_slice signoff_step signoff/epc_slice.toml build/ci/signoff_slice --only lock,design,bench,mutants &
function_slice_pid=$!
step flow_slice flow_level epc_slice
wait $function_slice_pid

step function_top signoff_step signoff/epc_top.toml build/ci/signoff_top --only lock,design,bench,mutants &
function_top_pid=$!
step abstract_slice make THREADS=$threads LEVEL=epc_slice abstract
step flow_top flow_level epc_top
wait $function_top_pid

for level in epc_slice epc_top; do
    step "eqcheck_$level" make THREADS=$threads LEVEL=$level eqcheck
    step "early_$level" signoff_step signoff/$level.toml build/ci/early_$level --early build/$level/place.def
    step "floorplan_$level" make THREADS=$threads LEVEL=$level check
done

passed=$(grep -l pass "$logs"/*.status | wc -l)
failed=$(grep -l fail "$logs"/*.status | wc -l)
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# steps of make signoff; each step's log is in build/release/STEP.log
set -u
cd "$(dirname "$0")/.."

logs=build/release
rm -rf "$logs"
mkdir -p "$logs"
begin=$SECONDS

# Cores, for 15. The slice's flow takes 8 threads. Then the slice's sign-off takes 9, its own
# checks and its ECO 2, and the top's flow, checks and ECO 4. The top's sign-off waits for the
# slice's, whose report it reads, and then takes 11 beside the top's lane. The top's ECO
# sign-off takes 6 once the top's run is down to its single-thread audits. The layout
# depends on the thread count of each stage, so every count is fixed here, never taken from
# the machine, and a rebuild gives the released layout.
flow_threads=8
top_threads=4
slice_check_threads=2
slice_signoff_cores=9
top_signoff_cores=11
top_eco_signoff_cores=6

# --release holds both levels to the release bars: nothing may be open
release=
for argument in "$@"; do
    case $argument in
        --release) release=--release ;;
        *) echo "signoff.sh: unknown argument $argument"; exit 2 ;;
    esac
done

# A step may run in the background, so its verdict goes to a file.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" < /dev/null > "$logs/$name.log" 2>&1; then
        echo pass > "$logs/$name.status"
        echo "PASS $name (from $((start - begin)) s, took $((SECONDS - start)) s)"
    else
        echo fail > "$logs/$name.status"
        echo "FAIL $name (from $((start - begin)) s, took $((SECONDS - start)) s)"
        tail -15 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# A whole sign-off run passes on its exit code and its verdict line. Without the switch it
# records its figures in runs/signoff.csv; a release run records nothing and holds its
# figures to that file, which must therefore come from a run of the same layout.
signoff_run() {
    if [ -n "$release" ]; then
        signoff run "$1" -j "$2" --release || return 1
    else
        signoff run "$1" -j "$2" --record || return 1
    fi
    grep -q '^SIGNOFF PASS' "$logs/$3.log"
}

# the project's own checks of one finished level, one after the other
own_checks() {
    local level=$1
    local threads=$2
    step "vt_$level" python3 scripts/vt_report.py "build/$level/final.v"
    step "hold_share_$level" make THREADS="$threads" LEVEL="$level" hold-share
    step "scan_shift_$level" make THREADS="$threads" LEVEL="$level" scan-shift
    step "floorplan_$level" make LEVEL="$level" check
    step "gate_$level" make THREADS="$threads" LEVEL="$level" gate
    step "equivalence_$level" make THREADS="$threads" LEVEL="$level" equivalence
    step "spares_$level" make LEVEL="$level" spare-check
}

# The top's sign-off and its ECO's sign-off do not fit in memory side by side while the
# first still routes, extracts and runs DRC (47 GB: the top's run was killed at 14.5 GB
# beside the ECO's 17 GB). The ECO's run therefore starts once the top's run has passed
# its drc and lvs checks, or has ended; what the top's run does after them is single-thread
# timing audits of about 2 GB each.
wait_for_top_drc() {
    local log=$logs/signoff_epc_top.log
    until [ -f "$logs/signoff_epc_top.status" ] || \
        { grep -qE '^(PASS|FAIL|OPEN) +drc ' "$log" 2>/dev/null && grep -qE '^(PASS|FAIL|OPEN) +lvs ' "$log" 2>/dev/null; }; do
        sleep 30
    done
}

# The trial metal-only ECO on the finished level, its spare check with the ECO's own map,
# and its own sign-off: the checks that a metal-only change can break, and the goals on
# the frozen figures (the top's limits also bound two bench figures).
eco() {
    local level=$1
    local threads=$2
    local folder=build/$level/eco/trial
    step "eco_$level" make THREADS="$threads" LEVEL="$level" ECO=trial eco
    if grep -q pass "$logs/eco_$level.status"; then
        step "spares_${level}_eco" make LEVEL="$level" spare-check SPARE_MAP="$folder/spares.tsv" \
            SPARE_FINAL="$folder/final.def" SPARE_REPORT="$folder/reports/spare_check.txt"
        step "signoff_${level}_eco" eco_signoff "$level" "$3"
    else
        echo fail > "$logs/signoff_${level}_eco.status"
        echo "FAIL signoff_${level}_eco: the ECO was not made"
    fi
}
eco_signoff() {
    local out=build/signoff/$1_eco
    local checks=frozen,placement,routing,drc,lvs,timing,goals
    [ "$1" = epc_top ] && checks=$checks,bench
    [ "$1" = epc_top ] && wait_for_top_drc
    # should memory still run out, the kernel ends this run before the level's own
    ( echo 1000 > /proc/self/oom_score_adj && exec signoff run "signoff/$1_eco.toml" --only "$checks" -j "$2" --out "$out" ) || return 1
    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PARTIAL")' "$out/report.json"
}

echo "$flow_threads threads for the slice's flow, $slice_signoff_cores for its sign-off and" \
    "$slice_check_threads for its checks and ECO, $top_threads for the top's flow, checks and ECO," \
    "$top_signoff_cores for the top's sign-off${release:+, release bars}"

# Layout. Each stage is redone where its inputs changed, so a clean checkout builds
# every level from the RTL. The slice and its views come first, because the top places
# the slice's abstract.
step build_epc_slice make THREADS="$flow_threads" LEVEL=epc_slice finish
step views_epc_slice make THREADS="$flow_threads" LEVEL=epc_slice abstract

# The slice is signed off and checked while the top is built and checked. One whole
# sign-off runs at a time.
step signoff_epc_slice signoff_run signoff/epc_slice.toml "$slice_signoff_cores" signoff_epc_slice &
slice_signoff=$!
{ own_checks epc_slice "$slice_check_threads"; eco epc_slice "$slice_check_threads" "$slice_check_threads"; } &
top_side() {
    step build_epc_top make THREADS="$top_threads" LEVEL=epc_top finish
    own_checks epc_top "$top_threads"
    step flat_timing make THREADS="$top_threads" LEVEL=epc_top flat-timing
    step xcheck_reset scripts/xcheck_reset.sh build/release/xcheck
    eco epc_top "$top_threads" "$top_eco_signoff_cores"
}
top_side &
top=$!
wait "$slice_signoff"

# the top's sign-off, once its layout is finished
wait_for_top_layout() {
    while [ ! -f "$logs/build_epc_top.status" ]; do sleep 10; done
    grep -q pass "$logs/build_epc_top.status"
}
if wait_for_top_layout; then
    step signoff_epc_top signoff_run signoff/epc_top.toml "$top_signoff_cores" signoff_epc_top
else
    echo fail > "$logs/signoff_epc_top.status"
    echo "FAIL signoff_epc_top: the top's layout was not built"
fi
wait

# the views for chip integration, with the parasitics that sign-off extracted
step handoff make THREADS="$top_threads" handoff

passed=$(grep -l pass "$logs"/*.status | wc -l)
failed=$(grep -l fail "$logs"/*.status | wc -l)
echo
echo "make signoff took $((SECONDS - begin)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

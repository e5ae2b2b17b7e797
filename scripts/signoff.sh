#!/usr/bin/env bash
# steps of make signoff; each step's log is in build/release/STEP.log
set -u
cd "$(dirname "$0")/.."

logs=build/release
rm -rf "$logs"
mkdir -p "$logs"
threads=${THREADS:-4}
begin=$SECONDS

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" < /dev/null > "$logs/$name.log" 2>&1; then
        echo pass > "$logs/$name.status"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo fail > "$logs/$name.status"
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -15 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# Layout. Each stage is redone where its inputs changed, so a clean checkout builds
# every level from the RTL. The slice and its views come first, because the top places
# the slice's abstract.
step build_epc_slice make THREADS="$threads" LEVEL=epc_slice finish
step views_epc_slice make THREADS="$threads" LEVEL=epc_slice abstract
step build_epc_top make THREADS="$threads" LEVEL=epc_top finish

# An ECO is built by the Makefile's eco target, once one exists, and signed off by its
# own configuration after the levels.
if grep -q '^eco:' Makefile; then
    step build_eco make THREADS="$threads" eco
fi

# the project's own checks
for level in epc_slice epc_top; do
    step "vt_$level" python3 scripts/vt_report.py "build/$level/final.v"
    step "hold_share_$level" make THREADS="$threads" LEVEL="$level" hold-share
    step "scan_shift_$level" make THREADS="$threads" LEVEL="$level" scan-shift
    step "floorplan_$level" make LEVEL="$level" check
    step "gate_$level" make THREADS="$threads" LEVEL="$level" gate
done
step flat_timing make THREADS="$threads" LEVEL=epc_top flat-timing
step xcheck_reset scripts/xcheck_reset.sh build/release/xcheck

# One whole sign-off at a time, the slice first: the top's run reads the slice's report
# under build/signoff.
signoff_run() {
    signoff run "$1" ${SIGNOFF_CORES:+-j "$SIGNOFF_CORES"} || return 1
    grep -q '^SIGNOFF PASS' "$logs/$2.log"
}
configs="signoff/epc_slice.toml signoff/epc_top.toml"
for config in signoff/*.toml; do
    case "$config" in
        *.limits.toml | signoff/epc_slice.toml | signoff/epc_top.toml) ;;
        *) configs="$configs $config" ;;
    esac
done
for config in $configs; do
    name=signoff_$(basename "$config" .toml)
    step "$name" signoff_run "$config" "$name"
done

passed=$(grep -l pass "$logs"/*.status | wc -l)
failed=$(grep -l fail "$logs"/*.status | wc -l)
echo
echo "make signoff took $((SECONDS - begin)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# eqcheck of one netlist of a level against its RTL
# usage: tools/eqcheck.sh LEVEL OUT NAME NETLIST [BLACKBOX..]
set -euo pipefail

level=$1
out=$2
name=$3
netlist=$4
shift 4
blackboxes=("$@")
threads=${THREADS:-4}
budget=${EQCHECK_BUDGET_S:-900}

for file in "$netlist" "$out/rtl_files.txt" "$out/synth_stages/hints.lec" "constraints/$level.func.sdc"; do
    if [ ! -f "$file" ]; then
        echo "eqcheck $level $name: FAIL, $file is missing"
        exit 1
    fi
done

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the real folder of the level with its inputs one folder below
work=$(realpath "$out")/eqcheck/$name
rm -rf "$work"
mkdir -p "$work/in"

# every library by its real path, macros last; a hardened level stays a black box
mapfile -t libs < <(echo 'source build/kit/kit.tcl; puts [join [concat $kit_libs(ss) $kit_macro_libs] "\n"]' | tclsh)
if [ "${#libs[@]}" -eq 0 ]; then
    echo "eqcheck $level $name: FAIL, no libraries in build/kit/kit.tcl"
    exit 1
fi
lib_options=()
lib_list=""
for lib in "${libs[@]}"; do
    lib=$(realpath "$lib")
    lib_options+=(--lib "$lib")
    lib_list+="'$lib', "
done
box_options=()
for box in "${blackboxes[@]}"; do
    box_options+=(--blackbox "$box")
done

# reference without the scan outputs, which the RTL ties off and the layout stitches
mapfile -t sources < <(grep -v '^\s*$' "$out/rtl_files.txt")
gatesyn ref --top "$level" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "eqcheck $level $name: FAIL, no reference"; exit 1; }
python3 scripts/strip_ports.py "$netlist" --top "$level" --port scan_out -o "$work/in/net.v"

# Synthesis leaves the black boxes undefined in its stages, and eqcheck then reads none
# of them. The ports of the boxes are added to each stage, because without these hints
# the top's layout netlist ran out of budget where it passes in half a minute with them.
cp -r "$out/synth_stages" "$work/in/stages"
for stage in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
done

# an x that the RTL leaves (a case without default) may take any value, as in synthesis
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# every clock of the level; with more than one the control rule is off
mapfile -t clocks < <(sed -n 's/^\s*create_clock\b.*\[get_ports \([A-Za-z_0-9]*\)\].*/\1/p' "constraints/$level.func.sdc")
clock_list=$(printf "'%s', " "${clocks[@]}")
if [ "${#clocks[@]}" -eq 0 ]; then
    echo "eqcheck $level $name: FAIL, constraints/$level.func.sdc creates no clock"
    exit 1
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
if [ "${#clocks[@]}" -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# only exit 0 passes; 2 is no answer, which may hide a real difference
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -1 || true)
echo "eqcheck $level $name ($netlist): ${verdict:-no verdict, exit $status}"
if [ "$status" -ne 0 ]; then
    tail -20 "$work/run.log"
    echo "eqcheck $level $name: FAIL, exit $status, job and log in $work"
    exit 1
fi
echo "eqcheck $level $name: PASS"

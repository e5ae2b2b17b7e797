#!/bin/sh
# Four-state runs of the top testbench, in which every control output must be known once a
# reset has acted, and the reset runs again from random start states of the block.
# scripts/xcheck_reset.sh [OUT_DIR] [SEEDS]
set -u
cd "$(dirname "$0")/.."
out=${1:-build/checks/xcheck}
seeds=${2:-"1 2 3"}
mkdir -p "$out"
files=$out/files.f
python3 scripts/rtl_files.py --top epc_top > "$files" || exit 1
printf '%s\n' tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v \
  tb/epc_ref_pkg.sv tb/epc_bench_pkg.sv tb/epc_tb.sv >> "$files"

failed=0

# test, seed, start ("" for four-state, "random")
run() {
  tools/sim_bench.sh "$files" "$out" "$1" "$2" "$3"
  status=$?
  log=$out/$1.$2${3:+.$3}.log
  last=$(grep '^BENCH ' "$log" | tail -1)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "FAIL $1 seed $2 ${3:-four-state}: $log"
    failed=1
  else
    echo "PASS $1 seed $2 ${3:-four-state}"
  fi
}

run smoke 1 ""
run core_reset 1 ""
for seed in $seeds; do
  for test in core_reset ring_reset both_resets; do
    run "$test" "$seed" random
  done
done
exit $failed

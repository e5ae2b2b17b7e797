#!/bin/sh
# Runs the top testbench in Poppy: four-state, or two-state from a random start state of
# epc_top when the fifth argument is "random". Exits with the simulator's status.
# tools/sim_bench.sh FILE_LIST OUT_DIR TEST SEED [random]
set -u
files=$1
out=$2
test=$3
seed=$4
start=${5:-}
kit_cells=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$out"
set -- sim -f "$files" -v "$kit_cells" -nospecify --top epc_tb --seed "$seed"
if [ "$start" = random ]; then
  set -- "$@" --two-state=random:"$seed" --two-state-fast --two-state-module epc_top
fi
poppy "$@" +test="$test" +seed="$seed" > "$out/$test.$seed${start:+.$start}.log" 2>&1

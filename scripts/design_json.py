#!/usr/bin/env python3
"""Write or update designs/LEVEL.json from rtl/ and the level's flow settings.

The RTL file list, clocks, resets, macros, flow entries and the bench's runs follow this
script; the other keys (the rest of bench, model, goal) are kept as they stand in an
existing file.
"""

import argparse
import json
import os
import subprocess
import sys

LEVELS = {
    "epc_slice": {
        "clocks": [{"port": "clk_core", "period_ns": 0.86956, "target_ns": 0.86956}],
        "reset": {"port": "rst_core_n", "active": "low", "sync": True},
        "macros": ["fakeregfile_128x64"],
    },
    "epc_top": {
        "clocks": [{"port": "clk_core", "period_ns": 0.86956, "target_ns": 0.86956},
                   {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}],
        "reset": {"port": "rst_core_n", "active": "low", "sync": False},
        "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": False}],
        "macros": ["fakeram_256x128", "fakeregfile_128x64", "epc_slice"],
    },
}

# Both levels run the top's testbench. Sign-off allows twelve runs, so a run may chain
# several tests with "+", and they share one reset of the block.
BENCH_RUNS = ["+test=workload", "+test=latency", "+test=sum_lockstep", "+test=random_targets+age_window",
              "+test=egress_stall+age_ctrl", "+test=errors+rx_count", "+test=ring+lookup_queue+id",
              "+test=core_reset+tick_phase", "+test=ring_reset", "+test=both_resets",
              "+test=contract_edge+completion_wait", "+test=fp_special+fp_align"]

DEFAULTS = {"inc": [], "bench": None, "spec": "doc/spec.rst", "model": None,
            "goal": None, "lineage": {"kind": "own", "documents": []}}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--check", action="store_true", help="fail if the file is not up to date")
    args = parser.parse_args()

    path = os.path.join("designs", args.level + ".json")
    design = {}
    if os.path.exists(path):
        with open(path) as handle:
            design = json.load(handle)
    files = subprocess.run([sys.executable, "scripts/rtl_files.py", "--top", args.level],
                           check=True, capture_output=True, text=True).stdout.split()

    updated = dict(DEFAULTS)
    updated.update(design)
    updated.update(LEVELS[args.level])
    if updated.get("bench"):
        updated["bench"] = dict(updated["bench"], plusargs=list(BENCH_RUNS))
    updated["top"] = args.level
    updated["files"] = files
    updated["platform"] = "asap7"
    updated["flow"] = {"config": f"flow/{args.level}.tcl", "sdc": [f"constraints/{args.level}.func.sdc"]}
    order = ["top", "files", "inc", "clocks", "reset", "more_resets", "bench", "spec", "model",
             "macros", "platform", "flow", "goal", "lineage"]
    updated = {key: updated[key] for key in order + sorted(set(updated) - set(order)) if key in updated}
    text = json.dumps(updated, indent=2) + "\n"

    if args.check:
        if not os.path.exists(path) or open(path).read() != text:
            sys.exit(f"design_json: {path} is not up to date with rtl/ (make designs)")
        return
    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

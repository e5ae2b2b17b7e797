#!/usr/bin/env python3
"""Table of the flat timing summaries by mode and corner; fails on any negative slack."""

import argparse
import sys

MODES = ["func", "shift"]
CORNERS = ["ss", "ff"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+", help="one summary file of flat_timing.tcl a mode")
    args = parser.parse_args()

    rows = {}
    stages = {}
    clocks = set()
    for path in args.summaries:
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] == ["stage"] and len(words) == 3:
                        stages[words[1]] = words[2]
                    elif words[:1] == ["clocks"]:
                        clocks.update(words[1:])
                    elif len(words) == 6:
                        rows[(words[0], words[1])] = [float(word) for word in words[2:]]
        except OSError as error:
            print(f"flat_timing: FAIL, {error}")
            return 1

    print("flat timing of " + ", ".join(f"{level} at {stage}" for level, stage in sorted(stages.items()))
          + f", clocks {', '.join(sorted(clocks))}")
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10}  (ps)")
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            figures = rows.get((mode, corner))
            if figures is None:
                faults.append(f"no figures for {mode} at {corner}")
                continue
            setup_wns, setup_tns, hold_wns, hold_tns = figures
            print(f"{mode:<6} {corner:<6} {setup_wns:>10.1f} {setup_tns:>11.1f} {hold_wns:>9.1f} {hold_tns:>10.1f}")
            if setup_wns < 0:
                faults.append(f"setup slack {setup_wns:.1f} ps in {mode} at {corner}")
            if hold_wns < 0:
                faults.append(f"hold slack {hold_wns:.1f} ps in {mode} at {corner}")
    for fault in faults:
        print(f"flat_timing: FAIL, {fault}")
    print(f"flat_timing: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

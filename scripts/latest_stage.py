#!/usr/bin/env python3
"""Print the newest layout stage of a level folder whose database is current.

A stage counts only when its database is at least as new as that of the stage before
it, so that a stage left over from an earlier run is not taken for the latest. The
folder of a metal-only ECO holds its finished database alone, beside the released copy.
"""

import os
import sys

STAGES = ["place", "cts", "route", "final"]


def latest_stage(folder, suffix=".odb"):
    latest = None
    previous = 0.0
    for stage in STAGES:
        path = os.path.join(folder, stage + suffix)
        if not os.path.isfile(path) or os.path.getmtime(path) < previous:
            break
        latest = stage
        previous = os.path.getmtime(path)
    if latest is None and os.path.isfile(os.path.join(folder, "released.odb")):
        if os.path.isfile(os.path.join(folder, "final" + suffix)):
            latest = "final"
    return latest


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: latest_stage.py LEVEL_FOLDER")
    stage = latest_stage(sys.argv[1])
    if stage is None:
        sys.exit(f"latest_stage: {sys.argv[1]} holds no placed database")
    print(stage)


if __name__ == "__main__":
    main()

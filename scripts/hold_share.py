#!/usr/bin/env python3
"""Share of the standard-cell area taken by the hold buffers of a level's newest layout.

The repair step names each hold buffer it inserts hold<N>. Fill, decap and tap cells and
macros count in neither figure.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from latest_stage import latest_stage  # noqa: E402

LIMIT_PCT = 7.0
HOLD_NAME = r"hold\d+"
PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")


def components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"hold_share: {path} has no COMPONENTS")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        yield match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="the level's build folder")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--def", dest="def_file", help="a DEF to read in place of the newest stage")
    parser.add_argument("--hold-name", default=HOLD_NAME, help="regular expression of hold buffer names")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent at which the check fails")
    args = parser.parse_args()

    if args.def_file:
        path, stage = args.def_file, "given"
    else:
        stage = latest_stage(args.folder, ".def")
        if stage is None:
            print(f"hold_share: FAIL, {args.folder} holds no placed layout")
            return 1
        path = os.path.join(args.folder, f"{stage}.def")
    sizes = netlist.read_lef_sizes(args.lef)
    hold_name = re.compile(args.hold_name + "$")

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    hold_cells = {}
    unknown = set()
    for name, master in components(path):
        size = sizes.get(master)
        if size is None:
            unknown.add(master)
            continue
        if not size["class"].startswith("CORE") or size["class"] in PHYSICAL_ONLY:
            continue
        area = size["width"] * size["height"]
        cell_area += area
        if hold_name.match(name.replace("\\", "")):
            hold_area += area
            hold_count += 1
            hold_cells[master] = hold_cells.get(master, 0) + 1
    if unknown:
        print(f"hold_share: FAIL, no LEF size for {sorted(unknown)}")
        return 1
    if cell_area == 0.0:
        print(f"hold_share: FAIL, {path} holds no standard cells")
        return 1

    share = 100.0 * hold_area / cell_area
    print(f"hold_share: {path} (stage {stage})")
    print(f"  hold buffers      {hold_count:>8}  {hold_area:>10.1f} um2")
    for master, count in sorted(hold_cells.items(), key=lambda item: -item[1])[:8]:
        print(f"    {master:<24}{count:>6}")
    print(f"  standard cells              {cell_area:>10.1f} um2")
    print(f"  share             {share:>8.2f} %  (limit under {args.limit:.1f} %)")
    if share >= args.limit:
        print(f"hold_share: FAIL, hold buffers take {share:.2f}% of the cell area")
        return 1
    print("hold_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Standard-cell area of a placed DEF in named rectangles, fill, decap and taps left out.

    region_area.py final.def --lef build/kit/lef/*.lef --region north=2.16,322.38,367.2,408.78

A cell counts in the first rectangle that holds its origin.
"""

import argparse
import re
import sys

SKIP = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--region", nargs="+", required=True, help="NAME=x0,y0,x1,y1 in um")
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        name = None
        with open(lef) as handle:
            for line in handle:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE (\S+) BY (\S+)", line)
                if match and name:
                    sizes[name] = float(match.group(1)) * float(match.group(2))
    regions = []
    for item in args.region:
        name, box = item.split("=")
        regions.append((name, [float(value) for value in box.split(",")]))

    area = {name: 0.0 for name, _ in regions}
    cells = {name: 0 for name, _ in regions}
    units = None
    inside = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = inside and re.match(r"\s*- \S+ (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                continue
            master = match.group(1)
            if master not in sizes or master.startswith(SKIP) or sizes[master] > 100:
                continue
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            for name, (x0, y0, x1, y1) in regions:
                if x0 <= x < x1 and y0 <= y < y1:
                    area[name] += sizes[master]
                    cells[name] += 1
                    break
    if units is None:
        sys.exit(f"region_area: no units in {args.def_file}")
    for name, (x0, y0, x1, y1) in regions:
        print(f"{name}: {cells[name]} cells, {area[name]:.0f} um2 in {(x1 - x0) * (y1 - y0):.0f} um2 of rectangle")


if __name__ == "__main__":
    main()

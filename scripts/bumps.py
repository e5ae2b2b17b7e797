#!/usr/bin/env python3
"""Write the bump array of epc_top as the feed points that the floorplan and the
sign-off configuration read (flow/epc_top.bumps.toml).

    python3 scripts/bumps.py --die 369.36 410.94 --offset 15.47 [--rows 10]
        [--drop VDD_MV VSS_MV] -o flow/epc_top.bumps.toml

The offset is the height of the lowest VDD bump above the die's south edge. Without
--rows each rail gets as many rows as the core holds. --drop quotes in the header the
worst drop of each rail that the drop solve (build/epc_top/reports/drop_solve.txt) gave
for the offset.
"""

import argparse
import shlex
import sys
import textwrap

CORE_MARGIN = 2.16
PITCH = 40.0
FIRST_COLUMN = 14.68
GROUND_SHIFT = 20.0
FEEDS = 5
FEED_STEP = 3.0
FEED_REACH = (FEEDS - 1) / 2 * FEED_STEP
SUPPLY = 0.63
SOLVE_TARGET = "make drop-solve LEVEL=epc_top"
WORDS = {3: "three", 4: "four", 5: "five", 6: "six", 7: "seven"}


def number(value):
    """A coordinate with two decimals, or three where the database grid needs them."""
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


def fitting_rows(die_height):
    core_height = die_height - 2 * CORE_MARGIN
    return int((core_height - GROUND_SHIFT - 2 * FEED_REACH) // PITCH) + 1


def offset_range(die_height, rows):
    """Lowest and highest offset that keep every feed point in the core, and the centred one."""
    span = PITCH * (rows - 1) + GROUND_SHIFT
    low = CORE_MARGIN + FEED_REACH
    high = die_height - CORE_MARGIN - FEED_REACH - span
    return low, high, (die_height - span) / 2


def columns(die_width, shift):
    east = die_width - CORE_MARGIN
    count = int((east - FIRST_COLUMN - GROUND_SHIFT) // PITCH) + 1
    return [FIRST_COLUMN + shift + PITCH * index for index in range(count)]


def feed_points(die_width, offset, rows):
    """Feed points of each rail, a list of five for each bump, row by row from the south."""
    points = {}
    for net, shift in (("VDD", 0.0), ("VSS", GROUND_SHIFT)):
        points[net] = []
        for row in range(rows):
            y = offset + shift + PITCH * row
            for x in columns(die_width, shift):
                points[net].append([(x, y - FEED_REACH + FEED_STEP * step) for step in range(FEEDS)])
    return points


def outside_core(points, die_width, die_height):
    east, north = die_width - CORE_MARGIN, die_height - CORE_MARGIN
    for net, bumps in points.items():
        for bump in bumps:
            for x, y in bump:
                if not (CORE_MARGIN - 1e-9 <= x <= east + 1e-9 and CORE_MARGIN - 1e-9 <= y <= north + 1e-9):
                    return net, x, y
    return None


def header(args, rows):
    command = "python3 scripts/bumps.py " + " ".join(shlex.quote(arg) for arg in sys.argv[1:])
    about = (f"Each rail has {rows} rows of bumps {PITCH:g} um apart in x and y, and the VSS array sits "
             f"{GROUND_SHIFT:g} um north-east of the VDD array. A bump's pad lands on its M9 strap over about "
             f"12 um, so each bump gives {WORDS.get(FEEDS, FEEDS)} feed points along the strap, {FEED_STEP:g} um apart, centred on "
             "the bump. The floorplan runs an M9 strap through every bump column and stops if a point misses "
             "one, and the sign-off configuration includes this file for the feed points of its drop analysis.")
    low, high, centred = offset_range(args.die[1], rows)
    if args.drop:
        tried = [centred + step for step in range(-int(centred - low + 1e-6), int(high - centred + 1e-6) + 1)]
        vdd, vss = args.drop
        offset = (f"The lowest VDD bump stands {number(args.offset)} um above the die's south edge. Of the offsets "
                  f"from {number(tried[0])} to {number(tried[-1])} um, 1 um apart, `{SOLVE_TARGET}` gave this one "
                  f"the lowest worst drop of both rails, VDD {vdd:.2f} mV and VSS {vss:.2f} mV "
                  f"({vdd / SUPPLY / 10:.2f}% and {vss / SUPPLY / 10:.2f}% of {SUPPLY:g} V). The solve only ranks the "
                  "offsets, and sign-off reads other figures with resistances of its own.")
    elif abs(args.offset - centred) < 1e-6:
        offset = f"The array is centred on the {number(args.die[0])} x {number(args.die[1])} um outline."
    else:
        offset = f"The lowest VDD bump stands {number(args.offset)} um above the die's south edge."
    lines = ["Bump positions of epc_top on M9, in um from the die's lower left corner, written by",
             "scripts/bumps.py:", "    " + command]
    lines += textwrap.wrap(about, 88) + textwrap.wrap(offset, 88)
    return "".join(f"# {line}\n" for line in lines)


def rail(net, bumps):
    lines = [f"sources.{net} = ["]
    for index, bump in enumerate(bumps):
        entries = ", ".join(f'["M9", {number(x)}, {number(y)}]' for x, y in bump)
        lines.append(f"    {entries}{',' if index < len(bumps) - 1 else ''}")
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the bump array of epc_top.")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--offset", type=float, required=True,
                        help="height of the lowest VDD bump above the die's south edge, um")
    parser.add_argument("--rows", type=int, help="rows of bumps a rail; default as many as the core holds")
    parser.add_argument("--drop", nargs=2, type=float, metavar=("VDD_MV", "VSS_MV"),
                        help="worst drop of each rail that the drop solve gave for the offset")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    width, height = args.die
    rows = args.rows or fitting_rows(height)
    points = feed_points(width, args.offset, rows)
    missed = outside_core(points, width, height)
    if missed:
        net, x, y = missed
        low, high, _ = offset_range(height, rows)
        reach = (f"{rows} rows stay inside at offsets from {number(low)} to {number(high)} um"
                 if high >= low else f"{rows} rows leave it at every offset")
        sys.exit(f"bumps: {net} feed point ({number(x)}, {number(y)}) lies outside the core; {reach}")

    with open(args.output, "w") as output:
        output.write(header(args, rows) + "\n[power]\n" + rail("VDD", points["VDD"]) + rail("VSS", points["VSS"]))
    print(f"bumps: {rows} rows, {len(points['VDD'])} bumps a rail, lowest VDD bump at {number(args.offset)} um "
          f"-> {args.output}")


if __name__ == "__main__":
    main()

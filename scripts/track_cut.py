#!/usr/bin/env python3
"""Signal wires that cross a horizontal cut of a routed DEF, per vertical layer.

    track_cut.py final.def --y 244 --x0 138.83 --x1 230.52 --layers M3 M5 M7

Each routed segment of a signal net on a listed layer that spans the cut's height within
the x range counts once; the figure is set beside the layer's tracks in the range.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--y", type=float, required=True, help="height of the cut, um")
    parser.add_argument("--x0", type=float, required=True)
    parser.add_argument("--x1", type=float, required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--pitch", nargs="*", default=[], help="LAYER=um, to print the tracks")
    args = parser.parse_args()

    units = None
    in_nets = False
    counts = {layer: 0 for layer in args.layers}
    nets = {layer: set() for layer in args.layers}
    net = None
    with open(args.def_file) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                cut, left, right = (round(value * units) for value in (args.y, args.x0, args.x1))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)", line)
            if not match or match.group(1) not in counts or "SHAPE" in line or "RECT" in line:
                continue
            points = POINT.findall(line)
            if len(points) != 2:
                continue
            (xa, ya), (xb, yb) = points
            if xb != "*" and xb != xa:
                continue
            x = int(xa)
            y0, y1 = sorted((int(ya), int(yb if yb != "*" else ya)))
            if left <= x <= right and y0 < cut < y1:
                counts[match.group(1)] += 1
                nets[match.group(1)].add(net)
    if units is None:
        sys.exit(f"track_cut: no units in {args.def_file}")

    pitches = dict(item.split("=") for item in args.pitch)
    width = args.x1 - args.x0
    total = 0
    tracks = 0
    print(f"cut at y = {args.y} um from x = {args.x0} to {args.x1} um ({width:.2f} um)")
    for layer in args.layers:
        line = f"  {layer}: {counts[layer]} wires of {len(nets[layer])} nets"
        if layer in pitches:
            layer_tracks = int(width / float(pitches[layer]))
            tracks += layer_tracks
            line += f" on {layer_tracks} tracks ({100 * counts[layer] / layer_tracks:.0f}%)"
        total += counts[layer]
        print(line)
    print(f"  all: {total} wires" + (f" on {tracks} tracks ({100 * total / tracks:.0f}%)" if tracks else ""))


if __name__ == "__main__":
    main()

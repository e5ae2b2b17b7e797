"""Places the spare-cell groups of a level: sites that cover every row, and legal places
for each group's cells around its site.

    python3 scripts/spare_sites.py IN.json OUT.tsv

IN.json (written by flow/spares.tcl, lengths in database units):
    rows      [[x0, y, x1, orient], ...] with the site width and row height beside them
    blocked   [[x0, y0, x1, y1], ...]: fixed cells, macros and hard blockages
    cells     [[name, master, width, clock], ...]: one group's cells, clock "" for gates
    near      {clock: [[x, y], ...]}: registers whose clock needs a spare flop of its own
    near_cell [name, master, width]: that flop; the clock is the key of near
    dense     [{"places": [[x, y], ...], "cells": [[name, master, width, clock], ...]}, ...]:
              a site within reach of one of the places holds these cells as well
    radius    a site covers the rows within this Manhattan distance of it

OUT.tsv: group, name, master, x, y, orient, clock; one line per placed cell.
"""

import json
import sys

import numpy as np


def free_rows(rows, blocked, row_height):
    """Each row's free intervals once the blocked boxes are taken out."""
    free = []
    boxes = np.array(blocked, dtype=np.int64).reshape(-1, 4)
    for x0, y, x1, orient in rows:
        hit = boxes[(boxes[:, 1] < y + row_height) & (boxes[:, 3] > y) & (boxes[:, 0] < x1) & (boxes[:, 2] > x0)]
        intervals = [[x0, x1]]
        for bx0, _, bx1, _ in sorted(hit.tolist()):
            kept = []
            for a, b in intervals:
                if bx1 <= a or bx0 >= b:
                    kept.append([a, b])
                    continue
                if bx0 > a:
                    kept.append([a, bx0])
                if bx1 < b:
                    kept.append([bx1, b])
            intervals = kept
        free.append({"x0": x0, "y": y, "orient": orient, "free": intervals})
    return free


def samples(free, row_height, row_step, x_step):
    """Points on the free rows, every row_step rows and x_step along them."""
    points = []
    for row in free:
        if (row["y"] // row_height) % row_step:
            continue
        y = row["y"] + row_height // 2
        for a, b in row["free"]:
            if b - a < x_step // 2:
                continue
            for x in range(a + x_step // 4, b, x_step):
                points.append((x, y))
            points.append((b - x_step // 4, y))
    return np.array(points, dtype=np.int64)


def cover(points, candidates, radius):
    """Greedy set cover of the points by diamonds of the radius centred on candidates."""
    covered = np.zeros(len(points), dtype=bool)
    sites = []
    reach = np.zeros((len(candidates), len(points)), dtype=bool)
    chunk = 1024
    for start in range(0, len(candidates), chunk):
        block = candidates[start:start + chunk]
        distance = np.abs(block[:, None, 0] - points[None, :, 0]) + np.abs(block[:, None, 1] - points[None, :, 1])
        reach[start:start + chunk] = distance <= radius
    if not reach.any(axis=0).all():
        sys.exit("spare_sites: a point of the rows is out of reach of every candidate site")
    while not covered.all():
        gain = reach[:, ~covered].sum(axis=1)
        best = int(np.argmax(gain))
        sites.append(tuple(candidates[best]))
        covered |= reach[best]
    return sites


def place(free, site_width, row_height, x, y, width, reach_rows):
    """Nearest legal place for a cell of the width around (x, y); the interval is taken."""
    best = None
    rows = sorted(range(len(free)), key=lambda index: abs(free[index]["y"] + row_height // 2 - y))
    for index in rows[:reach_rows]:
        row = free[index]
        dy = abs(row["y"] + row_height // 2 - y)
        for slot, (a, b) in enumerate(row["free"]):
            if b - a < width:
                continue
            want = min(max(x - width // 2, a), b - width)
            start = row["x0"] + -(-(want - row["x0"]) // site_width) * site_width
            if start + width > b:
                start -= site_width
            if start < a:
                continue
            cost = abs(start + width // 2 - x) + dy
            if best is None or cost < best[0]:
                best = (cost, index, slot, start)
    if best is None:
        return None
    _, index, slot, start = best
    row = free[index]
    a, b = row["free"][slot]
    pieces = [piece for piece in ([a, start], [start + width, b]) if piece[1] > piece[0]]
    row["free"][slot:slot + 1] = pieces
    return start, row["y"], row["orient"]


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        data = json.load(handle)
    row_height = data["row_height"]
    site_width = data["site_width"]
    free = free_rows(data["rows"], data["blocked"], row_height)
    points = samples(free, row_height, data["row_step"], data["x_step"])
    candidates = samples(free, row_height, 2 * data["row_step"], 2 * data["x_step"])
    sites = cover(points, candidates, data["radius"])

    # a site within reach of a listed register gets that clock's flop as well
    near = {clock: np.array(places, dtype=np.int64).reshape(-1, 2) for clock, places in data["near"].items()}
    dense = [{"places": np.array(extra["places"], dtype=np.int64).reshape(-1, 2), "cells": extra["cells"]}
             for extra in data.get("dense", [])]
    lines = []
    for group, (x, y) in enumerate(sorted(sites, key=lambda site: (-site[1], site[0]))):
        cells = [list(cell) for cell in data["cells"]]
        for clock, places in near.items():
            if len(places) and (np.abs(places[:, 0] - x) + np.abs(places[:, 1] - y)).min() <= data["radius"]:
                name, master, width = data["near_cell"]
                cells.append([name, master, width, clock])
        for extra in dense:
            if len(extra["places"]) and (np.abs(extra["places"][:, 0] - x) + np.abs(extra["places"][:, 1] - y)).min() <= data["radius"]:
                cells.extend(list(cell) for cell in extra["cells"])
        for name, master, width, clock in sorted(cells, key=lambda cell: -cell[2]):
            spot = place(free, site_width, row_height, x, y, width, 24)
            if spot is None:
                sys.exit(f"spare_sites: no room for {name} of group {group} near ({x}, {y})")
            lines.append(f"{group}\t{name}\t{master}\t{spot[0]}\t{spot[1]}\t{spot[2]}\t{clock}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_sites: {len(sites)} groups, {len(lines)} cells, {len(points)} points of the rows covered within {data['radius']}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Pick spare cells for a metal-only ECO so that the spare check still passes.

Spares of each requested type are taken nearest to the ECO's loads first. A candidate is
kept only if the map, with it and the spares picked before it counted as logic, still
meets the bound of every spare type, the demands and the clock domains of the spare
check, so the picks never leave a logic cell out of reach of an unused spare.

  eco_pick.py --map M --final F --lef L --bound 20 --at 61.2,88.0 --need SDFHx1_ASAP7_75t_R:2
"""

import argparse
import fnmatch
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import spare_check  # noqa: E402


class QuietReport(spare_check.Report):
    def say(self, text=""):
        self.lines.append(text)


def worst_distance(rows, final, sizes, points, master):
    targets = [spare_check.centre(final, sizes, row["instance"]) for row in rows
               if row["cell"] == master and not row["used"]]
    if not targets:
        return float("inf")
    distance, _ = spare_check.nearest(points, numpy.array(targets))
    return float(distance.max())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--map", required=True)
    parser.add_argument("--final", required=True, help="DEF of the released layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bound", type=float, required=True, help="Manhattan distance in um")
    parser.add_argument("--demand", action="append", default=[], help="as the spare check takes it")
    parser.add_argument("--near", action="append", default=[], help="as the spare check takes it")
    parser.add_argument("--at", required=True, help="X,Y in um: the centre of the ECO's loads")
    parser.add_argument("--need", action="append", required=True,
                        help="CELL:COUNT in the order of picking; CELL may hold '*' to take any flavour")
    parser.add_argument("--taken", action="append", default=[], help="spare that the ECO has taken already")
    parser.add_argument("--eco", default="picked", help="name put in the used column while picking")
    args = parser.parse_args()

    sizes = netlist.read_lef_sizes(args.lef)
    rows = spare_check.read_map(args.map, sizes)
    final = spare_check.Layout(args.final)
    x, y = (float(value) for value in args.at.split(","))
    for row in rows:
        if row["instance"] in args.taken:
            if row["used"]:
                sys.exit(f"eco_pick: {row['instance']} is taken by {row['used']} already")
            row["used"] = args.eco
    unknown = set(args.taken) - {row["instance"] for row in rows}
    if unknown:
        sys.exit(f"eco_pick: {sorted(unknown)[0]} is no spare of the map")

    # logic cells other than spares are placed once and for all
    spare_names = {row["instance"] for row in rows}
    fixed = spare_check.logic_cells(final, sizes, spare_names)
    fixed_points = numpy.array([spare_check.centre(final, sizes, name) for name in fixed])

    def passes():
        used = [row["instance"] for row in rows if row["used"]]
        logic = fixed + used
        points = numpy.vstack([fixed_points] + [numpy.array([spare_check.centre(final, sizes, name)]) for name in used])
        report = QuietReport()
        spare_check.check_bound(report, rows, final, sizes, args.bound, logic, points, spare_check.GRID)
        spare_check.check_demands(report, args.demand, rows, final, sizes, args.bound, logic, points,
                                  spare_check.re.compile(spare_check.DEMAND_CELLS))
        spare_check.check_domains(report, args.near, rows, final, sizes, args.bound, logic, points)
        return not report.failed, points

    ok, _ = passes()
    if not ok:
        sys.exit("eco_pick: the spare check fails on the map before any pick")

    picks = []
    for need in args.need:
        master, count = need.rsplit(":", 1)
        candidates = [row for row in rows if fnmatch.fnmatchcase(row["cell"], master) and not row["used"] and not row["tie"]]
        candidates.sort(key=lambda row: abs(row["x_um"] - x) + abs(row["y_um"] - y))
        for _ in range(int(count)):
            chosen = None
            closest = None
            for row in candidates:
                if row["used"]:
                    continue
                row["used"] = args.eco
                ok, points = passes()
                if ok:
                    chosen = row
                    break
                if closest is None:
                    closest = worst_distance(rows, final, sizes, points, row["cell"])
                row["used"] = None
            if chosen is None:
                sys.exit(f"eco_pick: no {master} spare keeps the spare check passing; the nearest leaves "
                         f"a logic cell {closest:.1f} um from an unused {master}, bound {args.bound:g} um")
            distance = abs(chosen["x_um"] - x) + abs(chosen["y_um"] - y)
            picks.append((chosen["instance"], chosen["cell"], chosen["group"], distance))

    # one line per pick for the patch: instance, cell, group, distance to the loads' centre
    for instance, master, group, distance in picks:
        print(f"{instance} {master} {group} {distance:.1f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Print the cell count and cell area of every module instance of a hierarchical netlist."""

import argparse
import collections
import glob
import re
import sys


def read_areas(patterns):
    areas = {}
    for pattern in patterns:
        for path in glob.glob(pattern):
            with open(path) as handle:
                for name, area in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", handle.read()):
                    areas.setdefault(name, float(area))
    return areas


def parse(text):
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//.*", "", text), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        instances = []
        for statement in body.split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
            if found and found.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                instances.append((found.group(1), found.group(2)))
        modules[name] = instances
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--liberty", nargs="*", default=["build/kit/lib/ss/*.lib", "build/kit/lib/macro/*.lib"])
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = parse(handle.read())
    areas = read_areas(args.liberty)
    if args.top not in modules:
        sys.exit(f"cell_count: no module {args.top} in {args.netlist}")

    totals = {}

    def total(module):
        if module not in totals:
            count, area = 0, 0.0
            for cell, _ in modules[module]:
                if cell in modules:
                    below = total(cell)
                    count, area = count + below[0], area + below[1]
                else:
                    count, area = count + 1, area + areas.get(cell, 0.0)
            totals[module] = (count, area)
        return totals[module]

    print(f"{'cells':>8}  {'area um2':>10}  instance (module)")

    def show(module, path, depth):
        count, area = total(module)
        print(f"{count:8d}  {area:10.1f}  {'  ' * depth}{path} ({module})")
        if depth + 1 >= args.depth:
            return
        children = collections.OrderedDict()
        for cell, name in modules[module]:
            if cell in modules:
                children[name.lstrip("\\")] = cell
        groups = collections.defaultdict(list)
        for name, cell in children.items():
            groups[(re.sub(r"\[\d+\]", "[*]", name), cell)].append(name)
        for (name, cell), names in sorted(groups.items(), key=lambda item: -total(item[0][1])[0] * len(item[1])):
            if len(names) > 1:
                count, area = total(cell)
                print(f"{count * len(names):8d}  {area * len(names):10.1f}  {'  ' * (depth + 1)}{name} ({cell}) x {len(names)}")
            else:
                show(cell, name, depth + 1)

    show(args.top, args.top, 0)


if __name__ == "__main__":
    main()

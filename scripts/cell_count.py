#!/usr/bin/env python3
"""Print the cell count of every module instance of a hierarchical netlist."""

import argparse
import collections
import re
import sys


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
    parser.add_argument("--depth", type=int, default=3)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = parse(handle.read())
    if args.top not in modules:
        sys.exit(f"cell_count: no module {args.top} in {args.netlist}")

    totals = {}

    def total(module):
        if module not in totals:
            totals[module] = sum(total(cell) if cell in modules else 1 for cell, _ in modules[module])
        return totals[module]

    print(f"{'cells':>8}  {'own':>8}  instance (module)")

    def show(module, path, depth):
        own = sum(1 for cell, _ in modules[module] if cell not in modules)
        print(f"{total(module):8d}  {own:8d}  {'  ' * depth}{path} ({module})")
        if depth + 1 >= args.depth:
            return
        children = collections.OrderedDict()
        for cell, name in modules[module]:
            if cell in modules:
                children[name.lstrip("\\")] = cell
        for name, cell in sorted(children.items(), key=lambda item: -total(item[1])):
            show(cell, name, depth + 1)

    show(args.top, args.top, 0)


if __name__ == "__main__":
    main()

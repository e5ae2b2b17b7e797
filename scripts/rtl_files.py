#!/usr/bin/env python3
"""List the RTL files of one level, packages first, from the modules found in rtl/.

Every file holds one module (or package) named as the file. A module named by --blackbox
keeps its own file, which declares it, but none of the modules below it.
"""

import argparse
import os
import re
import sys

KEYWORDS = {"module", "if", "else", "for", "case", "begin", "end", "assign", "always", "always_ff",
            "always_comb", "logic", "wire", "input", "output", "inout", "generate", "function", "task",
            "return", "localparam", "parameter", "typedef", "import", "assert", "property"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    units = {}
    for name in sorted(os.listdir(args.rtl)):
        if name.endswith(".sv"):
            path = os.path.join(args.rtl, name)
            with open(path) as handle:
                text = re.sub(r"/\*.*?\*/", "", re.sub(r"//.*", "", handle.read()), flags=re.S)
            units[name[:-3]] = (path, text)

    packages = [unit for unit, (_, text) in units.items() if re.search(r"^\s*package\s+" + unit + r"\b", text, re.M)]
    if args.top not in units:
        sys.exit(f"rtl_files: no {args.top}.sv in {args.rtl}")

    needed = []
    pending = [args.top]
    while pending:
        unit = pending.pop(0)
        if unit in needed:
            continue
        needed.append(unit)
        if unit in args.blackbox and unit != args.top:
            continue
        text = units[unit][1]
        for word in re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M):
            if word in units and word not in KEYWORDS and word not in packages:
                pending.append(word)
        for package in packages:
            if re.search(r"\b" + package + r"::", text) and package not in needed:
                needed.append(package)

    ordered = [units[unit][0] for unit in packages if unit in needed]
    ordered += sorted(units[unit][0] for unit in needed if unit not in packages)
    text = "\n".join(ordered) + "\n"
    if args.output:
        if os.path.exists(args.output) and open(args.output).read() == text:
            return
        os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Count the instances of each threshold flavour in a netlist or DEF.

Exits 1 when any SLVT (or SRAM-flavour) standard cell is found, because the
technology view holds RVT and LVT cells only.
"""

import argparse
import collections
import gzip
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
BARRED = ("SLVT", "SRAM")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def verilog_cells(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\S+?)\s*[#(;]", text))
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match.group(1) not in KEYWORDS and match.group(1) not in modules:
            yield match.group(1), match.group(2)


def def_cells(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
            yield match.group(2), match.group(1)


def classify(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    if match:
        return FLAVOURS.get(match.group(1), "other")
    return "macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="structural Verilog or DEF, plain or .gz")
    parser.add_argument("--list", type=int, default=10, help="barred instances to print")
    args = parser.parse_args()

    with open_text(args.netlist) as handle:
        text = handle.read()
    is_def = re.search(r"^DESIGN\s+\S+\s*;", text, re.M) is not None
    cells = list(def_cells(text) if is_def else verilog_cells(text))
    if not cells:
        print(f"vt_report: no instances found in {args.netlist}")
        return 1

    counts = collections.Counter(classify(cell) for cell, _ in cells)
    macros = collections.Counter(cell for cell, _ in cells if classify(cell) == "macro")
    standard = sum(counts[name] for name in FLAVOURS.values())
    print(f"{'flavour':10} {'instances':>10} {'share':>8}")
    for name in FLAVOURS.values():
        share = 100.0 * counts[name] / standard if standard else 0.0
        print(f"{name:10} {counts[name]:10d} {share:7.2f}%")
    for cell, count in sorted(macros.items()):
        print(f"{cell:10} {count:10d} {'macro':>8}")

    barred = [(cell, name) for cell, name in cells if classify(cell) in BARRED]
    if barred:
        for cell, name in barred[:args.list]:
            print(f"barred: {name} ({cell})")
        print(f"FAIL: {len(barred)} instance(s) outside the RVT and LVT view")
        return 1
    print("PASS: no SLVT instance")
    return 0


if __name__ == "__main__":
    sys.exit(main())

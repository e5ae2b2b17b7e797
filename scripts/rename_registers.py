#!/usr/bin/env python3
"""Copy a netlist with some flop instances renamed, for an equivalence check.

  rename_registers.py NETLIST [MAP] -o OUT

MAP holds one instance and its new name a line, separated by a tab. Every instance of the
map must be found exactly once, and no new name may be taken already.
"""

import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("map", nargs="?")
    parser.add_argument("-o", dest="out", required=True)
    args = parser.parse_args()

    renames = {}
    if args.map:
        with open(args.map) as handle:
            for line in handle:
                if line.strip():
                    old, new = line.rstrip("\n").split("\t")
                    renames[old] = new
    with open(args.netlist) as handle:
        text = handle.read()

    for old, new in renames.items():
        if re.search(rf"(?m)^\s*\w+\s+{re.escape(escaped(new).strip())}\s*\(", text):
            sys.exit(f"rename_registers: {new} is in {args.netlist} already")
        pattern = re.compile(rf"(?m)^(\s*\w+\s+){re.escape(escaped(old).strip())}(\s*\()")
        text, count = pattern.subn(lambda match: match.group(1) + escaped(new) + match.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f"rename_registers: {old} is found {count} times in {args.netlist}")
        print(f"rename_registers: {old} is {new}")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

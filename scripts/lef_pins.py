#!/usr/bin/env python3
"""Outline and pins of a block's LEF abstract, as a table to keep or to compare.

    lef_pins.py table BLOCK.lef -o TABLE     write the table
    lef_pins.py compare BLOCK.lef TABLE      fail where the LEF differs from the table
"""

import argparse
import sys


def read_lef(path):
    lines = []
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = words[1]
            elif key == "SIZE" and macro and pin is None:
                lines.append(f"size {macro} {words[1]} {words[3]}")
            elif key == "PIN":
                pin = words[1]
                layer = None
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is None:
                continue
            elif key in ("DIRECTION", "USE"):
                lines.append(f"pin {pin} {key.lower()} {words[1]}")
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                lines.append(f"pin {pin} rect {layer} " + " ".join(words[1:5]))
    if not lines or not lines[0].startswith("size "):
        sys.exit(f"lef_pins: no outline in {path}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["table", "compare"])
    parser.add_argument("lef")
    parser.add_argument("table", nargs="?")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    lines = read_lef(args.lef)

    if args.action == "table":
        text = (f"# Outline and pins of {lines[0].split()[1]}, written by scripts/lef_pins.py table from\n"
                f"# the LEF abstract of its released layout. Regenerate only with a new interface.\n")
        text += "\n".join(lines) + "\n"
        with open(args.output, "w") as handle:
            handle.write(text)
        return

    if not args.table:
        sys.exit("lef_pins: compare needs the table")
    with open(args.table) as handle:
        kept = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    missing = sorted(set(kept) - set(lines))
    extra = sorted(set(lines) - set(kept))
    if not missing and not extra and len(kept) == len(lines):
        names = {line.split()[1] for line in lines if line.startswith("pin ")}
        print(f"lef_pins: {args.lef} has the outline and the {len(names)} pins of {args.table}")
        return
    for line in missing[:10]:
        print(f"lef_pins: only in {args.table}: {line}")
    for line in extra[:10]:
        print(f"lef_pins: only in {args.lef}: {line}")
    changed = sorted({line.split()[1] for line in missing + extra})
    sys.exit(f"lef_pins: {args.lef} differs from {args.table} in {len(missing) + len(extra)} lines "
             f"({', '.join(changed[:5])}{' and more' if len(changed) > 5 else ''})")


if __name__ == "__main__":
    main()

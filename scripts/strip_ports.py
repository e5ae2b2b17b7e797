#!/usr/bin/env python3
"""Copy a Verilog netlist with some ports of its top module turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"strip_ports: {args.top} has no port {port}")
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    end = text.find("endmodule", header.start())
    body = text[header.start():end]
    for port in args.port:
        body, count = re.subn(
            rf"^(\s*)(?:input|output|inout)(\s*\[[^\]]+\])?\s+{re.escape(port)}\s*;",
            lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
            body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no declaration of {port} in {args.top}")
    text = text[:header.start()] + body + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

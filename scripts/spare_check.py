#!/usr/bin/env python3
"""Spare cells of a finished level against the spare map that its place stage wrote.

Spares are read from the map, never picked by their names. The demand and domain
patterns are matched against whole component names without DEF escapes. '*' stands for
any run of characters and '#' for a decimal index that names the unit. '#/N' takes the
index divided by N, for the bits of a packed vector register (the bits of ctx_written[k]
are ctx_written[8k] to ctx_written[8k+7]). Several patterns of one demand are joined by
commas, and their indices name the same units. Other characters stand for themselves.

  --demand 'context:1:u_match.g_context[#].*,u_match.ctx_valid[#]*,u_match.ctx_age[#/8]*'
  --near 'clk_ring:u_ring_node.*'
"""

import argparse
import collections
import os
import re
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

MAP_COLUMNS = ["instance", "cell", "group", "x_um", "y_um", "orient", "inputs", "used"]
PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
TIE_CLASSES = {"CORE TIEHIGH": "hi", "CORE TIELOW": "lo"}
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
DEMAND_CELLS = r"(NAND2|NOR2)x"
CHAIN_PORTS = "scan_out*"
SLACK_LIMIT = 100.0
GRID = 4

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", re.M)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
NET = re.compile(r"^\s*-\s+(\S+)((?:\s+\(\s*[^\s()]+\s+[^\s()]+\s*\))*)", re.M)
CONNECTION = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)\s*\)")


class Failure(Exception):
    pass


def section(text, name, path):
    start = re.search(rf"(?:^|\n)[ \t]*{name}[ \t]+(\d+)[ \t]*;", text)
    end = text.find(f"END {name}", start.end()) if start else -1
    while end > 0 and text[text.rfind("\n", 0, end) + 1:end].strip():
        end = text.find(f"END {name}", end + 1)
    if end < 0:
        raise Failure(f"{path} has no {name} section")
    return int(start.group(1)), text[start.end():end]


class Layout:
    """Components and net connections of one DEF, with names unescaped."""

    def __init__(self, path, nets=True):
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
        self.path = path
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise Failure(f"{path} has no UNITS or DIEAREA")
        self.units = int(units.group(1))
        self.die = [int(value) / self.units for value in die.groups()]

        count, body = section(text, "COMPONENTS", path)
        self.components = {}
        unplaced = []
        for match in COMPONENT.finditer(body):
            name = match.group(1).replace("\\", "")
            place = PLACEMENT.search(match.group(3))
            if place is None:
                unplaced.append(name)
                continue
            self.components[name] = (match.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
        if len(self.components) + len(unplaced) != count:
            raise Failure(f"{path}: read {len(self.components) + len(unplaced)} of {count} components")
        if unplaced:
            raise Failure(f"{path}: {len(unplaced)} unplaced component(s), first {unplaced[0]}")

        self.nets = {}
        self.pin_net = {}
        if nets:
            count, body = section(text, "NETS", path)
            for match in NET.finditer(body):
                name = match.group(1).replace("\\", "")
                connections = [(owner.replace("\\", ""), pin.replace("\\", ""))
                               for owner, pin in CONNECTION.findall(match.group(2))]
                self.nets[name] = connections
                for connection in connections:
                    self.pin_net[connection] = name
            if len(self.nets) != count:
                raise Failure(f"{path}: read {len(self.nets)} of {count} nets")
            strangers = {owner for owner, _ in self.pin_net if owner != "PIN"} - self.components.keys()
            if strangers:
                raise Failure(f"{path}: nets name {len(strangers)} unknown component(s), first {min(strangers)}")


def read_map(path, sizes):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != MAP_COLUMNS:
                    raise Failure(f"{path}:{number}: header is not {' '.join(MAP_COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            row = dict(zip(header, fields))
            row["instance"] = row["instance"].replace("\\", "")
            try:
                row["x_um"] = float(row["x_um"])
                row["y_um"] = float(row["y_um"])
                row["inputs"] = parse_inputs(row["inputs"])
            except ValueError as error:
                raise Failure(f"{path}:{number}: {error}")
            if row["cell"] not in sizes:
                raise Failure(f"{path}:{number}: no LEF for {row['cell']}")
            row["used"] = None if row["used"] == "-" else row["used"]
            row["orient"] = ORIENTS.get(row["orient"], row["orient"])
            if row["orient"] not in ORIENTS.values():
                raise Failure(f"{path}:{number}: orientation {row['orient']} is unknown")
            row["tie"] = TIE_CLASSES.get(sizes[row["cell"]]["class"])
            row["flop"] = "CLK" in row["inputs"]
            rows.append(row)
    if header is None or not rows:
        raise Failure(f"{path} holds no spare rows")
    names = collections.Counter(row["instance"] for row in rows)
    twice = [name for name, count in names.items() if count > 1]
    if twice:
        raise Failure(f"{path}: {twice[0]} is listed {names[twice[0]]} times")
    return rows


def parse_inputs(text):
    if text == "-":
        return {}
    inputs = {}
    for pair in text.split(";"):
        pin, equals, net = pair.partition("=")
        if not equals or not pin or not net:
            raise ValueError(f"input '{pair}' is not PIN=NET")
        inputs[pin] = net.replace("\\", "")
    return inputs


def glob(pattern):
    """Regular expression of one pattern, and the divisor of its unit index."""
    parts = []
    divisor = None
    position = 0
    while position < len(pattern):
        character = pattern[position]
        if character == "*":
            parts.append(".*?")
        elif character == "#":
            if divisor is not None:
                raise Failure(f"pattern {pattern} has more than one '#'")
            divisor = 1
            step = re.match(r"/(\d+)", pattern[position + 1:])
            if step:
                divisor = int(step.group(1))
                position += len(step.group(0))
            parts.append(r"(\d+)")
        else:
            parts.append(re.escape(character))
        position += 1
    if divisor == 0:
        raise Failure(f"pattern {pattern} divides by zero")
    return re.compile("".join(parts) + "$"), divisor


class Report:
    def __init__(self):
        self.lines = []
        self.failed = []

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def verdict(self, part, problems):
        if problems:
            self.failed.append(part)
            self.say(f"{part}: FAIL, {problems} problem(s)")
        else:
            self.say(f"{part}: PASS")
        self.say()


def centre(layout, sizes, name):
    master, x, y, orient = layout.components[name]
    width, height = sizes[master]["width"], sizes[master]["height"]
    if orient in ROTATED:
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


def nearest(points, targets, chunk=4096):
    """Manhattan distance from each point to the nearest target, and that target's index."""
    distance = numpy.empty(len(points))
    index = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        span = (numpy.abs(block[:, None, 0] - targets[None, :, 0])
                + numpy.abs(block[:, None, 1] - targets[None, :, 1]))
        index[start:start + chunk] = span.argmin(axis=1)
        distance[start:start + chunk] = span.min(axis=1)
    return distance, index


def check_kept(report, rows, layouts):
    report.say("== kept: spare cells against the place stage and the finished layout")
    problems = 0
    for label, layout in layouts:
        moved = 0
        for row in rows:
            placed = layout.components.get(row["instance"])
            where = (row["cell"], round(row["x_um"] * layout.units), round(row["y_um"] * layout.units), row["orient"])
            if placed is None:
                report.say(f"  {label}: {row['instance']} is missing")
                moved += 1
            elif placed != where:
                report.say(f"  {label}: {row['instance']} is {placed[0]} at ({placed[1] / layout.units:.3f}, "
                           f"{placed[2] / layout.units:.3f}) {placed[3]}, the map has {row['cell']} at "
                           f"({row['x_um']:.3f}, {row['y_um']:.3f}) {row['orient']}")
                moved += 1
        report.say(f"  {label}: {len(rows) - moved} of {len(rows)} rows in place ({layout.path})")
        problems += moved
    report.verdict("kept", problems)


def tie_nets(layout, rows, pins):
    """Nets driven by a tie cell of the map, with the polarity of that cell."""
    ties = {}
    for row in rows:
        if row["tie"] is None or row["instance"] not in layout.components:
            continue
        for pin, direction in pins[row["cell"]].items():
            net = layout.pin_net.get((row["instance"], pin))
            if direction == "output" and net is not None:
                ties[net] = (row["instance"], row["tie"])
    return ties


def driven(layout, net, pins):
    for owner, pin in layout.nets.get(net, []):
        if owner == "PIN" or pins.get(layout.components[owner][0], {}).get(pin) == "output":
            return True
    return False


def chain_loads(layout, net, pins, spare_names, chain_ports, seen=None):
    """Loads of a net that are not scan inputs or chain ports, looking through buffers."""
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    wrong = []
    for owner, pin in layout.nets.get(net, []):
        if owner == "PIN":
            if not chain_ports.match(pin):
                wrong.append(f"port {pin}")
            continue
        cell_pins = pins.get(layout.components[owner][0], {})
        if cell_pins.get(pin) != "input" or pin == "SI":
            continue
        inputs = [name for name, kind in cell_pins.items() if kind == "input"]
        outputs = [name for name, kind in cell_pins.items() if kind == "output"]
        if owner not in spare_names and len(inputs) == 1 and len(outputs) == 1:
            onward = layout.pin_net.get((owner, outputs[0]))
            if onward is not None:
                wrong.extend(chain_loads(layout, onward, pins, spare_names, chain_ports, seen))
            continue
        wrong.append(f"{owner}/{pin}")
    return wrong


def check_tied(report, rows, start, final, pins, chain_ports):
    report.say("== tied and open: unused spares in the finished layout")
    created = tie_nets(start, rows, pins)
    finished = tie_nets(final, rows, pins)
    spare_names = {row["instance"] for row in rows}
    problems = []
    checked = collections.Counter()
    for row in rows:
        if row["used"] or row["tie"] or row["instance"] not in final.components:
            continue
        name = row["instance"]
        cell_pins = pins[row["cell"]]
        checked["flops" if row["flop"] else "gates"] += 1

        for pin, direction in sorted(cell_pins.items()):
            if direction == "input" and not driven(final, final.pin_net.get((name, pin)), pins):
                problems.append(f"{name}/{pin} is floating")

        for pin, net in sorted(row["inputs"].items()):
            if cell_pins.get(pin) != "input":
                problems.append(f"{name}: the map names {pin}, which is no input of {row['cell']}")
                continue
            tied = net in created or net in finished
            if not tied:
                if not row["flop"] or pin == "D":
                    problems.append(f"{name}/{pin}: the map's net {net} is driven by no tie cell of the map")
                continue
            now = final.pin_net.get((name, pin))
            if now != net:
                problems.append(f"{name}/{pin} is on {now or 'no net'}, the map ties it to {net}")
            elif net not in finished:
                problems.append(f"{name}/{pin}: {net} is driven by no tie cell of the map")
            elif net in created and created[net][1] != finished[net][1]:
                problems.append(f"{name}/{pin}: {net} is tied {finished[net][1]} by {finished[net][0]}, "
                                f"it was tied {created[net][1]}")
            checked["tied pins"] += 1

        for pin, direction in sorted(cell_pins.items()):
            if direction != "output":
                continue
            net = final.pin_net.get((name, pin))
            if net is None:
                continue
            if row["flop"]:
                wrong = chain_loads(final, net, pins, spare_names, chain_ports)
            else:
                wrong = [f"{owner}/{load}" for owner, load in final.nets.get(net, []) if (owner, load) != (name, pin)]
            for load in wrong:
                problems.append(f"{name}/{pin} drives {load}")

    for problem in problems:
        report.say(f"  {problem}")
    report.say(f"  {checked['gates']} unused gates and {checked['flops']} unused flops, "
               f"{checked['tied pins']} tied pins, {len(finished)} tie nets driven by the map's tie cells")
    if checked["gates"] + checked["flops"] == 0:
        problems.append("no unused spare")
        report.say("  the map holds no unused spare")
    report.verdict("tied and open", len(problems))


def logic_cells(final, sizes, unused):
    names = []
    unknown = set()
    for name, (master, _, _, _) in final.components.items():
        size = sizes.get(master)
        if size is None:
            unknown.add(master)
            continue
        kind = size["class"]
        if not kind.startswith("CORE") or kind in PHYSICAL_ONLY:
            continue
        if name not in unused:
            names.append(name)
    if unknown:
        raise Failure(f"no LEF size for {sorted(unknown)[:5]}")
    return names


def region_counts(final, points, grid):
    x0, y0, x1, y1 = final.die
    columns = numpy.clip(((points[:, 0] - x0) / (x1 - x0) * grid).astype(int), 0, grid - 1)
    rows = numpy.clip(((points[:, 1] - y0) / (y1 - y0) * grid).astype(int), 0, grid - 1)
    counts = numpy.zeros((grid, grid), dtype=int)
    numpy.add.at(counts, (rows, columns), 1)
    return counts


def say_regions(report, final, counts, grid):
    x0, y0, x1, y1 = final.die
    report.say(f"  by region, {grid} by {grid} cells of {(x1 - x0) / grid:.1f} x {(y1 - y0) / grid:.1f} um, "
               f"north row first")
    for row in reversed(range(grid)):
        report.say("    " + "".join(f"{counts[row, column]:>7}" for column in range(grid)))


def check_bound(report, rows, final, sizes, bound, logic, points, grid):
    report.say(f"== bound: every logic cell within {bound:g} um of an unused spare of each type")
    by_type = collections.defaultdict(list)
    for row in rows:
        if not row["used"]:
            by_type[row["cell"]].append(row["instance"])
    problems = 0
    uncovered = numpy.zeros(len(logic), dtype=bool)
    report.say(f"  {len(logic)} logic cells")
    report.say(f"  {'type':<26}{'spares':>7}{'worst um':>10}{'over':>8}  worst cell")
    for master, names in sorted(by_type.items()):
        targets = numpy.array([centre(final, sizes, name) for name in names])
        distance, _ = nearest(points, targets)
        worst = int(distance.argmax())
        over = distance > bound
        uncovered |= over
        report.say(f"  {master:<26}{len(names):>7}{distance[worst]:>10.2f}{int(over.sum()):>8}  {logic[worst]}")
        if over.any():
            problems += 1
    if not by_type:
        report.say("  no unused spare")
        problems += 1
    if uncovered.any():
        report.say(f"  {int(uncovered.sum())} logic cells lack a spare of at least one type")
        say_regions(report, final, region_counts(final, points[uncovered], grid), grid)
    report.verdict("bound", problems)


def match_units(slots, eligible):
    """Spares for each slot of each unit; slots are (unit, copy), eligible[unit] lists spares."""
    owner = {}

    def augment(slot, visited):
        for spare in eligible[slot[0]]:
            if spare in visited:
                continue
            visited.add(spare)
            if spare not in owner or augment(owner[spare], visited):
                owner[spare] = slot
                return True
        return False

    unmatched = [slot for slot in slots if not augment(slot, set())]
    return owner, unmatched


def check_demands(report, demands, rows, final, sizes, bound, logic, points, demand_cells):
    report.say(f"== demands: spares of the two-input types within {bound:g} um of every unit")
    problems = 0
    types = collections.defaultdict(list)
    for row in rows:
        if not row["used"] and demand_cells.match(row["cell"]):
            types[row["cell"]].append(row["instance"])
    if demands and not types:
        report.say(f"  no unused spare matches {demand_cells.pattern}")
        problems += 1
    for text in demands:
        try:
            name, count, patterns = text.split(":", 2)
            count = int(count)
        except ValueError:
            raise Failure(f"demand '{text}' is not NAME:COUNT:PATTERN")
        compiled = [glob(pattern) for pattern in patterns.split(",")]
        if any(divisor is None for _, divisor in compiled):
            raise Failure(f"demand {name}: every pattern needs a '#' unit index")
        units = collections.defaultdict(list)
        for position, cell in enumerate(logic):
            for expression, divisor in compiled:
                found = expression.match(cell)
                if found:
                    units[int(found.group(1)) // divisor].append(position)
                    break
        if not units:
            report.say(f"  {name}: no logic cell matches {patterns}")
            problems += 1
            continue
        cells = sum(len(members) for members in units.values())
        report.say(f"  {name}: {len(units)} units of {cells} cells, {count} spare(s) each")
        for master, names in sorted(types.items()):
            targets = numpy.array([centre(final, sizes, spare) for spare in names])
            eligible = {}
            for unit, members in units.items():
                block = points[members]
                span = (numpy.abs(block[:, None, 0] - targets[None, :, 0])
                        + numpy.abs(block[:, None, 1] - targets[None, :, 1])).min(axis=0)
                eligible[unit] = [int(index) for index in numpy.flatnonzero(span <= bound)]
            slots = [(unit, copy) for unit in sorted(units) for copy in range(count)]
            owner, unmatched = match_units(slots, eligible)
            if unmatched:
                short = sorted({unit for unit, _ in unmatched})
                report.say(f"    {master:<24} not met: {len(unmatched)} of {len(slots)} short, "
                           f"units {', '.join(str(unit) for unit in short[:12])}"
                           f"{' ...' if len(short) > 12 else ''} ({len(names)} spares)")
                problems += 1
            else:
                reach = min(len(spares) for spares in eligible.values())
                report.say(f"    {master:<24} met: {len(slots)} of {len(names)} spares taken, "
                           f"fewest in reach of a unit {reach}")
    if not demands:
        report.say("  no demand given")
    report.verdict("demands", problems)


def check_domains(report, nears, rows, final, sizes, bound, logic, points):
    report.say(f"== domains: cells within {bound:g} um of an unused spare flop on their clock")
    problems = 0
    for text in nears:
        clock, colon, pattern = text.partition(":")
        if not colon or not pattern:
            raise Failure(f"near '{text}' is not CLOCK:PATTERN")
        expression, _ = glob(pattern)
        flops = [row["instance"] for row in rows
                 if row["flop"] and not row["used"] and row["inputs"].get("CLK") == clock]
        members = [position for position, cell in enumerate(logic) if expression.match(cell)]
        if not flops or not members:
            report.say(f"  {clock}: {len(flops)} spare flops, {len(members)} cells match {pattern}")
            problems += 1
            continue
        targets = numpy.array([centre(final, sizes, name) for name in flops])
        distance, index = nearest(points[members], targets)
        worst = int(distance.argmax())
        over = int((distance > bound).sum())
        report.say(f"  {clock}: {len(members)} cells of {pattern}, {len(flops)} spare flops, worst "
                   f"{distance[worst]:.2f} um at {logic[members[worst]]} (to {flops[index[worst]]})"
                   f"{f', {over} over the bound' if over else ''}")
        if over:
            problems += 1
    if not nears:
        report.say("  no domain given")
    report.verdict("domains", problems)


ENDS_ROW = re.compile(r"^(\S+)\s+\((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)$")
ENDS_OTHER = re.compile(r"^(max_delay/setup group \S+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+"
                        r"|No paths found\.|)$")


def check_ends(report, path, final, sizes, pins, slack_limit, grid):
    report.say(f"== slack: register data pins under {slack_limit:g} ps of setup slack")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    slack = {}
    groups = 0
    empty = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            row = ENDS_ROW.match(line)
            if row:
                endpoint, master = row.group(1), row.group(2)
                value = float(row.group(5))
                if endpoint not in slack or value < slack[endpoint][1]:
                    slack[endpoint] = (master, value)
            elif ENDS_OTHER.match(line):
                groups += line.startswith("max_delay/setup group")
                empty = empty or line == "No paths found."
            else:
                raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
    if groups == 0 and not empty:
        raise Failure(f"{path} holds no setup group")

    by_unit = collections.Counter()
    places = []
    others = 0
    for endpoint, (master, value) in slack.items():
        if value >= slack_limit:
            continue
        instance, _, pin = endpoint.replace("\\", "").rpartition("/")
        if not instance or pin != "D" or "CLK" not in pins.get(master, {}):
            others += 1
            continue
        if instance not in final.components:
            raise Failure(f"{path}: {instance} is not in {final.path}")
        unit = instance.split(".", 1)[0] if "." in instance and not instance.startswith("_") else "other"
        by_unit[unit] += 1
        places.append(centre(final, sizes, instance))

    report.say(f"  {len(slack)} endpoints in {groups} group(s) of {path}")
    report.say(f"  {len(places)} register data pins under {slack_limit:g} ps, {others} other endpoints")
    for unit, count in by_unit.most_common():
        report.say(f"    {unit:<24}{count:>7}")
    if places:
        say_regions(report, final, region_counts(final, numpy.array(places), grid), grid)
    report.verdict("slack", 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0], epilog="\n".join(__doc__.splitlines()[2:]),
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--map", required=True, help="spare map of the place stage or of an ECO")
    parser.add_argument("--start", required=True, help="DEF of the stage that made the spares")
    parser.add_argument("--final", required=True, help="DEF of the finished layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--bound", type=float, required=True, help="Manhattan distance in um")
    parser.add_argument("--demand", action="append", default=[], help="NAME:COUNT:PATTERN[,PATTERN...]")
    parser.add_argument("--near", action="append", default=[], help="CLOCK:PATTERN")
    parser.add_argument("--ends", required=True, help="setup endpoint report in the format 'end'")
    parser.add_argument("--report", help="text file of the results")
    parser.add_argument("--demand-cells", default=DEMAND_CELLS, help="spare types the demands are met with")
    parser.add_argument("--chain-ports", default=CHAIN_PORTS, help="ports a spare flop may drive")
    parser.add_argument("--slack-limit", type=float, default=SLACK_LIMIT, help="setup slack in ps")
    parser.add_argument("--grid", type=int, default=GRID, help="regions along each side of the die")
    args = parser.parse_args()

    report = Report()
    begin = time.time()
    report.say(f"spare_check: {args.level}, map {args.map}, bound {args.bound:g} um")
    report.say()
    try:
        missing = [path for path in args.lef if not os.path.isfile(path)]
        if missing:
            raise Failure(f"{missing[0]} is missing")
        sizes = netlist.read_lef_sizes(args.lef)
        pins = netlist.read_lef_pins(args.lef)
        rows = read_map(args.map, sizes)
        start = Layout(args.start)
        final = Layout(args.final)
        tied = sum(1 for row in rows if row["tie"])
        used = sum(1 for row in rows if row["used"])
        flops = sum(1 for row in rows if row["flop"])
        report.say(f"{len(rows)} spare rows in {len({row['group'] for row in rows})} groups: {flops} flops, "
                   f"{tied} tie cells, {len(rows) - flops - tied} gates, {used} used")
        report.say()

        check_kept(report, rows, [("start", start), ("final", final)])
        check_tied(report, rows, start, final, pins, glob(args.chain_ports)[0])
        unused = {row["instance"] for row in rows if not row["used"]}
        logic = logic_cells(final, sizes, unused)
        points = numpy.array([centre(final, sizes, name) for name in logic])
        check_bound(report, rows, final, sizes, args.bound, logic, points, args.grid)
        check_demands(report, args.demand, rows, final, sizes, args.bound, logic, points,
                      re.compile(args.demand_cells))
        check_domains(report, args.near, rows, final, sizes, args.bound, logic, points)
        check_ends(report, args.ends, final, sizes, pins, args.slack_limit, args.grid)
    except Failure as error:
        report.say(f"spare_check: FAIL, {error}")
        report.failed.append("run")

    report.say(f"took {time.time() - begin:.1f} s")
    if report.failed:
        report.say(f"spare_check: FAIL ({', '.join(report.failed)})")
    else:
        report.say("spare_check: PASS")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(report.lines) + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Gate of the layout flow on the newest stage of one level, as CI runs it after the flow.

An unconstrained endpoint, an unclocked register, a constraint that matches nothing, an
illegal macro or placement, an unconnected supply and an unrouted or open net always
fail. A router DRC violation, negative slack and a level that does not route yet fail
unless tb/pending lists them as gate/LEVEL/CHECK, and a row of the level under which
nothing fails fails too.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

STAGES = ["floorplan", "place", "cts", "route", "final"]
ROUTED = ("route", "final")
ORDER = ["route", "inputs", "session", "sdc", "unconstrained", "unclocked", "check_setup", "macros",
         "placement", "supply", "unrouted", "drc"]
SLACK = re.compile(r"^(setup|hold)_\w+$")
NO_PATH = 1e20


def may_stay_open(name):
    return name in ("route", "drc") or bool(SLACK.match(name))


def current(out, stamp, output):
    """A stage's output is current when it is newer than the stamp of the stage's inputs
    and every file that the stamp names still has the hash recorded there."""
    stamp = os.path.join(out, stamp + ".inputs")
    output = os.path.join(out, output)
    if not os.path.isfile(stamp) or not os.path.isfile(output) or os.path.getmtime(output) < os.path.getmtime(stamp):
        return False
    with open(stamp) as handle:
        for line in handle:
            match = re.match(r"^([0-9a-f]{64})  (.+)$", line.rstrip("\n"))
            if match:
                if not os.path.isfile(match.group(2)):
                    return False
                digest = hashlib.sha256()
                with open(match.group(2), "rb") as source:
                    for block in iter(lambda: source.read(1 << 20), b""):
                        digest.update(block)
                if digest.hexdigest() != match.group(1):
                    return False
    return True


def reached(out):
    """The furthest stage that is current, with every stage before it."""
    latest = None
    for stage, stamp, output in [("synth", "synth", "synth.v")] + \
            [(stage, "finish" if stage == "final" else stage, stage + ".odb") for stage in STAGES]:
        if not current(out, stamp, output):
            break
        latest = stage
    return latest


def read_pending(path, level):
    rows = {}
    prefix = f"gate/{level}/"
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                parts = line.split(None, 1)
                if parts and parts[0].startswith(prefix):
                    rows[parts[0][len(prefix):]] = parts[1].strip() if len(parts) > 1 else ""
    return rows


def read_results(path):
    results = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0]:
                    results[fields[0]] = (fields[1], fields[2:])
    return results


def router_violations(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("violation type"))


def level_lefs(level, out):
    """The LEF files of the level's layout, from the kit view and the level's settings."""
    script = (f"source build/kit/kit.tcl\nsource flow/{level}.tcl\n"
              "puts [join [concat [list $kit_tech_lef] $kit_cell_lefs $kit_macro_lefs] \"\\n\"]\n")
    env = dict(os.environ, FLOW_LEVEL=level, FLOW_OUT=out)
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True).stdout


def find_opens(def_path, lef_list, report):
    """Nets without wires, and nets whose pins the wires do not join, in OpenROAD's Python."""
    import odb

    database = odb.dbDatabase.create()
    with open(lef_list) as handle:
        for lef in handle.read().split():
            odb.read_lef(database, lef)
    odb.read_def(database.getTech(), def_path)
    block = database.getChip().getBlock()

    path_iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    checked = 0
    faults = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue

        # pins, each a node with its shapes
        pins = []
        shapes = []
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                shapes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), len(pins)))
            pins.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), len(pins)))
            pins.append(bterm.getName())
        if len(pins) < 2:
            continue
        checked += 1
        wire = net.getWire()
        if wire is None:
            faults.append(f"unrouted {net.getName()}")
            continue

        # wire shapes, each a node; a via stands on its bottom and its top layer
        nodes = len(pins)
        path_iterator.begin(wire)
        while path_iterator.getNextPath(path):
            while path_iterator.getNextShape(path_shape):
                shape = path_shape.shape
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    shapes.append((via.getBottomLayer().getName(), *box, nodes))
                    shapes.append((via.getTopLayer().getName(), *box, nodes))
                else:
                    shapes.append((shape.getTechLayer().getName(), *box, nodes))
                nodes += 1

        # shapes that touch on one layer join their nodes, found by a sweep along x
        parent = list(range(nodes))

        def root(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        shapes.sort()
        layer = None
        active = []
        for shape in shapes:
            if shape[0] != layer:
                layer = shape[0]
                active = []
            active = [other for other in active if other[3] >= shape[1]]
            for other in active:
                if other[2] <= shape[4] and shape[2] <= other[4]:
                    parent[root(shape[5])] = root(other[5])
            active.append(shape)
        apart = [pins[node] for node in range(1, len(pins)) if root(node) != root(0)]
        if apart:
            faults.append(f"open {net.getName()}: {len(apart)} of {len(pins)} pins apart, such as {apart[0]}")

    with open(report, "w") as handle:
        handle.write(f"{checked}\n")
        for fault in faults:
            handle.write(fault + "\n")


def start(command, log, env=None):
    with open(log, "w") as handle:
        return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=env)


def judge(args, level, out, gate, stage):
    """Each check's name, whether it failed, its figure and its first items."""
    verdicts = {}

    def verdict(name, failed, figure, items=()):
        verdicts[name] = (failed, figure, list(items))

    verdict("route", stage not in ROUTED, f"stage reached: {stage or 'none'}")
    if stage not in STAGES:
        return verdicts
    def_path = args.def_path or os.path.join(out, stage + ".def")
    sdc = args.sdc or f"constraints/{level}.func.sdc"
    spef = os.path.join(out, stage + ".spef")
    missing = [path for path in [def_path, sdc] + ([spef] if stage in ROUTED else []) if not os.path.isfile(path)]
    if missing:
        verdict("inputs", True, f"missing: {', '.join(missing)}")
        return verdicts

    # the supplies and the wires are checked in sessions of their own, beside the main one
    env = dict(os.environ, FLOW_LEVEL=level, FLOW_OUT=out, GATE_STAGE=stage, GATE_DIR=gate,
               GATE_DEF=def_path, GATE_SDC=sdc, GATE_SPEF=spef)
    supply = None
    if stage != "floorplan":
        supply = start(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", "scripts/flow_gate_supply.tcl"],
                       os.path.join(gate, "supply.log"), env)
    wires = None
    wires_report = os.path.join(gate, "wires.txt")
    if stage in ROUTED:
        lefs = os.path.join(gate, "lefs.txt")
        with open(lefs, "w") as handle:
            handle.write(level_lefs(level, out))
        wires = start(["openroad", "-python", "-exit", "-no_splash", "-no_init", os.path.abspath(__file__),
                       "--level", level, "--out", out, "--opens", def_path, lefs, wires_report],
                      os.path.join(gate, "wires.log"))
    status = start(["openroad", "-exit", "-no_splash", "-no_init", "-threads", args.threads, "scripts/flow_gate.tcl"],
                   os.path.join(gate, "session.log"), env).wait()
    supply_status = supply.wait() if supply else 0

    # a session that stops before its last check fails, whatever it found
    results = read_results(os.path.join(gate, "results.tsv"))
    results.update(read_results(os.path.join(gate, "supply.tsv")))
    expected = {"sdc", "macros"}
    if stage != "floorplan":
        expected |= {"unconstrained", "unclocked", "check_setup", "placement", "supply"}
    if stage in ROUTED:
        expected |= {"setup_"}
    found = {name if not name.startswith("setup_") else "setup_" for name in results}
    if status != 0 or supply_status != 0 or not expected <= found:
        verdict("session", True, f"the OpenROAD sessions ended with {status} and {supply_status}, "
                f"see {gate}/session.log and supply.log")
    for name, (figure, items) in results.items():
        if not SLACK.match(name):
            verdict(name, int(figure) > 0, f"{figure} found", items)
        elif abs(float(figure)) > NO_PATH:
            verdict(name, True, "no constrained path")
        else:
            verdict(name, float(figure) < 0, f"{figure} ps")

    # wires and the router's own violations
    if stage in ROUTED:
        status = wires.wait()
        if status != 0 or not os.path.isfile(wires_report):
            verdict("unrouted", True, f"the wire check ended with {status}, see {gate}/wires.log")
        else:
            with open(wires_report) as handle:
                checked, *faults = handle.read().splitlines()
            verdict("unrouted", bool(faults) or checked == "0", f"{len(faults)} of {checked} nets", faults)
        drc = os.path.join(out, "reports", "route_drc.rpt")
        if not os.path.isfile(drc) or os.path.getmtime(drc) < os.path.getmtime(os.path.join(out, "cts.odb")):
            verdict("drc", True, f"no report {drc} from the routing of this layout")
        else:
            count = router_violations(drc)
            verdict("drc", count > 0, f"{count} violations")
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_path", help="the layout to judge, by default the newest stage's DEF")
    parser.add_argument("--sdc", help="by default constraints/LEVEL.func.sdc")
    parser.add_argument("--gate", help="folder of the reports, by default OUT/gate")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--opens", nargs=3, metavar=("DEF", "LEF_LIST", "REPORT"), help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.opens:
        find_opens(*args.opens)
        return 0

    level, out = args.level, args.out
    gate = args.gate or os.path.join(out, "gate")
    os.makedirs(gate, exist_ok=True)
    for name in os.listdir(gate):
        os.remove(os.path.join(gate, name))
    stage = reached(out)
    verdicts = judge(args, level, out, gate, stage)
    pending = read_pending(args.pending, level)

    # against the pending list; a level that does not route yet is listed with the stage it reached
    counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}
    for name in sorted(verdicts, key=lambda name: (ORDER.index(name) if name in ORDER else len(ORDER), name)):
        failed, figure, items = verdicts[name]
        listed = pending.get(name)
        word = "FAIL" if failed else "PASS"
        if failed and listed is not None and may_stay_open(name):
            word = "OPEN"
            if name == "route" and listed.split()[:1] != [f"{stage}:"]:
                word = "FAIL"
                items = [f"tb/pending gives another stage: {listed}"]
            else:
                items = [f"listed: {listed}"]
        counts[word] += 1
        print(f"{word:5} {name:14} {figure}")
        for item in items[:10]:
            print(f"        {item}")
    for name, listed in sorted(pending.items()):
        if name not in verdicts or not verdicts[name][0]:
            print(f"FAIL  tb/pending gate/{level}/{name}: nothing fails under it, remove the row")
            counts["FAIL"] += 1
        elif not may_stay_open(name):
            print(f"FAIL  tb/pending gate/{level}/{name}: this check cannot stay open")
            counts["FAIL"] += 1
    word = "FAIL" if counts["FAIL"] else "OPEN" if counts["OPEN"] else "PASS"
    print(f"GATE {word} {level} at {stage or 'no stage'}: {counts['PASS']} passed, {counts['OPEN']} open, "
          f"{counts['FAIL']} failed")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())

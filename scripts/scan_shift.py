#!/usr/bin/env python3
"""Trace every scan chain of a level's netlist and check a shift simulation against it.

'prepare' traces the chains from scan_in[i] to scan_out[i] and writes a testbench, its
stimulus and a file list for the simulator; 'check' compares the simulator's output with
the traced lengths and inversions.
"""

import argparse
import fnmatch
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# chains of the specification, by level
LEVELS = {
    "epc_slice": {
        "chains": 8,
        "max_length": 2000,
        "clocks": {"clk_core": range(0, 8)},
        "slices": {},
    },
    "epc_top": {
        "chains": 45,
        "max_length": None,
        "clocks": {"clk_core": range(32, 44), "clk_ring": range(44, 45)},
        "slices": {f"u_slice{index}": range(8 * index, 8 * index + 8) for index in range(4)},
    },
}
SLICE_MODULE = "epc_slice"
SLICE_CHAINS = 8

FIRST_STAGES = ["*stage1_q*", "*sync1_q*"]
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PATTERN_LENGTH = 96
FLOP_DELAY_NS = 0.05


class ChainError(Exception):
    pass


class Design:
    """Connectivity of one module, with assigns merged into single nets."""

    def __init__(self, module, cell_pins, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                if not source.startswith("1'b"):
                    self.union(target, source)
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        self.unknown = set()
        for bit in module.all_port_bits("input"):
            self.driver[self.net(bit)] = ("port", bit)
        for bit in module.all_port_bits("output"):
            self.loads.setdefault(self.net(bit), []).append(("port", bit))
        for instance in module.instances:
            directions = self.pin_directions(instance, cell_pins)
            if directions is None:
                if any(instance.pins.values()):
                    self.unknown.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                names = self.pin_bits(instance, pin, len(bits))
                for name, bit in zip(names, bits):
                    if bit.startswith("1'b"):
                        continue
                    net = self.net(bit)
                    self.pin_net[(instance.name, name)] = net
                    direction = directions.get(name, directions.get(pin))
                    if direction == "output":
                        self.driver[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
        if self.unknown:
            raise ChainError(f"{module.name}: no pins known for cells {sorted(self.unknown)}")
        self.instances = {instance.name: instance for instance in module.instances}
        self.clock_roots = {}

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            self.parent[bit] = self.parent.get(self.parent[bit], self.parent[bit])
            bit = self.parent[bit]
        return bit

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def net(self, bit):
        return self.find(bit)

    def pin_directions(self, instance, cell_pins):
        if instance.cell in self.modules:
            sub = self.modules[instance.cell]
            directions = {}
            for port in sub.ports:
                for bit in sub.port_bits(port):
                    directions[bit] = sub.directions.get(port)
            return directions
        return cell_pins.get(instance.cell)

    def pin_bits(self, instance, pin, width):
        if instance.cell in self.modules:
            names = self.modules[instance.cell].port_bits(pin)
            if len(names) != width:
                raise ChainError(f"{instance.name}: pin {pin} has {width} bits, the module {len(names)}")
            return names
        return [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def output_net(self, instance, pin):
        return self.pin_net.get((instance.name, pin))

    def forward(self, net):
        """Chain targets reached from a net through buffers and inverters, with their inversion."""
        targets = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        targets.append(("out", pin, parity))
                    continue
                cell = instance.cell
                if cell in self.modules and pin.startswith("scan_in["):
                    targets.append(("sub", (instance, pin), parity))
                elif pin == "SI" and "SI" in instance.pins:
                    targets.append(("flop", instance, parity))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    following = self.output_net(instance, "Y")
                    if following is not None:
                        stack.append((following, parity ^ (1 if INVERTER.match(cell) else 0)))
        return targets

    def clock_root(self, net):
        """The port at the root of a clock net, through buffers, inverters and clock gates."""
        if net in self.clock_roots:
            return self.clock_roots[net]
        start = net
        root = None
        for _ in range(10000):
            driver = self.driver.get(net)
            if driver is None:
                break
            instance, pin = driver
            if instance == "port":
                root = pin
                break
            cell = instance.cell
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_net.get((instance.name, "A"))
            elif cell.startswith("ICG"):
                net = self.pin_net.get((instance.name, "CLK"))
            else:
                break
            if net is None:
                break
        self.clock_roots[start] = root
        return root

    def source_flop(self, net):
        """The flop that drives a net through buffers and inverters, if any."""
        for _ in range(10000):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return None
            instance, pin = driver
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = self.pin_net.get((instance.name, "A"))
                if net is None:
                    return None
                continue
            if pin in ("Q", "QN") and "CLK" in instance.pins:
                return instance
            return None
        return None


def flop_output(instance):
    if "QN" in instance.pins:
        return "QN", 1
    if "Q" in instance.pins:
        return "Q", 0
    raise ChainError(f"{instance.name}: scan flop without an output")


def trace(design, count, sub_chains):
    """Every chain of a module: flops in order, inversion, clock ports and the last flop."""
    chains = []
    used = set()
    for index in range(count):
        start = design.net(f"scan_in[{index}]")
        if start not in design.driver:
            raise ChainError(f"{design.module.name}: scan_in[{index}] is not a port")
        net = start
        parity = 0
        flops = []
        clocks = set()
        segments = []
        last = None
        while True:
            targets = design.forward(net)
            if not targets:
                where = flops[-1] if flops else f"scan_in[{index}]"
                raise ChainError(f"{design.module.name} chain {index}: broken after {where} ({len(flops)} flops)")
            if len(targets) > 1:
                names = [target[1] if target[0] == "out" else getattr(target[1], "name", str(target[1])) for target in targets]
                raise ChainError(f"{design.module.name} chain {index}: forks after {len(flops)} flops into {names[:4]}")
            kind, target, inversion = targets[0]
            parity ^= inversion
            if kind == "out":
                if target != f"scan_out[{index}]":
                    raise ChainError(f"{design.module.name}: scan_in[{index}] reaches {target}")
                break
            if kind == "flop":
                if target.name in used:
                    raise ChainError(f"{design.module.name} chain {index}: {target.name} is on a chain twice")
                used.add(target.name)
                flops.append(target.name)
                root = design.clock_root(design.pin_net.get((target.name, "CLK")))
                clocks.add(root)
                pin, flop_inversion = flop_output(target)
                parity ^= flop_inversion
                last = {"flop": target.name, "clock": root, "source_clock": None}
                source = design.source_flop(design.pin_net.get((target.name, "D")))
                if source is not None:
                    last["source_clock"] = design.clock_root(design.pin_net.get((source.name, "CLK")))
                net = design.output_net(target, pin)
                if net is None:
                    raise ChainError(f"{design.module.name} chain {index}: {target.name}/{pin} is open")
                continue
            instance, pin = target
            sub_index = int(pin[len("scan_in["):-1])
            sub = sub_chains[instance.cell][sub_index]
            parity ^= sub["inversion"]
            flops.extend(f"{instance.name}.{name}" for name in sub["flops"])
            for clock in sub["clocks"]:
                clocks.add(design.clock_root(design.pin_net.get((instance.name, clock))))
            segments.append({"instance": instance.name, "chain": sub_index, "length": len(sub["flops"])})
            last = dict(sub["last"]) if sub["last"] else None
            if last:
                last["flop"] = f"{instance.name}.{last['flop']}"
            net = design.output_net(instance, f"scan_out[{sub_index}]")
            if net is None:
                raise ChainError(f"{design.module.name} chain {index}: {instance.name}/scan_out[{sub_index}] is open")
        chains.append({
            "chain": index,
            "flops": flops,
            "length": len(flops),
            "inversion": parity,
            "clocks": sorted(str(clock) for clock in clocks),
            "segments": segments,
            "last": last,
        })
    unchained = [
        instance.name for instance in design.module.instances
        if "SI" in instance.pins and instance.name not in used
    ]
    return chains, unchained


def check_chains(level, chains, unchained):
    """Faults against the specification: clocks, lengths, ends and slices."""
    spec = LEVELS[level]
    faults = []
    if len(chains) != spec["chains"]:
        faults.append(f"{len(chains)} chains, the specification has {spec['chains']}")
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    for chain in chains:
        index = chain["chain"]
        if chain["length"] == 0:
            faults.append(f"chain {index} holds no flop")
        if len(chain["clocks"]) != 1:
            faults.append(f"chain {index} mixes clocks {chain['clocks']}")
        last = chain["last"]
        if last:
            if any(fnmatch.fnmatchcase(last["flop"], pattern) for pattern in FIRST_STAGES):
                faults.append(f"chain {index} ends on a synchronizer's first stage, {last['flop']}")
            elif last["source_clock"] and last["source_clock"] != last["clock"]:
                faults.append(f"chain {index} ends on {last['flop']}, which captures from {last['source_clock']}")
        if spec["max_length"] is not None and chain["length"] > spec["max_length"]:
            faults.append(f"chain {index} holds {chain['length']} flops, over {spec['max_length']}")
    for clock, indexes in spec["clocks"].items():
        for index in indexes:
            if index < len(chains) and chains[index]["clocks"] != [clock]:
                faults.append(f"chain {index} is on {chains[index]['clocks']}, the specification puts it on {clock}")
    for instance, indexes in spec["slices"].items():
        for offset, index in enumerate(indexes):
            if index >= len(chains):
                continue
            segments = chains[index]["segments"]
            if [(segment["instance"], segment["chain"]) for segment in segments] != [(instance, offset)]:
                faults.append(f"chain {index} should pass {instance} chain {offset} alone, it passes {segments}")
            elif segments[0]["length"] > LEVELS[SLICE_MODULE]["max_length"]:
                faults.append(f"chain {index} holds {segments[0]['length']} slice flops, over the slice's bound")
    for index, chain in enumerate(chains):
        if index not in [i for indexes in spec["slices"].values() for i in indexes] and chain["segments"]:
            faults.append(f"chain {index} passes a slice, which the specification does not give it")
    return faults


def cell_models(folder, used):
    """One file of the kit's cell models, with LVT twins of its RVT models.

    Every flop output gets a small delay, so that a flop behind a deeper branch of the
    clock tree never takes its neighbour's new value in the time step of the edge.
    """
    primitives = {}
    modules = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".v") or name in ("dff.v",):
            continue
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    lines = ["`timescale 1ns/10ps"]
    lines.extend(primitives.values())
    missing = []
    for cell in sorted(used):
        source = re.sub(r"_ASAP7_75t_L$", "_ASAP7_75t_R", cell)
        if source not in modules:
            missing.append(cell)
            continue
        body = modules[source].replace(source, cell, 1)
        if re.match(r"(DFF|SDF)", cell):
            body = re.sub(r"^(\s*)buf \((QN?), ", rf"\1buf #({FLOP_DELAY_NS}) (\2, ", body, flags=re.M)
        lines.append(body)
    return "\n".join(lines) + "\n", missing


def macro_stub(name, pins):
    """A macro with its LEF pins and unknown outputs; the chains never pass through one."""
    buses = {}
    for pin, direction in pins.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = buses.setdefault(base, {"direction": direction, "indexes": []})
        if index is not None:
            entry["indexes"].append(index)
    ports = []
    body = []
    for base, entry in buses.items():
        if entry["direction"] not in ("input", "output"):
            continue
        span = f" [{max(entry['indexes'])}:{min(entry['indexes'])}]" if entry["indexes"] else ""
        ports.append(base)
        body.append(f"  {entry['direction']}{span} {base};")
        if entry["direction"] == "output":
            body.append(f"  assign {base} = 'bx;")
    return f"module {name} ({', '.join(ports)});\n" + "\n".join(body) + "\nendmodule\n"


def testbench(top, count, cycles):
    ports = []
    for port in top.ports:
        direction = top.directions.get(port)
        span = top.ranges.get(port)
        width = abs(span[0] - span[1]) + 1 if span else 1
        if direction == "output":
            ports.append(f".{port}({'scan_out' if port == 'scan_out' else ''})")
        elif port.startswith("clk"):
            ports.append(f".{port}(clock)")
        elif port == "scan_en":
            ports.append(f".{port}(1'b1)")
        elif port == "scan_in":
            ports.append(f".{port}(scan_in)")
        elif re.match(r"rst\w*_n$", port):
            ports.append(f".{port}(1'b1)")
        else:
            ports.append(f".{port}({{{width}{{1'b0}}}})")
    connections = ",\n    ".join(ports)
    return f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg clock;
  reg [{count - 1}:0] scan_in;
  wire [{count - 1}:0] scan_out;
  reg [{count - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;

  {top.name} dut (
    {connections}
  );

  // one rising edge a cycle; scan_out is printed after each edge
  initial begin
    $readmemb("stimulus.txt", stimulus);
    clock = 1'b0;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      $display("shift %0d %b", cycle + 1, scan_out);
    end
    $display("shift done");
    $finish;
  end
endmodule
"""


def prepare(args):
    cell_pins = netlist.read_lef_pins(args.lef)
    modules = {}
    for path in [args.netlist] + args.sub_netlist:
        for name, module in netlist.read_netlist(path).items():
            if name in modules:
                sys.exit(f"scan_shift: module {name} is defined twice")
            modules[name] = module
    if args.level not in modules:
        sys.exit(f"scan_shift: {args.netlist} has no module {args.level}")

    sub_chains = {}
    faults = []
    report = {"level": args.level, "netlist": args.netlist, "sub_netlists": args.sub_netlist}
    try:
        for name, module in modules.items():
            if name == args.level:
                continue
            design = Design(module, cell_pins, modules)
            chains, unchained = trace(design, SLICE_CHAINS, {})
            sub_chains[name] = chains
            if unchained:
                faults.append(f"{name}: {len(unchained)} scan flops are on no chain, such as {unchained[0]}")
        design = Design(modules[args.level], cell_pins, modules)
        chains, unchained = trace(design, LEVELS[args.level]["chains"], sub_chains)
    except ChainError as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    faults.extend(check_chains(args.level, chains, unchained))

    print(f"{'chain':>5} {'flops':>6} {'inverts':>7}  clock     passes")
    for chain in chains:
        passes = ", ".join(f"{s['instance']}[{s['chain']}]" for s in chain["segments"]) or "-"
        print(f"{chain['chain']:>5} {chain['length']:>6} {chain['inversion']:>7}  {','.join(chain['clocks']):<9} {passes}")
    for fault in faults:
        print(f"scan_shift: FAIL {fault}")

    os.makedirs(args.out, exist_ok=True)
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + args.pattern_length
    generator = random.Random(args.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
    with open(os.path.join(args.out, "stimulus.txt"), "w") as handle:
        for row in stimulus:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    used = set()
    for module in modules.values():
        used.update(instance.cell for instance in module.instances if instance.cell not in modules)
    classes = netlist.read_lef_sizes(args.lef)
    macros = {cell for cell in used if classes.get(cell, {}).get("class", "").startswith("BLOCK")}
    models, missing = cell_models(args.cell_models, used - macros)
    wired = {instance.cell for module in modules.values() for instance in module.instances if any(instance.pins.values())}
    if wired & set(missing):
        faults.append(f"no simulation model for {sorted(wired & set(missing))}")
        print(f"scan_shift: FAIL no simulation model for {sorted(wired & set(missing))}")
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write(models)
        for cell in sorted(set(missing) - wired):
            handle.write(f"module {cell};\nendmodule\n")
    with open(os.path.join(args.out, "macros.v"), "w") as handle:
        for cell in sorted(macros):
            handle.write(macro_stub(cell, cell_pins[cell]))
    with open(os.path.join(args.out, "scan_shift_tb.v"), "w") as handle:
        handle.write(testbench(modules[args.level], count, cycles))
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in ["cells.v", "macros.v"]:
            handle.write(os.path.join(os.path.abspath(args.out), path) + "\n")
        for path in args.sub_netlist + [args.netlist]:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.join(os.path.abspath(args.out), "scan_shift_tb.v") + "\n")

    report["cycles"] = cycles
    report["chains"] = [
        dict({key: chain[key] for key in ("chain", "length", "inversion", "clocks", "segments")},
             first=chain["flops"][0] if chain["flops"] else None,
             last=chain["flops"][-1] if chain["flops"] else None)
        for chain in chains
    ]
    report["faults"] = faults
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    return 1 if faults else 0


def check(args):
    with open(os.path.join(args.out, "chains.json")) as handle:
        report = json.load(handle)
    with open(os.path.join(args.out, "stimulus.txt")) as handle:
        stimulus = [line.strip()[::-1] for line in handle if line.strip()]
    samples = {}
    done = False
    with open(args.log) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "shift":
                samples[int(words[1])] = words[2][::-1]
            elif words[:2] == ["shift", "done"]:
                done = True
    faults = list(report["faults"])
    if not done or len(samples) != report["cycles"]:
        faults.append(f"the simulation printed {len(samples)} of {report['cycles']} cycles")
    for chain in report["chains"]:
        index, length, inversion = chain["chain"], chain["length"], chain["inversion"]
        wrong = []
        for edge in range(length, report["cycles"] + 1):
            sample = samples.get(edge)
            if sample is None:
                continue
            expected = str(int(stimulus[edge - length][index]) ^ inversion)
            if sample[index] != expected:
                wrong.append(edge)
        if wrong:
            faults.append(f"chain {index}: scan_out[{index}] differs from the pattern after {length} edges at "
                          f"{len(wrong)} of {report['cycles'] + 1 - length} edges, first at edge {wrong[0]}")
        else:
            print(f"scan_shift: chain {index} shifts {report['cycles'] + 1 - length} bits through {length} flops")
    for fault in faults:
        print(f"scan_shift: FAIL {fault}")
    print(f"scan_shift: {report['level']} {len(report['chains'])} chains, "
          f"{'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--level", required=True, choices=sorted(LEVELS))
    first.add_argument("--netlist", required=True)
    first.add_argument("--sub-netlist", action="append", default=[], help="netlist of a hardened level inside this one")
    first.add_argument("--lef", action="append", default=[], required=True, help="cell and macro LEF")
    first.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    first.add_argument("--out", required=True)
    first.add_argument("--pattern-length", type=int, default=PATTERN_LENGTH)
    first.add_argument("--seed", type=int, default=1)
    second = commands.add_parser("check")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    sys.exit(main())

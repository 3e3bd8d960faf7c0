#!/usr/bin/env python3
"""Fan-in cones of a functional ECO, taken from the patched design's synthesized netlist.

Writes a Tcl file for flow/lib/functional_eco.tcl: the cells to copy into the release database with
their connections, the new registers, and the points (outputs, registers and moved input loads) that the
copies drive. A cone is copied inside the changed units only, and ends at a register, an input port or a
named net that enters those units.
"""

import argparse
import re
import sys
import tomllib

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    return plain(name).split("$")[0]


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1] == "OUTPUT":
                    outputs.setdefault(macro, set()).add(pin)
    return outputs


def read_netlist(path, outputs):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name)
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in outputs.get(master, ()):
                if net in drivers:
                    sys.exit(f"FAIL netlist: {net} has two drivers")
                drivers[net] = (name, pin)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[plain(left)] = plain(right)
    return ports, cells, drivers, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--release", required=True, help="netlist of the release database")
    parser.add_argument("--points", required=True, help="the ECO's points (TOML)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    points = tomllib.load(open(args.points, "rb"))
    ports, cells, drivers, aliases = read_netlist(args.patched, outputs)
    release_text = open(args.release).read()
    release_registers = {register_base(name) for master, name, _ in INSTANCE.findall(release_text)
                         if REGISTER.match(master)}

    changed_units = tuple(unit + "." for unit in points["changed_units"])
    registers = {register_base(name): name for name, (master, _) in cells.items() if REGISTER.match(master)}
    new_registers = sorted(base for base in registers if base not in release_registers)
    registers_new = set(new_registers)

    copied = {}
    order = []
    counter = [0]

    # A reference to the value of a netlist net in the release database
    def reference(net):
        net = aliases.get(net, net)
        if net in ("1'b0", "1'b1"):
            sys.exit(f"FAIL cone: constant {net} in a cone")
        if net not in drivers:
            if ports.get(net) == "input":
                return ["port", net]
            sys.exit(f"FAIL cone: {net} has no driver and is no input")
        name, pin = drivers[net]
        master, connections = cells[name]
        # Cells of the new module keep no name through flattening, unlike those of the units
        if not (name.startswith(changed_units) or name.startswith("_")):
            if net.startswith("_"):
                sys.exit(f"FAIL cone: {net} enters the changed units from {name} and has no name")
            return ["net", net]
        if REGISTER.match(master):
            if master.startswith("ICG"):
                sys.exit(f"FAIL cone: clock gate {name} in a cone")
            base = register_base(name)
            if base not in release_registers and base not in registers_new:
                sys.exit(f"FAIL cone: register {base} is not in the release netlist")
            return ["register", base, pin]
        if name not in copied:
            counter[0] += 1
            copied[name] = f"eco_{points['prefix']}_{counter[0]}"
            inputs = {}
            for input_pin, input_net in sorted(connections.items()):
                if input_pin in outputs.get(master, ()):
                    continue
                inputs[input_pin] = reference(input_net)
            order.append((name, master, pin, inputs))
        return ["cell", copied[name], pin]

    lines = [f"# Written by flow/lib/eco_cones.py from {args.patched} and {args.points}; do not edit"]
    point_lines = []
    for item in points.get("substitute", []):
        point_lines.append(["substitute", item["port"], reference(item["net"])])
    for port in points.get("outputs", []):
        if ports.get(port) != "output":
            sys.exit(f"FAIL points: {port} is no output")
        point_lines.append(["output", port, reference(port)])
    for base in points.get("registers", []):
        if base not in registers or base not in release_registers:
            sys.exit(f"FAIL points: register {base} is not in both netlists")
        master, connections = cells[registers[base]]
        point_lines.append(["register", base, reference(connections["D"])])
    new_lines = []
    for base in new_registers:
        master, connections = cells[registers[base]]
        clock = aliases.get(connections["CLK"], connections["CLK"])
        twins = sorted(other for other, name in registers.items()
                       if other in release_registers and other.startswith(changed_units)
                       and cells[name][1].get("CLK") == clock)
        if not twins:
            sys.exit(f"FAIL register: no release register shares the clock of {base}")
        new_lines.append([base, registers[base], master, reference(connections["D"]), twins])

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) else text

    lines.append(f"set eco_copied {{")
    for name, master, pin, inputs in order:
        connections = [[input_pin, ref] for input_pin, ref in inputs.items()]
        lines.append(f"  {{{copied[name]} {master} {pin} {tcl(connections)} {tcl(name)}}}")
    lines.append("}")
    lines.append("set eco_new_registers {")
    for base, name, master, ref, twins in new_lines:
        lines.append(f"  {{{tcl(base)} {tcl(name)} {master} {tcl(ref)} {tcl(twins)}}}")
    lines.append("}")
    lines.append("set eco_points {")
    for kind, name, ref in point_lines:
        lines.append(f"  {{{kind} {tcl(name)} {tcl(ref)}}}")
    lines.append("}")
    open(args.out, "w").write("\n".join(lines) + "\n")

    leaves = set()
    for _, _, _, inputs in order:
        for ref in inputs.values():
            if ref[0] != "cell":
                leaves.add(tuple(ref[:2]))
    print(f"cones: {len(order)} cells copied, {len(new_lines)} new registers, {len(point_lines)} points, "
          f"{len(leaves)} leaves")
    for base, name, master, _, _ in new_lines:
        print(f"new register {name} {master}")


if __name__ == "__main__":
    main()

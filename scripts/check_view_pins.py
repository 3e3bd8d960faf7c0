#!/usr/bin/env python3
"""Holds the pins of the abstract LEF and of each Liberty view to the ports of the RTL top."""
import argparse
import json
import re
import sys

SIGNAL_LAYERS = ("M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SHOWN = 8


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def rtl_ports(path):
    with open(path) as stream:
        modules = json.load(stream)["modules"]
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules, one expected")
    top, module = next(iter(modules.items()))
    ports = {}
    order = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        vector = width > 1 or "offset" in port
        order.append((name, port["direction"], width, offset, vector))
        for index in range(width):
            ports[f"{name}[{offset + index}]" if vector else name] = port["direction"]
    if not ports:
        raise ValueError(f"{path}: no ports")
    return top, ports, order


def parse_lef(path):
    """Pins of the one MACRO: {name: {direction, use, shapes: [(layer, x0, y0, x1, y1)]}}, and its size."""
    pins = {}
    macro = None
    size = None
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}: more than one MACRO")
                macro = words[1]
            elif keyword == "SIZE" and macro is not None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and macro is not None:
                pin = pins.setdefault(words[1], dict(direction=None, use="SIGNAL", shapes=[]))
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif keyword == "END" and len(words) == 2 and pin is not None and words[1] in pins:
                pin = None
                layer = None
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1]
            elif pin is not None and keyword == "LAYER":
                layer = words[1]
            elif pin is not None and keyword == "RECT" and not in_obstruction:
                pin["shapes"].append((layer, *map(float, words[1:5])))
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    if not pins:
        raise ValueError(f"{path}: MACRO {macro} has no pins")
    return macro, size, pins


def parse_liberty(path):
    """Pins of each cell: {cell: {pin bit: direction}}, buses expanded by their type."""
    token = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;', re.S)
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root = dict(kind="root", name="", attributes={}, groups=[])
    stack = [root]
    for match in token.finditer(text):
        if match.group(0) == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group(1):
            group = dict(kind=match.group(1), name=match.group(2).strip(), attributes={}, groups=[])
            stack[-1]["groups"].append(group)
            stack.append(group)
        else:
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip()
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {}
    for group in library["groups"]:
        if group["kind"] == "type":
            low, high = sorted((int(group["attributes"]["bit_from"]), int(group["attributes"]["bit_to"])))
            types[group["name"]] = range(low, high + 1)
    cells = {}
    for cell in library["groups"]:
        if cell["kind"] != "cell":
            continue
        pins = cells.setdefault(cell["name"], {})
        for group in cell["groups"]:
            if group["kind"] == "pin":
                pins[group["name"]] = group["attributes"].get("direction")
            elif group["kind"] == "bus":
                bus_type = group["attributes"].get("bus_type")
                if bus_type not in types:
                    raise ValueError(f"{path}: bus {group['name']} has unknown type {bus_type}")
                for index in types[bus_type]:
                    pins[f"{group['name']}[{index}]"] = group["attributes"].get("direction")
                for member in group["groups"]:
                    if member["kind"] == "pin" and member["attributes"].get("direction"):
                        pins[member["name"]] = member["attributes"]["direction"]
    return cells


def compare(label, expected, found):
    """Failures of a view's pins {bit: direction} against the RTL's."""
    failures = []

    def shapes(bits):
        grouped = {}
        for bit in bits:
            base, index = split_bit(bit)
            grouped.setdefault(base, set()).add(index)
        return grouped

    expected_bases = shapes(expected)
    found_bases = shapes(found)
    missing = sorted(set(expected_bases) - set(found_bases))
    extra = sorted(set(found_bases) - set(expected_bases))
    if missing:
        failures.append(f"missing: {label} lacks {len(missing)} RTL ports: {', '.join(missing[:SHOWN])}")
    if extra:
        failures.append(f"extra: {label} has {len(extra)} ports that the RTL lacks: {', '.join(extra[:SHOWN])}")

    def describe(indices):
        if indices == {None}:
            return "1 bit, scalar"
        numbered = sorted(index for index in indices if index is not None)
        return f"{len(indices)} bits, [{numbered[-1]}:{numbered[0]}]" if numbered else "?"

    for base in sorted(set(expected_bases) & set(found_bases)):
        if expected_bases[base] != found_bases[base]:
            failures.append(f"width: {label} port {base} is {describe(found_bases[base])} "
                            f"where the RTL has {describe(expected_bases[base])}")
    wrong = sorted(bit for bit in set(expected) & set(found) if expected[bit] != found[bit])
    if wrong:
        shown = ", ".join(f"{bit} {found[bit]} (RTL {expected[bit]})" for bit in wrong[:SHOWN])
        failures.append(f"direction: {label} differs from the RTL on {len(wrong)} of its pins: {shown}")
    return failures


def lef_geometry(label, size, pins):
    failures = []
    width, height = size
    off_layer = []
    off_edge = []
    for name, pin in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        if not pin["shapes"]:
            off_layer.append(f"{name} (no shape)")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if not layers <= set(SIGNAL_LAYERS):
            off_layer.append(f"{name} ({','.join(sorted(layers))})")
        edge = any(x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height for _, x0, y0, x1, y1 in pin["shapes"])
        if not edge:
            off_edge.append(name)
    if off_layer:
        failures.append(f"layer: {label} puts signal pins off {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} "
                        f"({len(off_layer)}): {', '.join(off_layer[:SHOWN])}")
    if off_edge:
        failures.append(f"edge: {label} puts signal pins inside the outline ({len(off_edge)}): "
                        f"{', '.join(off_edge[:SHOWN])}")
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            failures.append(f"supply: {label} has no {name} pin")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if pin["use"] != use or layers != {SUPPLY_LAYER}:
            failures.append(f"supply: {label} pin {name} is USE {pin['use']} on {','.join(sorted(layers)) or 'nothing'}, "
                            f"where USE {use} on {SUPPLY_LAYER} straps is expected")
    return failures


def write_top(path, top, order):
    declarations = []
    connections = []
    for name, direction, width, offset, vector in order:
        bits = f"[{offset + width - 1}:{offset}] " if vector else ""
        declarations.append(f"  {direction} {bits}{name}")
        connections.append(f"    .{name}({name})")
    with open(path, "w") as stream:
        stream.write("// The block's ports, each wired to a port of the same name\n")
        stream.write(f"module {top}_top (\n" + ",\n".join(declarations) + "\n);\n\n")
        stream.write(f"  {top} u_block (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL ports as JSON, from scripts/rtl_ports.tcl")
    parser.add_argument("--lef", help="abstract LEF of the block")
    parser.add_argument("--lib", nargs="*", default=[], help="Liberty views of the block")
    parser.add_argument("--write-top", help="write a top that instantiates the block once, and check nothing")
    args = parser.parse_args()

    try:
        top, expected, order = rtl_ports(args.rtl)
        if args.write_top:
            write_top(args.write_top, top, order)
            print(f"top {top}_top written to {args.write_top}, {len(order)} ports")
            return 0
        if not args.lef or not args.lib:
            raise ValueError("a LEF and at least one Liberty view are needed")
        failures = []
        macro, size, pins = parse_lef(args.lef)
        if macro != top:
            failures.append(f"name: {args.lef} describes {macro}, the RTL top is {top}")
        signals = {name: pin["direction"] for name, pin in pins.items() if name not in SUPPLIES}
        failures += compare(args.lef, expected, signals)
        failures += lef_geometry(args.lef, size, pins)
        print(f"{args.lef}: {len(signals)} signal pins and {len(pins) - len(signals)} supply pins, "
              f"{size[0]} x {size[1]} um")
        for path in args.lib:
            cells = parse_liberty(path)
            if top not in cells:
                failures.append(f"name: {path} has no cell {top} (cells: {', '.join(cells) or 'none'})")
                continue
            failures += compare(path, expected, cells[top])
            failures += compare(f"{path} against the LEF", signals, cells[top])
            print(f"{path}: {len(cells[top])} pins")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL read: {error}")
        return 1

    print(f"RTL top {top}: {len(order)} ports, {len(expected)} bits")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"view pin check: {len(failures)} failures")
        return 1
    print(f"PASS view pins: the LEF and {len(args.lib)} Liberty views have the RTL's {len(expected)} port bits, "
          f"with the same directions and widths")
    return 0


if __name__ == "__main__":
    sys.exit(main())

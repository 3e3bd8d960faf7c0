#!/usr/bin/env python3
"""Holds the top cell of the GDS to a text label for each pin of the abstract LEF, on the pin's layer and shape."""
import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_view_pins import parse_lef  # noqa: E402

SHOWN = 8


def label_layers(technology):
    """{metal: (layer, datatype)} of each .LABEL entry in the KLayout technology's layer map."""
    with open(technology) as stream:
        text = stream.read()
    found = {name: (int(layer), int(datatype))
             for name, layer, datatype in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", text)}
    if not found:
        raise ValueError(f"{technology}: no .LABEL layers in its layer map")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="abstract LEF of the block, for its pins")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file (.lyt)")
    args = parser.parse_args()

    try:
        macro, _, pins = parse_lef(args.lef)
        layers = label_layers(args.technology)
        options = db.LoadLayoutOptions()
        layer_map = db.LayerMap()
        for index, (layer, datatype) in enumerate(layers.values()):
            layer_map.map(db.LayerInfo(layer, datatype), index)
        options.set_layer_map(layer_map, False)
        layout = db.Layout()
        layout.read(args.gds, options)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL read: {error}")
        return 1

    top = layout.cell(macro)
    if top is None or top not in layout.top_cells():
        print(f"FAIL top: {args.gds} has no top cell {macro} (top cells: "
              f"{', '.join(cell.name for cell in layout.top_cells()) or 'none'})")
        return 1

    metal_of = {(info.layer, info.datatype): metal for metal, info in
                ((metal, db.LayerInfo(*pair)) for metal, pair in layers.items())}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = metal_of.get((info.layer, info.datatype))
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((metal, text.x, text.y))

    missing, off_layer, off_shape = [], [], []
    for name, pin in sorted(pins.items()):
        if name not in labels:
            missing.append(name)
            continue
        pin_layers = {shape[0] for shape in pin["shapes"]}
        on_layer = [label for label in labels[name] if label[0] in pin_layers]
        if not on_layer:
            found = ",".join(sorted({str(label[0]) for label in labels[name]}))
            off_layer.append(f"{name} (label on {found}, pin on {','.join(sorted(pin_layers))})")
            continue
        inside = any(layer == label_layer and x0 <= x <= x1 and y0 <= y <= y1
                     for label_layer, x, y in on_layer for layer, x0, y0, x1, y1 in pin["shapes"])
        if not inside:
            _, x, y = on_layer[0]
            off_shape.append(f"{name} (label at {x:.3f} {y:.3f})")
    extra = sorted(set(labels) - set(pins))

    print(f"{args.gds}: top cell {macro}, {sum(len(found) for found in labels.values())} labels; "
          f"{args.lef}: {len(pins)} pins")
    failures = []
    if missing:
        failures.append(f"missing: pins without a label ({len(missing)}): {', '.join(missing[:SHOWN])}")
    if off_layer:
        failures.append(f"layer: labels off their pin's layer ({len(off_layer)}): {', '.join(off_layer[:SHOWN])}")
    if off_shape:
        failures.append(f"place: labels outside their pin ({len(off_shape)}): {', '.join(off_shape[:SHOWN])}")
    if extra:
        failures.append(f"extra: labels that name no pin ({len(extra)}): {', '.join(extra[:SHOWN])}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"label check: {len(failures)} failures")
        return 1
    print(f"PASS labels: each of the {len(pins)} pins has its label on its own layer and shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())

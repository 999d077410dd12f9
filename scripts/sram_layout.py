#!/usr/bin/env python3
# =============================================================================
# sram_layout.py  SRAM pins and outline into the hand-off GDS
# =============================================================================
"""Fill the empty SRAM cell of a merged GDS with its abstract.

usage: sram_layout.py --lef MACRO.lef --macro NAME --gds-in IN.gds --gds-out OUT.gds

The kit ships the 64x256 SRAM as a LEF and a timing view, with no layout,
so the routed top's GDS holds an empty cell of that name. This writes into
that cell the LEF's pin shapes (drawing, pin and label layers) and its
outline on the boundary layer. The LEF's obstructions are left out: drawn
as metal they would join every pin. Runs under the Python that has the
klayout module.
"""

import argparse
import sys

import klayout.db as db

# ASAP7 GDS layers: metal drawing, pin and label purposes, and the boundary
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_PURPOSE = 251
LABEL_PURPOSE = 2
DRAWING_PURPOSE = 0
BOUNDARY = (100, 0)


def read_macro(path, name):
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    in_obs = False
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            if words[0] == "MACRO":
                in_macro = words[1] == name
                continue
            if not in_macro:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                in_macro = False
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                if layer not in METAL_LAYERS:
                    raise ValueError(f"{path}:{number}: pin {pin} on unknown layer {layer}")
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise ValueError(f"{path}:{number}: unreadable RECT: {line}")
                pins[pin].append((layer, box))
    if size is None:
        raise ValueError(f"{path}: macro {name} not found or has no SIZE")
    empty = [pin for pin, shapes in pins.items() if not shapes]
    if empty:
        raise ValueError(f"{path}: pins without shapes: {' '.join(empty[:5])}")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--gds-in", required=True)
    parser.add_argument("--gds-out", required=True)
    args = parser.parse_args()

    try:
        size, pins = read_macro(args.lef, args.macro)
    except (OSError, ValueError) as error:
        print(f"sram_layout: {error}", file=sys.stderr)
        return 1

    layout = db.Layout()
    layout.read(args.gds_in)
    cell = layout.cell(args.macro)
    if cell is None:
        print(f"sram_layout: no cell {args.macro} in {args.gds_in}", file=sys.stderr)
        return 1
    if not cell.bbox().empty() or cell.child_instances():
        print(f"sram_layout: cell {args.macro} in {args.gds_in} is not empty", file=sys.stderr)
        return 1

    def units(value):
        return int(round(value / layout.dbu))

    outline = layout.layer(*BOUNDARY)
    cell.shapes(outline).insert(db.Box(0, 0, units(size[0]), units(size[1])))

    shapes = 0
    for pin, rects in pins.items():
        for layer, (x1, y1, x2, y2) in rects:
            number = METAL_LAYERS[layer]
            box = db.Box(units(x1), units(y1), units(x2), units(y2))
            cell.shapes(layout.layer(number, DRAWING_PURPOSE)).insert(box)
            cell.shapes(layout.layer(number, PIN_PURPOSE)).insert(box)
            shapes += 1
        layer, (x1, y1, x2, y2) = rects[0]
        label = db.Text(pin, db.Trans(units((x1 + x2) / 2), units((y1 + y2) / 2)))
        cell.shapes(layout.layer(METAL_LAYERS[layer], LABEL_PURPOSE)).insert(label)

    instances = sum(1 for _ in cell.each_parent_inst())
    layout.write(args.gds_out)
    print(f"sram_layout: {args.macro} {size[0]} x {size[1]} um, {len(pins)} pins, "
          f"{shapes} pin shapes, placed {instances} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# pin_map.py  Pin map of the top by edge and group
# =============================================================================
"""Write the top's pin map from its LEF abstract as reStructuredText.

usage: pin_map.py LEF [--groups 8] [--lanes-per-bus 80] > pin_map.rst

Bus bits that belong to a group (PHY ports, lane scan ports) are split by
group; every other bus is one row. Each row gives the edge, the metal layer
and the span of the pin centres in um from the block's origin. The script
fails on a pin without a shape, a shape off every edge, or a macro without
a SIZE.
"""

import argparse
import re
import sys
from collections import defaultdict

# Bits of each group on the PHY buses (Cunner-FEC interface, section 2.1)
GROUP_BITS = {"rx_data": 80, "rx_grade": 10, "tx_data": 80,
              "rx_fclk": 1, "tx_clk": 1, "tx_fwd_clk": 1, "rx_rst_n": 1, "tx_rst_n": 1}
SCAN_LANE_BITS = 4
SCAN_LANE_CHAINS = 32


def read_pins(path):
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "LAYER" and name is not None:
                layer = words[1]
            elif words[0] == "RECT" and name is not None:
                try:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                except ValueError:
                    raise ValueError(f"{path}:{number}: unreadable RECT")
                pins[name].append((layer, (x1 + x2) / 2, (y1 + y2) / 2))
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins


def edge_of(size, x, y):
    width, height = size
    distances = {"south": y, "north": height - y, "west": x, "east": width - x}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        raise ValueError(f"pin centre ({x:.3f}, {y:.3f}) lies on no edge")
    return edge


def group_of(base, bit):
    if base in GROUP_BITS:
        return bit // GROUP_BITS[base]
    if base in ("scan_in", "scan_out") and bit < SCAN_LANE_CHAINS:
        return bit // SCAN_LANE_BITS
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        size, pins = read_pins(args.lef)
    except (OSError, ValueError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1

    rows = defaultdict(list)
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if not shapes:
            print(f"pin_map: pin {name} has no shape", file=sys.stderr)
            return 1
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        group = group_of(base, bit) if bit is not None else None
        layer, x, y = shapes[0]
        try:
            edge = edge_of(size, x, y)
        except ValueError as error:
            print(f"pin_map: {name}: {error}", file=sys.stderr)
            return 1
        rows[(group if group is not None else -1, base)].append((bit, edge, layer, x, y))

    table = []
    for (group, base), entries in sorted(rows.items(), key=lambda item: (item[0][0], min(e[3] for e in item[1]))):
        bits = sorted(entry[0] for entry in entries if entry[0] is not None)
        label = f"{base}[{bits[0]}:{bits[-1]}]" if len(bits) > 1 else (f"{base}[{bits[0]}]" if bits else base)
        if len(bits) > 1 and bits[-1] - bits[0] + 1 != len(bits):
            label = f"{base} ({len(bits)} bits)"
        edges = sorted({entry[1] for entry in entries})
        layers = sorted({entry[2] for entry in entries})
        xs = [entry[3] for entry in entries]
        ys = [entry[4] for entry in entries]
        along = xs if edges[0] in ("north", "south") else ys
        span = f"{min(along):.3f}" if len(entries) == 1 else f"{min(along):.3f} to {max(along):.3f}"
        table.append(("top" if group < 0 else str(group), label, "/".join(edges), "/".join(layers), span))

    headers = ("group", "pins", "edge", "layer", "position along the edge (um)")
    widths = [max(len(headers[index]), *(len(row[index]) for row in table)) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# congestion_picture.py  Global route demand against tracks, from the guides
# =============================================================================
"""usage: congestion_picture.py GUIDES DEF OUT.png --lef FILE [--lef FILE ...]
                                [--adjust LAYER=SHARE ...] [--scale N]

Reads the router's guides and the DEF of the same stage. A net's demand on
a gcell edge is one track where a guide of the layer's own direction spans
that edge. The capacity of an edge is the layer's tracks across the gcell,
less those under supply straps of the layer and all of them under a block
whose LEF closes the layer, less the router's adjustment (0.25 unless given).
The picture has two panels, the horizontal layers above the vertical ones,
coloured by demand over capacity: black for none, blue through green and
yellow up to 1, red above. Macro outlines are grey. The text output gives
each layer's use and the nets that cross the middle of each lane gap, by
layer, in the channel, the SRAM row and the band above it.
"""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

import numpy as np

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_guides(path):
    guides = {}
    name = None
    boxes = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] == "(":
                continue
            if words[0] == ")":
                guides[name] = boxes
                name, boxes = None, []
            elif name is None:
                name = words[0]
            elif len(words) == 5:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    return guides


def read_lef(paths):
    """Size and closed layers of each block"""
    blocks = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            if not re.search(r"CLASS\s+BLOCK", body):
                continue
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
            closed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
            blocks[name] = (float(size.group(1)), float(size.group(2)), closed)
    return blocks


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        tracks[(layer, axis)].extend(range(int(start), int(start) + int(count) * int(step), int(step)))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section)
    straps = defaultdict(list)
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")] if "\nSPECIALNETS" in text else ""
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        straps[layer].append((int(x0), int(y0), int(x1), int(y1), int(width)))
    return units, die, tracks, components, straps


# -----------------------------------------------------------------------------
# Demand and capacity
# -----------------------------------------------------------------------------

def gcell_size(guides):
    sizes = defaultdict(int)
    for boxes in guides.values():
        for x0, y0, x1, y1, layer in boxes:
            sizes[x1 - x0] += 1
    return min(size for size, count in sizes.items() if size > 0 and count > 1000)


def demand_of(guides, gcell, rows, columns):
    """Per layer, nets crossing the east edge (horizontal) or north edge
    (vertical) of each gcell"""
    demand = {layer: np.zeros((rows, columns)) for layer in HORIZONTAL + VERTICAL}
    for boxes in guides.values():
        edges = defaultdict(set)
        for x0, y0, x1, y1, layer in boxes:
            if layer in HORIZONTAL and y1 - y0 == gcell and x1 - x0 > gcell:
                for column in range(x0 // gcell, x1 // gcell - 1):
                    edges[layer].add((y0 // gcell, column))
            elif layer in VERTICAL and x1 - x0 == gcell and y1 - y0 > gcell:
                for row in range(y0 // gcell, y1 // gcell - 1):
                    edges[layer].add((row, x0 // gcell))
        for layer, cells in edges.items():
            for row, column in cells:
                if row < rows and column < columns:
                    demand[layer][row, column] += 1
    return demand


def capacity_of(tracks, straps, components, blocks, gcell, rows, columns, adjust, units):
    capacity = {}
    outlines = []
    for layer in HORIZONTAL + VERTICAL:
        axis = "Y" if layer in HORIZONTAL else "X"
        positions = np.array(sorted(tracks.get((layer, axis), [])))
        # A strap along the layer takes the tracks within its width, over its length.
        blocked = np.zeros((rows, columns))
        for x0, y0, x1, y1, width in straps.get(layer, []):
            along = (y0 == y1) if axis == "Y" else (x0 == x1)
            if not along:
                continue
            centre = y0 if axis == "Y" else x0
            low, high = (min(x0, x1), max(x0, x1)) if axis == "Y" else (min(y0, y1), max(y0, y1))
            for position in positions[np.abs(positions - centre) <= width / 2]:
                index = position // gcell
                if axis == "Y" and index < rows:
                    blocked[index, low // gcell:high // gcell + 1] += 1
                elif axis == "X" and index < columns:
                    blocked[low // gcell:high // gcell + 1, index] += 1
        count = np.histogram(positions, bins=np.arange(0, (rows if axis == "Y" else columns) * gcell + gcell, gcell))[0]
        grid = np.tile(count[:, None], (1, columns)) if axis == "Y" else np.tile(count[None, :], (rows, 1))
        capacity[layer] = np.maximum(grid - blocked, 0) * (1.0 - adjust.get(layer, 0.25))
    for name, master, x, y, orientation in components:
        if master not in blocks:
            continue
        width, height, closed = blocks[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x), int(y)
        x1, y1 = x0 + int(round(width * units)), y0 + int(round(height * units))
        outlines.append((master, x0, y0, x1, y1))
        # Gcells that the block covers in part keep the tracks beside it.
        edges_x = np.arange(columns + 1) * gcell
        edges_y = np.arange(rows + 1) * gcell
        cover_x = np.clip(np.minimum(edges_x[1:], x1) - np.maximum(edges_x[:-1], x0), 0, None) / gcell
        cover_y = np.clip(np.minimum(edges_y[1:], y1) - np.maximum(edges_y[:-1], y0), 0, None) / gcell
        cover = np.outer(cover_y, cover_x)
        for layer in closed:
            if layer in capacity:
                capacity[layer] *= 1.0 - cover
    return capacity, outlines


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

def colour(ratio):
    stops = [(0.0, (20, 30, 120)), (0.5, (20, 160, 90)), (0.8, (230, 220, 40)), (1.0, (250, 150, 30))]
    image = np.zeros(ratio.shape + (3,), dtype=np.uint8)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        mask = (ratio > low) & (ratio <= high)
        share = ((ratio - low) / (high - low))[..., None]
        image[mask] = (np.array(first) + (np.array(second) - np.array(first)) * share)[mask]
    image[ratio > 1.0] = (230, 20, 20)
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def panel(ratio, outlines, gcell, scale):
    rows, columns = ratio.shape
    image = np.repeat(np.repeat(colour(ratio)[::-1], scale, axis=0), scale, axis=1)
    for master, x0, y0, x1, y1 in outlines:
        left, right = x0 * scale // gcell, min(columns * scale - 1, x1 * scale // gcell)
        top = rows * scale - 1 - min(rows * scale - 1, y1 * scale // gcell)
        bottom = rows * scale - 1 - y0 * scale // gcell
        image[top, left:right + 1] = image[bottom, left:right + 1] = (160, 160, 160)
        image[top:bottom + 1, left] = image[top:bottom + 1, right] = (160, 160, 160)
    return image


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--adjust", action="append", default=[], metavar="LAYER=SHARE")
    parser.add_argument("--scale", type=int, default=2)
    parser.add_argument("--window", nargs=2, type=float, metavar=("WEST", "EAST"),
                        help="draw only this span of x, in microns")
    arguments = parser.parse_args()

    adjust = {layer: float(share) for layer, share in (item.split("=") for item in arguments.adjust)}
    guides = read_guides(arguments.guides)
    units, die, tracks, components, straps = read_def(arguments.def_file)
    blocks = read_lef(arguments.lef)
    gcell = gcell_size(guides)
    columns = -(-(die[2] - die[0]) // gcell)
    rows = -(-(die[3] - die[1]) // gcell)

    demand = demand_of(guides, gcell, rows, columns)
    capacity, outlines = capacity_of(tracks, straps, components, blocks, gcell, rows, columns, adjust, units)

    images = []
    for group in (HORIZONTAL, VERTICAL):
        total_demand = sum(demand[layer] for layer in group)
        total_capacity = sum(capacity[layer] for layer in group)
        ratio = np.where(total_capacity > 0, total_demand / np.maximum(total_capacity, 1e-9),
                         np.where(total_demand > 0, 9.9, 0.0))
        print(f"{'+'.join(group)}: {int((ratio > 1.0).sum())} gcell edges over capacity, worst {ratio.max():.2f}")
        for layer in group:
            print(f"  {layer}: {demand[layer].sum():9.0f} crossings on {capacity[layer].sum():9.0f} tracks "
                  f"({100 * demand[layer].sum() / max(capacity[layer].sum(), 1):4.1f}%), "
                  f"{int((demand[layer] > capacity[layer] + 1e-9).sum())} edges over")
        excess = total_demand - total_capacity
        worst = np.argsort(excess, axis=None)[::-1][:5]
        east, north = (1.0, 0.5) if group is HORIZONTAL else (0.5, 1.0)
        spots = [f"({(column + east) * gcell / units:.1f}, {(row + north) * gcell / units:.1f}) "
                 f"{total_demand[row, column]:.0f}/{total_capacity[row, column]:.1f}"
                 for row, column in zip(*np.unravel_index(worst, excess.shape)) if excess[row, column] > 0]
        if spots:
            print("  most over (x, y um, demand/capacity): " + ", ".join(spots))
        images.append(panel(ratio, outlines, gcell, arguments.scale))
    if arguments.window:
        west, east = (int(value * units / gcell * arguments.scale) for value in arguments.window)
        images = [image[:, west:east] for image in images]
    gap = np.full((6, images[0].shape[1], 3), 255, dtype=np.uint8)
    write_png(arguments.out, np.concatenate([images[0], gap, images[1]]))
    print(f"gcell {gcell / units:.3f} um, {columns} x {rows} gcells, picture {arguments.out}")

    # Nets across the middle of each lane gap, by region and layer
    lanes = sorted((x0, x1, y1) for master, x0, y0, x1, y1 in outlines if master == "cfec_lane")
    srams = [(y0, y1) for master, x0, y0, x1, y1 in outlines if master != "cfec_lane"]
    if len(lanes) < 2 or not srams:
        return 0
    lane_top = max(top for left, right, top in lanes)
    sram_bottom, sram_top = min(low for low, high in srams), max(high for low, high in srams)
    regions = (("channel", lane_top, sram_bottom), ("srams", sram_bottom, sram_top), ("band", sram_top, die[3]))
    for index in range(1, len(lanes)):
        x = (lanes[index - 1][1] + lanes[index][0]) // 2
        counts = defaultdict(lambda: defaultdict(set))
        for net, boxes in guides.items():
            for x0, y0, x1, y1, layer in boxes:
                if layer in HORIZONTAL and x0 < x < x1 and y1 - y0 == gcell and x1 - x0 > gcell:
                    middle = (y0 + y1) // 2
                    region = next((name for name, low, high in regions if low <= middle < high), "other")
                    counts[region][layer].add(net)
        line = [f"boundary {index - 1}|{index} at x = {x / units:.3f} um:"]
        for name, low, high in regions:
            layers = counts[name]
            total = len(set().union(*layers.values())) if layers else 0
            line.append(f"{name} " + " ".join(f"{layer} {len(layers[layer])}" for layer in HORIZONTAL)
                        + f" ({total} nets)")
        print("  ".join(line))
    return 0


if __name__ == "__main__":
    sys.exit(main())

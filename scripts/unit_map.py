#!/usr/bin/env python3
# =============================================================================
# unit_map.py  Placed cells coloured by design unit, as PNG
# =============================================================================
"""Draw every placed instance of a DEF as a filled box coloured by the first
part of its hierarchical name, so that the floorplan's regions can be seen.

usage: unit_map.py DEF OUT.png --lef LEF [--lef LEF ...] [--scale PX_PER_UM]
"""

import argparse
import re
import struct
import sys
import zlib

# Unit colours, first match wins
UNITS = [
    (r"u_rx_decode\.g_decoder\[?0", (230, 80, 60)),
    (r"u_rx_decode\.g_decoder\[?1", (240, 130, 50)),
    (r"u_rx_decode\.g_decoder\[?2", (230, 80, 60)),
    (r"u_rx_decode\.g_decoder\[?3", (240, 130, 50)),
    (r"u_rx_decode", (250, 170, 90)),
    (r"u_rx_check", (240, 220, 60)),
    (r"u_deinterleave|u_framer", (90, 200, 90)),
    (r"u_rx_fifo|u_rx_capture", (60, 200, 210)),
    (r"u_tx_stage", (70, 110, 230)),
    (r"u_crc_gen", (150, 90, 220)),
    (r"u_interleave|g_encoder", (200, 90, 200)),
    (r"u_tx_fifo", (220, 60, 160)),
    (r"u_tx_launch", (250, 250, 250)),
    (r"u_lane", (90, 120, 160)),
    (r"g_group\[?\d+\]?\.u_replay_buf|u_replay", (70, 110, 230)),
    (r"g_group\[?\d+\]?\.u_rx_buf|u_rx_buf", (60, 200, 210)),
    (r"g_group|u_retry", (240, 130, 50)),
    (r"u_noc", (90, 200, 90)),
    (r"u_ahb|u_regs", (240, 220, 60)),
    (r"TAP|PHY_EDGE|FILLER|DECAP", (45, 45, 45)),
]
OTHER = (140, 140, 140)
BACKGROUND = (0, 0, 0)
OUTLINE = (200, 200, 200)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def colour_of(instance):
    name = instance.replace("\\", "").replace("/", ".")
    for pattern, colour in UNITS:
        if re.match(pattern, name):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scale", type=float, default=6.0)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not components:
        sys.exit("unit_map: no COMPONENTS section")

    width = max(1, int((die[2] - die[0]) * args.scale))
    height = max(1, int((die[3] - die[1]) * args.scale))
    pixels = bytearray(BACKGROUND * (width * height))
    unknown = set()
    drawn = 0
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            continue
        instance, master, x, y, orient = match.groups()
        if master not in sizes:
            unknown.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = int((int(x) / units - die[0]) * args.scale)
        bottom = int((int(y) / units - die[1]) * args.scale)
        right = max(left + 1, int(left + cell_width * args.scale))
        top = max(bottom + 1, int(bottom + cell_height * args.scale))
        colour = bytes(colour_of(instance))
        for row in range(max(0, bottom), min(height, top)):
            start = (height - 1 - row) * width
            for column in range(max(0, left), min(width, right)):
                pixels[(start + column) * 3:(start + column) * 3 + 3] = colour
        drawn += 1
    if unknown:
        sys.exit(f"unit_map: no LEF size for {len(unknown)} masters, e.g. {sorted(unknown)[0]}")
    if not drawn:
        sys.exit("unit_map: no placed instance")

    for column in range(width):
        pixels[column * 3:column * 3 + 3] = bytes(OUTLINE)
        pixels[((height - 1) * width + column) * 3:((height - 1) * width + column) * 3 + 3] = bytes(OUTLINE)
    for row in range(height):
        pixels[row * width * 3:row * width * 3 + 3] = bytes(OUTLINE)
        pixels[(row * width + width - 1) * 3:(row * width + width - 1) * 3 + 3] = bytes(OUTLINE)

    write_png(args.png, width, height, pixels)
    print(f"unit_map: {drawn} instances, {width} x {height} px")


if __name__ == "__main__":
    main()

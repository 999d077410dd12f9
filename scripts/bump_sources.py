#!/usr/bin/env python3
# =============================================================================
# bump_sources.py  Supply feed points of the assumed bump array
# =============================================================================
"""Print the [power] feed points of the top's assumed bump array as TOML.

usage: bump_sources.py LEF

The array is the Cunner-FEC specification's (section 11.2): VDD bumps at
(25 + 50i, 25 + 50j) um from the block's origin, VSS bumps offset by 25 um
in both directions, each a pad of PAD_UM across that feeds the M9 straps of
its net under it. A bump gives one feed point on every strap of its net that
its pad covers, at the pad's centre line and a third of the pad above and
below it. The straps are read from the LEF's supply pins. The script fails
when a bump covers no strap of its net.
"""

import argparse
import sys

PITCH_UM = 50.0
VDD_OFFSET_UM = 25.0
VSS_OFFSET_UM = 50.0
PAD_UM = 25.0
LAYER = "M9"


def read_straps(path):
    size = None
    straps = {"VDD": [], "VSS": []}
    net = None
    layer = None
    with open(path) as lef:
        for raw in lef:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                net = words[1] if words[1] in straps else None
            elif words[0] == "OBS" or (words[0] == "END" and words[1:2] == [net]):
                net = None
            elif words[0] == "LAYER" and net:
                layer = words[1]
            elif words[0] == "RECT" and net and layer == LAYER:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                straps[net].append((x1, y1, x2, y2))
    if size is None or not straps["VDD"] or not straps["VSS"]:
        raise ValueError(f"{path}: no SIZE or no {LAYER} supply straps")
    return size, straps


def feed_points(size, straps, offset):
    width, height = size
    points = []
    y = offset
    while y < height:
        x = offset
        while x < width:
            covered = [strap for strap in straps
                       if strap[0] < x + PAD_UM / 2 and strap[2] > x - PAD_UM / 2]
            if not covered:
                raise ValueError(f"bump at ({x}, {y}) covers no strap")
            for x1, y1, x2, y2 in covered:
                for dy in (-PAD_UM / 3, 0.0, PAD_UM / 3):
                    point_y = min(max(y + dy, y1 + 0.1), y2 - 0.1)
                    points.append((round((x1 + x2) / 2, 3), round(point_y, 3)))
            x += PITCH_UM
        y += PITCH_UM
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    args = parser.parse_args()
    try:
        size, straps = read_straps(args.lef)
        vdd = feed_points(size, straps["VDD"], VDD_OFFSET_UM)
        vss = feed_points(size, straps["VSS"], VSS_OFFSET_UM)
    except (OSError, ValueError) as error:
        print(f"bump_sources: {error}", file=sys.stderr)
        return 1
    for net, points in (("VDD", vdd), ("VSS", vss)):
        entries = ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in points)
        print(f"sources.{net} = [{entries}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())

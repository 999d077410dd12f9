#!/usr/bin/env python3
# =============================================================================
# check_cells.py  Core utilization and SLVT share of a level
# =============================================================================
"""Hold a routed level's cells to the utilization and threshold-voltage targets.

usage: check_cells.py utilization --census FILE
       check_cells.py vt --census LEVEL=FILE [--census LEVEL=FILE ...]

Each FILE is the output of scripts/cell_census.tcl for one database.

utilization  the routed lane's standard cells over its core, as the flow
             counts them: every instance but fill and decap cells (LEF
             class CORE SPACER), so taps and tie cells count. The core is
             the floorplan's core area. The figure must lie within one
             point of 72%.
vt           per level, the SLVT share of the logic cells, by count and by
             area, each at most 32%. Logic cells are those of LEF class
             CORE and its tie cells; fill, decap and tap cells carry no
             logic and are left out, and so are blocks and memories. The
             threshold voltage is read from the master's suffix (_R, _L,
             _SL).

One FIGURE line is printed per figure, then a one-line verdict. The exit
status is 1 when a target is missed, or a census is missing, truncated, or
holds a line that cannot be read.
"""

import argparse
import re
import sys

from check_clocks import ReportError, number, read_figures

# Cunner-FEC specification, section 9.1: the routed lane's core is 72% full
# of standard cells. The core's edges are rounded up to the row and site
# grid, which can cost up to half a point, so the figure is held within one
# point of the target.
UTILIZATION_PCT = 72.0
UTILIZATION_TOLERANCE_PCT = 1.0

# Cunner-FEC specification, section 11.4
SLVT_SHARE_PCT = 32.0

CELL_LINE = re.compile(r"^cell (\S+) (\S+) (\d+) (\d+\.\d+)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

LOGIC_CLASSES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
PHYSICAL_CLASSES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "BLOCK")


def read_census(path):
    figures = read_figures(path)
    cells = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if not line.startswith("cell"):
                continue
            match = CELL_LINE.match(line.rstrip("\n"))
            if not match:
                raise ReportError(f"{path}:{line_number}: cannot read '{line.strip()}'")
            master, kind, count, area = match.groups()
            cells.append((master, kind, int(count), float(area)))
    if not cells:
        raise ReportError(f"{path}: no cells")
    core = number(figures, "core_area", path)
    if core <= 0:
        raise ReportError(f"{path}: the core has no area")
    return figures.get("design"), core, cells


def check_utilization(path):
    design, core, cells = read_census(path)
    if design != "cfec_lane":
        raise ReportError(f"{path}: census of {design}, not of the lane")
    counted = sum(area for master, kind, count, area in cells if kind != "CORE_SPACER")
    utilization = 100.0 * counted / core
    low = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT
    high = UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    print(f"FIGURE lane_cell_area_um2 {counted:.1f}")
    print(f"FIGURE lane_core_area_um2 {core:.1f}")
    print(f"FIGURE lane_utilization_pct {utilization:.2f}")
    if low <= utilization <= high:
        print(f"PASS utilization-lane: {utilization:.2f}% within {low:.0f} to {high:.0f}%")
        return 0
    print(f"FAIL utilization-lane: {utilization:.2f}% outside {low:.0f} to {high:.0f}%")
    return 1


def vt_shares(path, cells):
    count = {}
    area = {}
    for master, kind, number, total in cells:
        if kind in PHYSICAL_CLASSES:
            continue
        if kind not in LOGIC_CLASSES:
            raise ReportError(f"{path}: {master} is of class {kind}, neither logic nor physical")
        match = VT_SUFFIX.search(master)
        if not match:
            raise ReportError(f"{path}: {master} has no threshold-voltage suffix")
        vt = VT_NAMES[match.group(1)]
        count[vt] = count.get(vt, 0) + number
        area[vt] = area.get(vt, 0.0) + total
    if not count:
        raise ReportError(f"{path}: no logic cells")
    return count, area


def check_vt(entries):
    misses = []
    levels = []
    for entry in entries:
        level, _, path = entry.partition("=")
        if not level or not path:
            raise ReportError(f"--census {entry}: give LEVEL=FILE")
        design, core, cells = read_census(path)
        count, area = vt_shares(path, cells)
        count_share = 100.0 * count.get("SLVT", 0) / sum(count.values())
        area_share = 100.0 * area.get("SLVT", 0.0) / sum(area.values())
        print(f"FIGURE {level}_logic_cells {sum(count.values())}")
        print(f"FIGURE {level}_slvt_cell_share_pct {count_share:.1f}")
        print(f"FIGURE {level}_slvt_area_share_pct {area_share:.1f}")
        for share, kind in ((count_share, "cells"), (area_share, "cell area")):
            if share > SLVT_SHARE_PCT:
                misses.append(f"{level} {share:.1f}% of {kind} over {SLVT_SHARE_PCT:.0f}%")
        levels.append(level)
    if misses:
        print(f"FAIL vt: {'; '.join(misses)}")
        return 1
    print(f"PASS vt: SLVT at most {SLVT_SHARE_PCT:.0f}% of cells and cell area at {', '.join(levels)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     usage=argparse.SUPPRESS)
    parser.add_argument("rule", choices=("utilization", "vt"))
    parser.add_argument("--census", action="append", required=True, metavar="[LEVEL=]FILE")
    arguments = parser.parse_args()

    try:
        if arguments.rule == "utilization":
            if len(arguments.census) != 1:
                raise ReportError("give the lane's census once")
            return check_utilization(arguments.census[0])
        return check_vt(arguments.census)
    except ReportError as error:
        print(f"FAIL {arguments.rule}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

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
vt           per level, the SLVT share of the logic cells counted in
             cells, below 32%. The share of their area is printed beside
             it without a verdict. Logic cells are those of LEF class CORE
             and its tie cells; fill, decap and tap cells carry no logic
             and are left out, and so are blocks and memories. The
             threshold voltage is read from the master's suffix (_R, _L,
             _SL). Where a level holds blocks whose census is given too
             (the top's lanes), the share over the whole block is printed
             as well.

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

# Cunner-FEC specification, section 11.4 (Threshold voltages): SLVT cells
# stay below 32% of the cells at each level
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
    blocks = {}
    for master, kind, number, total in cells:
        if kind == "BLOCK":
            blocks[master] = blocks.get(master, 0) + number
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
    return count, area, blocks


def check_vt(entries):
    misses = []
    levels = {}
    for entry in entries:
        level, _, path = entry.partition("=")
        if not level or not path:
            raise ReportError(f"--census {entry}: give LEVEL=FILE")
        if level in levels:
            raise ReportError(f"--census {level} given twice")
        design, core, cells = read_census(path)
        count, area, blocks = vt_shares(path, cells)
        levels[level] = (design, count, area, blocks)
        cell_share = 100.0 * count.get("SLVT", 0) / sum(count.values())
        area_share = 100.0 * area.get("SLVT", 0.0) / sum(area.values())
        print(f"FIGURE {level}_logic_cells {sum(count.values())}")
        print(f"FIGURE {level}_slvt_cells {count.get('SLVT', 0)}")
        print(f"FIGURE {level}_slvt_cell_share_pct {cell_share:.2f}")
        print(f"FIGURE {level}_slvt_area_share_pct {area_share:.2f}")
        if cell_share >= SLVT_SHARE_PCT:
            misses.append(f"{level} {cell_share:.2f}% of cells, not below {SLVT_SHARE_PCT:.0f}%")

    # The whole block, each level's cells counted once per instance
    designs = {design: (count, area) for design, count, area, blocks in levels.values()}
    for level, (design, count, area, blocks) in levels.items():
        blocks = {block: instances for block, instances in blocks.items() if block in designs}
        if not blocks:
            continue
        total_count = dict(count)
        total_area = dict(area)
        for block, instances in blocks.items():
            for vt, number in designs[block][0].items():
                total_count[vt] = total_count.get(vt, 0) + instances * number
            for vt, value in designs[block][1].items():
                total_area[vt] = total_area.get(vt, 0.0) + instances * value
        held = ", ".join(f"{instances} {block}" for block, instances in sorted(blocks.items()))
        print(f"FIGURE {level}_with_blocks_logic_cells {sum(total_count.values())}")
        print(f"FIGURE {level}_with_blocks_slvt_cell_share_pct "
              f"{100.0 * total_count.get('SLVT', 0) / sum(total_count.values()):.2f}")
        print(f"FIGURE {level}_with_blocks_slvt_area_share_pct "
              f"{100.0 * total_area.get('SLVT', 0.0) / sum(total_area.values()):.2f}")
        print(f"NOTE {level}_with_blocks counts {design} with {held}")

    if misses:
        print(f"FAIL vt: {'; '.join(misses)}")
        return 1
    print(f"PASS vt: SLVT below {SLVT_SHARE_PCT:.0f}% of the cells at {', '.join(levels)}")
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

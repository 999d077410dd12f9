#!/usr/bin/env python3
# =============================================================================
# capture_table.py  The receive capture's figures in one table
# =============================================================================
"""Reads the four reports of scripts/capture_timing.tcl (slow and fast, func
and shift) and prints the figures of the specification's section 10.2 in
ps. Fails on a missing or incomplete report, a missing figure, an unparsed
line, a report that names another corner or mode than its file, and on the
section's limits: capture skew over 60 ps, rx_fclk insertion over 380 ps,
or negative setup or hold at the pins or from the bank to the FIFO's rows.
"""

import re
import sys
from pathlib import Path

SKEW_LIMIT = 60.0
INSERTION_LIMIT = 380.0

NEEDED = [
    "bank.early", "bank.late", "bank.skew", "bank.sinks",
    "entry.early", "entry.late", "entry.sinks",
    "pins.hold.worst", "pins.hold.delay_min", "pins.hold.delay_max", "pins.hold.paths",
    "pins.setup.worst", "pins.setup.paths",
    "rows.hold.worst", "rows.hold.paths",
]


def read(path):
    """Figures of one report, keyed by name"""
    figures = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("figure "):
            continue
        parts = line.split()
        if len(parts) != 3:
            raise ValueError(f"{path}: unparsed line: {line}")
        figures[parts[1]] = parts[2]
    if figures.get("done") != "1":
        raise ValueError(f"{path}: incomplete report (no 'figure done 1')")
    name = Path(path).stem
    match = re.fullmatch(r"capture_(slow|fast)_(func|shift)", name)
    if not match:
        raise ValueError(f"{path}: not a capture_CORNER_MODE report")
    if (figures.get("corner"), figures.get("mode")) != match.groups():
        raise ValueError(f"{path}: reports {figures.get('corner')}/{figures.get('mode')}")
    values = {}
    for key in NEEDED:
        if key not in figures:
            raise ValueError(f"{path}: figure {key} missing")
        values[key] = float(figures[key])
    return match.groups(), values


def main(paths):
    reports = {}
    for path in paths:
        key, values = read(path)
        reports[key] = values
    wanted = [(c, m) for c in ("slow", "fast") for m in ("func", "shift")]
    missing = [f"{c}/{m}" for c, m in wanted if (c, m) not in reports]
    if missing:
        raise ValueError("reports missing: " + ", ".join(missing))

    ss, ff = reports[("slow", "func")], reports[("fast", "func")]
    ss_shift, ff_shift = reports[("slow", "shift")], reports[("fast", "shift")]
    rows = [
        ("C at the bank, SS", f"{ss['bank.early']:.1f} to {ss['bank.late']:.1f}"),
        ("C at the bank, FF", f"{ff['bank.early']:.1f} to {ff['bank.late']:.1f}"),
        ("skew over the bank, SS and FF", f"{ss['bank.skew']:.1f}, {ff['bank.skew']:.1f}"),
        ("C at the FIFO entries, SS", f"{ss['entry.early']:.1f} to {ss['entry.late']:.1f}"),
        ("C at the FIFO entries, FF", f"{ff['entry.early']:.1f} to {ff['entry.late']:.1f}"),
        ("D after repair, SS", f"{ss['pins.hold.delay_min']:.1f} to {ss['pins.hold.delay_max']:.1f}"),
        ("D after repair, FF", f"{ff['pins.hold.delay_min']:.1f} to {ff['pins.hold.delay_max']:.1f}"),
        ("shift hold at the pins, SS and FF", f"{ss_shift['pins.hold.worst']:+.1f}, {ff_shift['pins.hold.worst']:+.1f}"),
        ("functional hold at the pins, SS and FF", f"{ss['pins.hold.worst']:+.1f}, {ff['pins.hold.worst']:+.1f}"),
        ("functional setup at the pins, SS", f"{ss['pins.setup.worst']:+.1f}"),
        ("hold from the bank to the rows, SS", f"{ss['rows.hold.worst']:+.1f} ({int(ss['rows.hold.paths'])} ends)"),
        ("hold from the bank to the rows, FF", f"{ff['rows.hold.worst']:+.1f} ({int(ff['rows.hold.paths'])} ends)"),
    ]
    width = max(len(r[0]) for r in rows)
    for label, value in rows:
        print(f"{label:<{width}}  {value}")

    failures = []
    for (corner, mode), values in sorted(reports.items()):
        tag = f"{corner}/{mode}"
        if values["bank.skew"] > SKEW_LIMIT:
            failures.append(f"{tag}: capture skew {values['bank.skew']:.1f} ps over {SKEW_LIMIT}")
        if max(values["bank.late"], values["entry.late"]) > INSERTION_LIMIT:
            failures.append(f"{tag}: rx_fclk insertion over {INSERTION_LIMIT} ps")
        for key in ("pins.hold.worst", "rows.hold.worst"):
            if values[key] < 0:
                failures.append(f"{tag}: {key} {values[key]:+.1f} ps")
        if corner == "slow" and values["pins.setup.worst"] < 0:
            failures.append(f"{tag}: setup at the pins {values['pins.setup.worst']:+.1f} ps")
    for failure in failures:
        print("FAIL " + failure)
    print("PASS" if not failures else f"FAIL ({len(failures)})")
    return 0 if not failures else 1


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: capture_table.py capture_CORNER_MODE.txt ...")
    try:
        sys.exit(main(sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

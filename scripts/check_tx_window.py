#!/usr/bin/env python3
# =============================================================================
# check_tx_window.py  Transmit data window at the pins
# =============================================================================
"""Hold every tx_data pin to the window around its group's tx_fwd_clk pin.

usage: check_tx_window.py --report CORNER=FILE [--report CORNER=FILE ...] [--groups N]

Each FILE is the output of scripts/lane_timing.tcl (one group) or of
scripts/flat_timing.tcl in functional mode (eight groups) for one corner.
Both arrivals count from the rising edge of tx_clk at its pin, midway
between early and late, without the 5% derate. Per group and corner:

  late         data after the forwarded clock's edge, at most 50 ps
  early        data before it, at most 50 ps
  setup, hold  worst slack of the data pins under the functional
               constraints (uncertainty and derates included), at least 0

One FIGURE line is printed per figure, then a one-line verdict. The exit
status is 1 when a group misses, or a report is missing, truncated, or
holds a line that cannot be read.
"""

import argparse
import sys

from check_clocks import CORNERS, ReportError, Verdict, corner_reports, number, read_corner

# Cunner-FEC specification, section 10.3 (Transmit window): data and
# forwarded clock within 50 ps of each other at the pins
WINDOW_PS = 50.0
GROUP_PINS = 80


def check_window(verdict, figures, path, corner, groups, prefix=""):
    for group in range(groups):
        def value(name):
            return number(figures, f"window.{group}.{name}", path)

        if value("pins") != GROUP_PINS:
            verdict.fail(f"group {group} has {value('pins'):.0f} data pins at {corner}, not {GROUP_PINS}")
        tag = f"{group}_{corner}"
        verdict.at_most(f"{prefix}tx_window_late_{tag}_ps", value("late"), WINDOW_PS,
                        f"group {group} data after tx_fwd_clk at {corner}")
        verdict.at_most(f"{prefix}tx_window_early_{tag}_ps", value("early"), WINDOW_PS,
                        f"group {group} data before tx_fwd_clk at {corner}")
        verdict.figure(f"{prefix}tx_data_spread_{tag}_ps", value("spread"))
        verdict.at_least(f"{prefix}tx_window_setup_slack_{tag}_ps", value("setup_slack"), 0.0,
                         f"group {group} window setup slack at {corner}")
        verdict.at_least(f"{prefix}tx_window_hold_slack_{tag}_ps", value("hold_slack"), 0.0,
                         f"group {group} window hold slack at {corner}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     usage=argparse.SUPPRESS)
    parser.add_argument("--report", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--groups", type=int, default=1, help="groups in the report (1 lane, 8 top)")
    arguments = parser.parse_args()

    verdict = Verdict("tx-window")
    try:
        reports = corner_reports(arguments.report)
        for corner in CORNERS:
            if corner not in reports:
                raise ReportError(f"no report for the {corner} corner")
        for corner, path in reports.items():
            figures = read_corner(path, corner)
            if figures.get("mode", "func") != "func":
                raise ReportError(f"{path}: the report is for mode {figures['mode']}, not func")
            check_window(verdict, figures, path, corner, arguments.groups)
            if figures.get("parasitics", figures.get("top_wires")) != "extracted":
                verdict.note(f"the {corner} figures rest on wires estimated before routing")
    except ReportError as error:
        verdict.fail(str(error))
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# check_flat_timing.py  Flat timing of the top with its lanes
# =============================================================================
"""Judge flat timing across the hierarchy in both modes at both corners.

usage: check_flat_timing.py --report MODE_CORNER=FILE ...

Each FILE is the output of scripts/flat_timing.tcl for one mode (func or
shift) and corner (slow or fast), and all four must be given. Per session:

  slack     worst (WNS) and total negative (TNS) setup and hold slack of
            the endpoints that each clock captures, at least 0
Per functional session, with arrivals at register clock pins taken midway
between early and late:
  core_clk  insertion at each lane's flops at most 650 ps, skew within each
            lane at most 60 ps, and over every flop of the block at most
            120 ps
  rx_fclk   per group, insertion at most 380 ps and skew over the capture
            bank at most 60 ps
  tx_clk    per group, launch bank skew at most 15 ps
  window    per group, as scripts/check_tx_window.py judges it

One FIGURE line is printed per figure, then a one-line verdict. The exit
status is 1 when a limit is missed, or a report is missing, truncated, or
holds a line that cannot be read.
"""

import argparse
import re
import sys

from check_clocks import ReportError, Verdict, number, read_figures
from check_tx_window import check_window

# Cunner-FEC specification, section 10.1
CORE_INSERTION_PS = 650.0
CORE_LANE_SKEW_PS = 60.0
CORE_BLOCK_SKEW_PS = 120.0

# Cunner-FEC specification, section 10.2
RX_INSERTION_PS = 380.0
RX_CAPTURE_SKEW_PS = 60.0

# Cunner-FEC specification, section 10.3
TX_LAUNCH_SKEW_PS = 15.0

GROUPS = 8
SESSIONS = ("func_slow", "func_fast", "shift_slow", "shift_fast")
SLACK_FIGURE = re.compile(r"^slack\.(setup|hold)\.(\S+)\.wns$")


def check_slack(verdict, figures, path, session):
    clocks = 0
    idle = {}
    for name in sorted(figures):
        match = SLACK_FIGURE.match(name)
        if not match:
            continue
        check, clock = match.groups()
        clocks += 1
        if figures[name] == "none":
            idle.setdefault(clock, []).append(check)
            continue
        tag = f"{session}_{clock}"
        verdict.at_least(f"flat_{check}_wns_{tag}_ps", number(figures, name, path), 0.0,
                         f"{check} WNS of {clock} in {session}")
        verdict.figure(f"flat_{check}_tns_{tag}_ps", number(figures, f"slack.{check}.{clock}.tns", path))
    if not clocks:
        verdict.fail(f"{path}: no slack figures")
    if idle:
        names = ", ".join(f"{clock}" if len(checks) == 2 else f"{clock} ({checks[0]})"
                          for clock, checks in sorted(idle.items()))
        verdict.note(f"no path ends at {names} in {session}")


def check_clocks(verdict, figures, path, corner):
    def value(name):
        return number(figures, name, path)

    for group in range(GROUPS):
        if value(f"core_clk.lane.{group}.sinks") < 1:
            verdict.fail(f"no core_clk flops in lane {group} at {corner}")
        verdict.at_most(f"flat_core_clk_insertion_lane{group}_{corner}_ps", value(f"core_clk.lane.{group}.insertion"),
                        CORE_INSERTION_PS, f"core_clk insertion in lane {group} at {corner}")
        verdict.at_most(f"flat_core_clk_skew_lane{group}_{corner}_ps", value(f"core_clk.lane.{group}.skew"),
                        CORE_LANE_SKEW_PS, f"core_clk skew in lane {group} at {corner}")
    verdict.figure(f"flat_core_clk_insertion_top_{corner}_ps", value("core_clk.top.insertion"))
    verdict.at_most(f"flat_core_clk_skew_block_{corner}_ps", value("core_clk.block.skew"), CORE_BLOCK_SKEW_PS,
                    f"core_clk skew over the block at {corner}")

    for group in range(GROUPS):
        if value(f"rx_capture.{group}.sinks") != 90 or value(f"tx_launch.{group}.sinks") != 80:
            verdict.fail(f"group {group} has {value(f'rx_capture.{group}.sinks'):.0f} capture and "
                         f"{value(f'tx_launch.{group}.sinks'):.0f} launch registers at {corner}, not 90 and 80")
        verdict.at_most(f"flat_rx_fclk_insertion_{group}_{corner}_ps", value(f"rx_fclk.{group}.insertion"),
                        RX_INSERTION_PS, f"rx_fclk_{group} insertion at {corner}")
        verdict.at_most(f"flat_rx_capture_skew_{group}_{corner}_ps", value(f"rx_capture.{group}.skew"),
                        RX_CAPTURE_SKEW_PS, f"group {group} capture skew at {corner}")
        verdict.at_most(f"flat_tx_launch_skew_{group}_{corner}_ps", value(f"tx_launch.{group}.skew"),
                        TX_LAUNCH_SKEW_PS, f"group {group} launch skew at {corner}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     usage=argparse.SUPPRESS)
    parser.add_argument("--report", action="append", required=True, metavar="MODE_CORNER=FILE")
    arguments = parser.parse_args()

    verdict = Verdict("flat-timing")
    try:
        reports = {}
        for entry in arguments.report:
            session, _, path = entry.partition("=")
            if session not in SESSIONS or not path or session in reports:
                raise ReportError(f"--report {entry}: give each of {', '.join(SESSIONS)} once")
            reports[session] = path
        for session in SESSIONS:
            if session not in reports:
                verdict.fail(f"no report for {session}")
                continue
            path = reports[session]
            mode, corner = session.split("_")
            figures = read_figures(path)
            if (figures.get("mode"), figures.get("corner")) != (mode, corner):
                raise ReportError(f"{path}: the report is for {figures.get('mode')} at {figures.get('corner')}, "
                                  f"not {mode} at {corner}")
            check_slack(verdict, figures, path, session)
            if mode == "func":
                check_clocks(verdict, figures, path, corner)
                check_window(verdict, figures, path, corner, GROUPS, prefix="flat_")
            if figures.get("top_wires") != "extracted":
                verdict.note(f"{session} rests on the top's wires estimated from placement")
            if number(figures, "unannotated_drivers", path) > 0:
                verdict.fail(f"{figures['unannotated_drivers']} driven nets without parasitics in {session}")
    except ReportError as error:
        verdict.fail(str(error))
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())

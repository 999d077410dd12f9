#!/usr/bin/env python3
# =============================================================================
# check_flat_timing.py  Flat timing of the top with its lanes
# =============================================================================
"""Judge flat timing across the hierarchy in both modes at both corners.

usage: check_flat_timing.py --report MODE_CORNER=FILE ...

Each FILE is the output of scripts/flat_timing.tcl for one mode (func or
shift) and corner (slow or fast), and all four must be given. Per session,
the worst (WNS) and total negative (TNS) setup and hold slack must be at
least 0:

  by clock  over the endpoints that each clock captures
  by class  over the endpoints of each path class of flat_timing.tcl
            (scan, resets, SRAM inputs and outputs, retry loop, stream
            hops, register chain, PHY pins, inside a lane, other)

The figures are those of the flat netlist, as timed. No allowance is made
for the difference between flat timing and the lane's own timing through
its abstract.

One FIGURE line is printed per figure, a table per session, and a one-line
verdict. The exit status is 1 when a slack is negative, or a report is
missing, truncated, is for another session or reads other parasitics, or
holds a line that cannot be read.
"""

import argparse
import re
import sys

from check_clocks import ReportError, Verdict, number, read_figures

SESSIONS = ("func_slow", "func_fast", "shift_slow", "shift_fast")
CHECKS = ("setup", "hold")
CLASSES = ("scan", "resets", "sram_inputs", "sram_outputs", "retry_loop", "stream_hops", "register_chain",
           "phy", "lane", "other")
LANES = 8

SLACK_FIGURE = re.compile(r"^slack\.(setup|hold)\.(\S+)\.wns$")
PATH_LINE = re.compile(r"^path (setup|hold) (\S+) (-?\d+\.\d+) (\S+) (\S+)$")


def read_paths(path):
    """Worst path of each class and check, from the report's path lines."""
    paths = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if not line.startswith("path"):
                continue
            match = PATH_LINE.match(line.rstrip("\n"))
            if not match or match.group(2) not in CLASSES:
                raise ReportError(f"{path}:{line_number}: cannot read '{line.strip()}'")
            check, name, slack, start, end = match.groups()
            paths[(check, name)] = (float(slack), start, end)
    return paths


def check_inputs(verdict, figures, path, session, corner):
    if number(figures, "lane_instances", path) != LANES:
        verdict.fail(f"{path}: {figures['lane_instances']} lane instances, not {LANES}")
    if number(figures, "unannotated_drivers", path) > 0:
        verdict.fail(f"{figures['unannotated_drivers']} driven nets without parasitics in {session}")
    wires = figures.get("top_wires")
    if wires == "extracted":
        if corner not in figures.get("top_spef", ""):
            verdict.fail(f"{session} read the top's parasitics from {figures.get('top_spef')}, "
                         f"not from the {corner} corner's file")
    elif wires == "estimated":
        verdict.note(f"{session} rests on the top's wires estimated before routing")
    else:
        verdict.fail(f"{path}: top_wires is '{wires}'")


def check_clock_slack(verdict, figures, path, session):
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


def check_class_slack(verdict, figures, paths, path, session):
    """Slack of every path class, and a table of them."""
    rows = []
    for name in CLASSES:
        row = [name]
        for check in CHECKS:
            key = f"class.{check}.{name}"
            endpoints = number(figures, f"{key}.endpoints", path)
            tns = number(figures, f"{key}.tns", path)
            failing = number(figures, f"{key}.failing", path)
            if figures.get(f"{key}.wns") == "none":
                if endpoints != 0:
                    raise ReportError(f"{path}: {key} has {endpoints:.0f} endpoints and no WNS")
                row += ["-", "-", "0"]
                continue
            wns = number(figures, f"{key}.wns", path)
            if (check, name) not in paths:
                raise ReportError(f"{path}: no worst path of {key}")
            tag = f"{session}_{name}"
            verdict.at_least(f"flat_class_{check}_wns_{tag}_ps", wns, 0.0, f"{check} WNS of {name} in {session}")
            verdict.figure(f"flat_class_{check}_tns_{tag}_ps", tns)
            if wns < 0:
                slack, start, end = paths[(check, name)]
                verdict.note(f"{session} {name} {check} {slack:.1f} ps ({failing:.0f} endpoints): {start} to {end}")
            row += [f"{wns:.1f}", f"{tns:.1f}", f"{endpoints:.0f}"]
        rows.append(row)
    if all(row[1] == "-" and row[4] == "-" for row in rows if row[0] != "other"):
        raise ReportError(f"{path}: no path in any class")

    print(f"{session:<14} {'setup WNS':>10} {'TNS':>10} {'endpoints':>10} {'hold WNS':>10} {'TNS':>10} "
          f"{'endpoints':>10}")
    for row in rows:
        print(f"{row[0]:<14} " + " ".join(f"{cell:>10}" for cell in row[1:]))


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
            paths = read_paths(path)
            if (figures.get("mode"), figures.get("corner")) != (mode, corner):
                raise ReportError(f"{path}: the report is for {figures.get('mode')} at {figures.get('corner')}, "
                                  f"not {mode} at {corner}")
            check_inputs(verdict, figures, path, session, corner)
            check_clock_slack(verdict, figures, path, session)
            check_class_slack(verdict, figures, paths, path, session)
    except ReportError as error:
        verdict.fail(str(error))
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())

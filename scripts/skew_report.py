#!/usr/bin/env python3
# =============================================================================
# skew_report.py  Per-group capture and launch skew reports
# =============================================================================
"""Write each group's capture and launch report and a summary of all groups.

usage: skew_report.py --report slow=FILE --report fast=FILE --output DIR

Each FILE is the output of scripts/skew_report.tcl for one corner. DIR gets
skew_group_G.txt for each group G, with both corners, and skew_summary.rst,
one row per group and corner. Per group and corner:

  capture    insertion of rx_fclk_G at its capture flops at most 380 ps, and
             their skew at most 60 ps, counted from the rx_fclk[G] pin
  receive    setup and hold slack of every rx_data and rx_grade pin of the
             group against the PHY window, at least 0
  launch     every tx_data pin of the group within 50 ps of the falling
             edge of tx_fwd_clk[G], both counted from the tx_clk[G] pin, and
             the window's setup and hold slack at least 0

Arrivals are midway between early and late, without the 5% derate. Slacks
are the timer's, derate and uncertainty included.

One FIGURE line is printed per figure, then a one-line verdict. The exit
status is 1 when a limit is missed, or a report is missing, truncated, for
another corner, lacks a group or a pin, or holds a line that cannot be read.
The reports are written only when both corners are complete.
"""

import argparse
import pathlib
import re
import sys
import textwrap

from check_clocks import CORNERS, ERROR_LINE, FIGURE_LINE, NUMBER, ReportError, Verdict, corner_reports

# -----------------------------------------------------------------------------
# Limits in ps
# -----------------------------------------------------------------------------

# Cunner-FEC specification, section 10.2 (Forwarded receive clock): insertion
# and skew over a group's capture flops
RX_INSERTION_PS = 380.0
RX_CAPTURE_SKEW_PS = 60.0

# Cunner-FEC specification, section 10.3 (Transmit window): data within 50 ps
# of the forwarded clock's edge at the pins, on either side
TX_WINDOW_PS = 50.0

# Both PHY windows are stated as the constraints' input and output delays,
# so every pin slack must be at least 0.
SLACK_PS = 0.0

GROUPS = 8
RX_DATA_BITS = 80
RX_GRADE_BITS = 10
TX_DATA_BITS = 80
CAPTURE_FLOPS = RX_DATA_BITS + RX_GRADE_BITS

PROCESS = {"slow": "SS", "fast": "FF"}

# Figures of the session that must match its own lines, to within rounding
AGREEMENT_PS = 0.15

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

TIME = r"(-?\d+\.\d+)"
RECORDS = {
    "capture": re.compile(rf"^capture (\d+) (\S+) {TIME}$"),
    "port": re.compile(rf"^port (\d+) (\S+) {TIME} {TIME}$"),
    "launch": re.compile(rf"^launch (\d+) (\S+) {TIME} {TIME} {TIME} {TIME}$"),
    "forward": re.compile(rf"^forward (\d+) (\S+) {TIME} {TIME}$"),
}


def read_session(path, corner):
    """Figures and per-group lines of one corner's session."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")

    figures = {}
    groups = {group: {kind: {} for kind in RECORDS} for group in range(GROUPS)}
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        if ERROR_LINE.match(line):
            raise ReportError(f"{where}: {line.strip()}")
        kind = line.split(" ", 1)[0]
        if kind == "figure":
            match = FIGURE_LINE.match(line)
            if not match:
                raise ReportError(f"{where}: cannot read '{line.strip()}'")
            name, value = match.groups()
            if name in figures:
                raise ReportError(f"{where}: {name} given twice")
            figures[name] = value
            continue
        if kind not in RECORDS:
            continue
        match = RECORDS[kind].match(line)
        if not match:
            raise ReportError(f"{where}: cannot read '{line.strip()}'")
        group, name = int(match.group(1)), match.group(2)
        if group not in groups:
            raise ReportError(f"{where}: no group {group}")
        entries = groups[group][kind]
        if name in entries:
            raise ReportError(f"{where}: {kind} {name} given twice")
        entries[name] = tuple(float(value) for value in match.groups()[2:])

    if figures.get("done") != "1":
        raise ReportError(f"{path}: the report ends before its last figure")
    if figures.get("corner") != corner:
        raise ReportError(f"{path}: the report is for corner {figures.get('corner')}, not {corner}")
    if figures.get("mode") != "func":
        raise ReportError(f"{path}: the report is for mode {figures.get('mode')}, not func")
    return figures, groups


def check_inputs(verdict, figures, path, corner):
    if figures.get("lane_instances") != str(GROUPS):
        verdict.fail(f"{path}: {figures.get('lane_instances')} lane instances, not {GROUPS}")
    if figures.get("unannotated_drivers") != "0":
        verdict.fail(f"{path}: {figures.get('unannotated_drivers')} driven nets without parasitics")
    wires = figures.get("top_wires")
    if wires == "extracted":
        if corner not in figures.get("top_spef", ""):
            verdict.fail(f"{path}: the top's parasitics come from {figures.get('top_spef')}, "
                         f"not from the {corner} corner's file")
    elif wires == "estimated":
        verdict.note(f"the {corner} figures rest on the top's wires estimated before routing")
    else:
        verdict.fail(f"{path}: top_wires is '{wires}'")


# -----------------------------------------------------------------------------
# Figures of a group
# -----------------------------------------------------------------------------

def bus_pins(name, width, group):
    return [f"{name}[{width * group + bit}]" for bit in range(width)]


def compare_pins(verdict, kind, found, expected, group, corner):
    missing = [pin for pin in expected if pin not in found]
    extra = [pin for pin in found if pin not in expected]
    if missing:
        more = f" and {len(missing) - 1} more" if len(missing) > 1 else ""
        verdict.fail(f"group {group} at {corner} lacks {kind} pin {missing[0]}{more}")
    if extra:
        more = f" and {len(extra) - 1} more" if len(extra) > 1 else ""
        verdict.fail(f"group {group} at {corner} has {kind} lines for pin {extra[0]}{more}")


def group_figures(verdict, lines, group, corner):
    """Figures of one group and corner from its lines, or None without any."""
    capture = lines["capture"]
    receive = lines["port"]
    launch = lines["launch"]
    forward = lines["forward"]
    if not any((capture, receive, launch, forward)):
        verdict.fail(f"no lines for group {group} at {corner}")
        return None

    lane = f"g_group[{group}].u_lane/"
    if len(capture) != CAPTURE_FLOPS:
        verdict.fail(f"group {group} has {len(capture)} capture flops at {corner}, not {CAPTURE_FLOPS}")
    outside = [flop for flop in capture if not flop.startswith(lane)]
    if outside:
        verdict.fail(f"capture flop {outside[0]} of group {group} lies outside {lane.rstrip('/')}")
    compare_pins(verdict, "receive", receive,
                 bus_pins("rx_data", RX_DATA_BITS, group) + bus_pins("rx_grade", RX_GRADE_BITS, group),
                 group, corner)
    compare_pins(verdict, "transmit", launch, bus_pins("tx_data", TX_DATA_BITS, group), group, corner)
    compare_pins(verdict, "forwarded clock", forward, [f"tx_fwd_clk[{group}]"], group, corner)

    figures = {}
    if capture:
        arrivals = [arrival for (arrival,) in capture.values()]
        figures["insertion"] = max(arrivals)
        figures["skew"] = max(arrivals) - min(arrivals)
    if receive:
        figures["rx_setup"] = min(setup for setup, _ in receive.values())
        figures["rx_hold"] = min(hold for _, hold in receive.values())
    if launch:
        arrivals = [arrival for rise, fall, _, _ in launch.values() for arrival in (rise, fall)]
        figures["tx_latest"] = max(arrivals)
        figures["tx_earliest"] = min(arrivals)
        figures["spread"] = max(arrivals) - min(arrivals)
        figures["tx_setup"] = min(entry[2] for entry in launch.values())
        figures["tx_hold"] = min(entry[3] for entry in launch.values())
    if forward:
        _, edge = next(iter(forward.values()))
        figures["forward"] = edge
        if launch:
            figures["late"] = figures["tx_latest"] - edge
            figures["early"] = edge - figures["tx_earliest"]
    return figures


# The session's own figures, by the name used here
SESSION_FIGURES = {
    "insertion": "rx_capture.{}.insertion",
    "skew": "rx_capture.{}.skew",
    "rx_setup": "rx_pins.{}.setup_slack",
    "rx_hold": "rx_pins.{}.hold_slack",
    "spread": "window.{}.spread",
    "forward": "window.{}.clock",
    "late": "window.{}.late",
    "early": "window.{}.early",
    "tx_setup": "window.{}.setup_slack",
    "tx_hold": "window.{}.hold_slack",
}


def take_session_figures(verdict, figures, session, path, group):
    """Replace the figures from the lines by the session's own, which are
    not rounded, once both agree."""
    for name, template in SESSION_FIGURES.items():
        key = template.format(group)
        if name not in figures:
            continue
        if key not in session:
            verdict.fail(f"{path}: no figure {key}")
            continue
        if not NUMBER.match(session[key]):
            verdict.fail(f"{path}: {key} is '{session[key]}', not a number")
            continue
        value = float(session[key])
        if abs(value - figures[name]) > AGREEMENT_PS:
            verdict.fail(f"{path}: {key} is {value:.1f}, but its lines give {figures[name]:.1f}")
        figures[name] = value


# Limits as (figure, check, limit, text)
LIMITS = (
    ("insertion", "at_most", RX_INSERTION_PS, "rx_fclk insertion at the capture flops"),
    ("skew", "at_most", RX_CAPTURE_SKEW_PS, "capture skew"),
    ("rx_setup", "at_least", SLACK_PS, "receive setup slack"),
    ("rx_hold", "at_least", SLACK_PS, "receive hold slack"),
    ("late", "at_most", TX_WINDOW_PS, "transmit data after tx_fwd_clk"),
    ("early", "at_most", TX_WINDOW_PS, "transmit data before tx_fwd_clk"),
    ("tx_setup", "at_least", SLACK_PS, "transmit window setup slack"),
    ("tx_hold", "at_least", SLACK_PS, "transmit window hold slack"),
)


FIGURE_NAMES = {
    "insertion": "rx_capture_insertion",
    "skew": "rx_capture_skew",
    "rx_setup": "rx_pin_setup_slack",
    "rx_hold": "rx_pin_hold_slack",
    "late": "tx_window_late",
    "early": "tx_window_early",
    "tx_setup": "tx_window_setup_slack",
    "tx_hold": "tx_window_hold_slack",
    "spread": "tx_data_spread",
    "forward": "tx_fwd_clk_arrival",
}


def judge(verdict, figures, group, corner):
    """Hold the figures to their limits, and give the row's verdict."""
    before = len(verdict.misses)
    for name, check, limit, text in LIMITS:
        if name not in figures:
            continue
        getattr(verdict, check)(f"{FIGURE_NAMES[name]}_{group}_{corner}_ps", figures[name], limit,
                                f"group {group} {text} at {corner}")
    for name in ("spread", "forward"):
        if name in figures:
            verdict.figure(f"{FIGURE_NAMES[name]}_{group}_{corner}_ps", figures[name])
    return "met" if len(verdict.misses) == before else "missed"


# -----------------------------------------------------------------------------
# Written reports
# -----------------------------------------------------------------------------

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def cell(entry, index):
    return f"{entry[index]:.1f}" if entry is not None and index < len(entry) else "-"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def group_report(group, corners, sessions, figures, verdicts):
    names = [PROCESS[corner] for corner in corners]
    out = [f"Group {group} capture and launch skew", ""]
    for corner in corners:
        session = sessions[corner][0]
        out.append(f"{PROCESS[corner]}: top wires {session['top_wires']} ({session['top_spef']}), "
                   f"lane parasitics {session['lane_spef']}")
    out += ["",
            "Times in ps. Arrivals are taken midway between early and late, without the",
            "5% derate. Slacks are the timer's, with derate and uncertainty.",
            ""]

    out += ["Figures against limits", ""]
    rows = []
    shown = LIMITS[:4] + (("spread", None, None, "transmit data spread"),
                          ("forward", None, None, "tx_fwd_clk falling edge")) + LIMITS[4:]
    for name, check, limit, text in shown:
        bound = "" if check is None else f"{'<=' if check == 'at_most' else '>='} {limit:.0f}"
        rows.append([text, bound] + [f"{figures[corner][group][name]:.1f}" for corner in corners])
    rows.append(["verdict", ""] + [verdicts[corner][group] for corner in corners])
    out += table(["figure", "limit"] + names, rows) + [""]

    out += [f"Capture flops, rx_fclk_{group} arrival from the rx_fclk[{group}] pin", ""]
    flops = sorted({flop for corner in corners for flop in sessions[corner][1][group]["capture"]}, key=natural)
    rows = [[flop] + [cell(sessions[corner][1][group]["capture"].get(flop), 0) for corner in corners]
            for flop in flops]
    out += table(["flop"] + names, rows) + [""]

    out += ["Receive pins, slack against the PHY window", ""]
    pins = bus_pins("rx_data", RX_DATA_BITS, group) + bus_pins("rx_grade", RX_GRADE_BITS, group)
    rows = []
    for pin in pins:
        row = [pin]
        for corner in corners:
            entry = sessions[corner][1][group]["port"].get(pin)
            row += [cell(entry, 0), cell(entry, 1)]
        rows.append(row)
    header = ["pin"] + [f"{label} {name}" for name in names for label in ("setup", "hold")]
    out += table(header, rows) + [""]

    out += [f"Transmit pins, arrival from the tx_clk[{group}] rising edge, and window slack",
            f"(tx_fwd_clk[{group}] rises from the falling edge of tx_clk[{group}], and has no slack)", ""]
    rows = []
    for pin in bus_pins("tx_data", TX_DATA_BITS, group) + [f"tx_fwd_clk[{group}]"]:
        row = [pin]
        for corner in corners:
            lines = sessions[corner][1][group]
            entry = lines["launch"].get(pin, lines["forward"].get(pin))
            row += [cell(entry, index) for index in range(4)]
        rows.append(row)
    header = ["pin"] + [f"{label} {name}" for name in names for label in ("rise", "fall", "setup", "hold")]
    out += table(header, rows)
    return "\n".join(out) + "\n"


SUMMARY_COLUMNS = (
    ("Group", None), ("Corner", None), ("Insertion", "insertion"), ("Skew", "skew"),
    ("RX setup", "rx_setup"), ("RX hold", "rx_hold"), ("Spread", "spread"), ("tx_fwd_clk", "forward"),
    ("Late", "late"), ("Early", "early"), ("TX setup", "tx_setup"), ("TX hold", "tx_hold"), ("Verdict", None),
)


def summary(corners, sessions, figures, verdicts):
    rows = []
    for group in range(GROUPS):
        for corner in corners:
            row = []
            for title, name in SUMMARY_COLUMNS:
                if title == "Group":
                    row.append(str(group))
                elif title == "Corner":
                    row.append(PROCESS[corner])
                elif title == "Verdict":
                    row.append(verdicts[corner][group])
                else:
                    row.append(f"{figures[corner][group][name]:.1f}")
            rows.append(row)
    header = [title for title, _ in SUMMARY_COLUMNS]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    if all(sessions[corner][0]["top_wires"] == "extracted" for corner in corners):
        source = "the routed top with extracted parasitics"
    else:
        source = "the top with its wires estimated before routing"
    introduction = (
        f"The capture and launch figures of every group are listed below in ps, from {source}. "
        f"Insertion and skew are those of rx_fclk at the group's capture flops, with limits of "
        f"{RX_INSERTION_PS:.0f} ps and {RX_CAPTURE_SKEW_PS:.0f} ps (Cunner-FEC specification, section 10.2). "
        f"Late and early give the transmit data after and before the falling edge of tx_fwd_clk, "
        f"each within {TX_WINDOW_PS:.0f} ps (Cunner-FEC specification, section 10.3), and spread is "
        f"that of the data pins alone. Every slack must be at least 0.")
    text = textwrap.wrap(introduction, 76) + ["", rule, line(header), rule]
    text += [line(row) for row in rows]
    text.append(rule)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     usage=argparse.SUPPRESS)
    parser.add_argument("--report", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--output", required=True, type=pathlib.Path, metavar="DIR")
    arguments = parser.parse_args()

    for stale in list(arguments.output.glob("skew_group_*.txt")) + [arguments.output / "skew_summary.rst"]:
        stale.unlink(missing_ok=True)

    verdict = Verdict("skew-reports")
    sessions = {}
    figures = {}
    verdicts = {}
    limit_misses = 0
    try:
        reports = corner_reports(arguments.report)
    except ReportError as error:
        verdict.fail(str(error))
        reports = {}
    for corner in CORNERS:
        if corner not in reports:
            verdict.fail(f"no report for the {corner} corner")
            continue
        path = reports[corner]
        try:
            session, groups = read_session(path, corner)
        except ReportError as error:
            verdict.fail(str(error))
            continue
        sessions[corner] = (session, groups)
        check_inputs(verdict, session, path, corner)
        figures[corner] = {}
        verdicts[corner] = {}
        for group in range(GROUPS):
            found = group_figures(verdict, groups[group], group, corner)
            if found is None:
                continue
            take_session_figures(verdict, found, session, path, group)
            figures[corner][group] = found
            before = len(verdict.misses)
            verdicts[corner][group] = judge(verdict, found, group, corner)
            limit_misses += len(verdict.misses) - before

    # A limit missed still gives its reports, a fault of the inputs none.
    if len(verdict.misses) == limit_misses:
        arguments.output.mkdir(parents=True, exist_ok=True)
        for group in range(GROUPS):
            path = arguments.output / f"skew_group_{group}.txt"
            path.write_text(group_report(group, CORNERS, sessions, figures, verdicts))
        (arguments.output / "skew_summary.rst").write_text(summary(CORNERS, sessions, figures, verdicts))
        print(f"reports in {arguments.output}")
    else:
        verdict.note("no reports written, because an input is incomplete")

    # The verdict line shows the first few misses only.
    for miss in verdict.misses:
        print(f"MISS {miss}")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())

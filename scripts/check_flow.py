#!/usr/bin/env python3
# =============================================================================
# check_flow.py  CI gate on one level's layout run
# =============================================================================
"""Gate a layout run on its constraints, placement, supply, routing and slack.

usage: check_flow.py --def LEVEL.def --sdc MODE=MODE.sdc [--sdc MODE=MODE.sdc ...]
                     --logs DIR [--logs DIR] --reports DIR [--reports DIR]
                     --stage place|cts|grt|route|final
                     --lef FILE ... --liberty FILE ... --rc setRC.tcl
                     [--netlist FINAL.v --spef FINAL.spef --fast-liberty FILE ...]
                     [--pending signoff/pending] [--work DIR] [--jobs N]

The DEF is the stage's database written as DEF, each SDC the constraints of
one sign-off mode, and --liberty the slow corner's Liberty files. The flow's
own SDC leaves scan_en free, so the constraints are judged in the modes,
where scan_en is held by case analysis. scripts/flow_report.tcl is run with
openroad from the project root and its figures, the flow's logs and, from
global routing on, the router's logs and reports are judged. One line is
printed per item, and the exit status is 1 when an item fails that
signoff/pending does not list, or when a log, a report or a figure is
missing or cannot be parsed.

Up to the route stage each mode is timed on the DEF at the slow corner with
wires estimated from placement, ideal clocks at place and the built tree
from cts on. With ideal clocks the clock pins of blocks get the clocks'
ideal transition, so that a block's inside insertion is not read at the
slew of the clock net before its tree. Each forwarded clock gets the
insertion that the routed level gives it beyond its launch side, because
the tree step is what delays it to centre the tx_data window. The final
stage times the final netlist with the extracted parasitics (--spef) and
the built tree, in every mode at the slow and the fast corner
(--fast-liberty), and judges the layout on the final DEF. The router
writes flat names that hold the hierarchy divider without an escape, which
the timer reads as a path through the hierarchy, so the parasitics are
read from a copy with every such divider escaped.

Example, from the project root:
    scripts/check_flow.py --stage final --def $LANE_RESULTS/6_final.def \\
        --netlist $LANE_RESULTS/6_final.v --spef $LANE_RESULTS/6_final.spef \\
        --sdc func=constraints/cfec_lane_func.sdc \\
        --sdc shift=constraints/cfec_lane_shift.sdc \\
        --logs $LANE_LOGS --reports $LANE_REPORTS --rc $PLATFORM_DIR/setRC.tcl \\
        --lef ... --liberty ... --fast-liberty ...

Where a file is found in several --logs or --reports folders, the last one
given wins, so that a later work area overrides the one it started from.

Items and their keys in signoff/pending. LEVEL is lane or top, from the
design's name. Up to the route stage a key starts with flow_LEVEL and a
session is named by its mode (func). At the final stage a key starts with
flow_LEVEL_final and a session is named by mode and corner (func_slow), so
that the rows of the placement gate do not show as stale in the final one.
  PREFIX_SESSION_unmatched     a constraint names an object that does not
                               exist, or the SDC stops with an error
  PREFIX_SESSION_sdc           any other warning while the SDC is read
  PREFIX_SESSION_unconstrained an endpoint without a timing check. The output
                               port on which a generated clock is defined is
                               that clock's source, and is not counted.
  PREFIX_SESSION_unclocked     a register clock pin that no clock reaches
  PREFIX_SESSION_clocks        generated clocks or pins with several clocks (a
                               spare flop's tied clock is counted apart)
  PREFIX_SESSION_loops         a combinational loop
  PREFIX_SESSION_parasitics    a driver with loads whose net has no
                               parasitics, final stage
  PREFIX_SESSION_setup_GROUP   negative setup slack in a path group (a clock,
                               or path_delay, gated_clock, asynchronous)
  PREFIX_SESSION_hold_GROUP    negative hold slack, judged from cts on,
                               because hold is repaired after the clock tree
  PREFIX_placement     an unplaced instance or a check_placement fault
  PREFIX_macros        a macro unplaced, outside the die, off the grid or
                       overlapping another
  PREFIX_supply        a supply pin on no net, or a grid that fails
                       check_power_grid
  PREFIX_errors        an error line in the flow's logs
  PREFIX_overflow      global routing overflow, at grt
  PREFIX_unrouted      a signal net of two pins or more without wires in the
                       DEF, from route on
  PREFIX_opens         a signal net of the DEF missing from the parasitics, or
                       one whose extracted wires leave a pin apart, final stage
  PREFIX_route_drc     violations in the detailed router's log or report,
                       from route on

A pending row is a key, white space, and its figure and cause, for example
  flow_lane_final_func_slow_setup_core_clk  -12 ps, decoder stage 3 being split
A row with one of these keys under which nothing fails is reported as stale
and fails too, so that the list stays current.
"""

import argparse
import os
import re
import subprocess
import sys
import time

STAGES = ("place", "cts", "grt", "route", "final")
STAGE_LOGS = {
    "place": ("2_1_floorplan.log", "3_3_place_gp.log", "3_5_place_dp.log"),
    "cts": ("4_1_cts.log",),
    "grt": ("5_1_grt.log",),
    "route": ("5_2_route.log",),
    "final": ("5_3_fillcell.log", "6_report.log"),
}
STAGE_REPORTS = {
    "place": ("3_detailed_place.rpt",),
    "cts": ("4_cts_final.rpt",),
    "grt": (),
    "route": ("5_route_drc.rpt",),
    "final": ("6_finish.rpt",),
}

results = []


def item(key, passed, text):
    results.append((key, passed, text))


def reached(stage, step):
    return STAGES.index(stage) >= STAGES.index(step)


def find_file(folders, name):
    for folder in reversed(folders):
        path = os.path.join(folder, name)
        if os.path.isfile(path):
            return path
    return None


# -----------------------------------------------------------------------------
# Pending list
# -----------------------------------------------------------------------------

def read_pending(path):
    pending = {}
    if not path or not os.path.exists(path):
        return pending
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            pending[key] = reason.strip()
    return pending


# -----------------------------------------------------------------------------
# Flow logs and router reports
# -----------------------------------------------------------------------------

def check_logs(prefix, logs, reports, stage):
    steps = STAGES[: STAGES.index(stage) + 1]
    missing = []
    errors = []
    for name in [log for step in steps for log in STAGE_LOGS[step]]:
        path = find_file(logs, name)
        if path is None:
            missing.append(name)
            continue
        for line in open(path, errors="replace"):
            if re.match(r"^\s*(\[ERROR\b|Error:|ERROR:)", line):
                errors.append(f"{name}: {line.strip()[:120]}")
    for name in [report for step in steps for report in STAGE_REPORTS[step]]:
        if find_file(reports, name) is None:
            missing.append(name)
    item(f"{prefix}_errors", not missing and not errors,
         f"{len(errors)} error lines in the logs of {', '.join(steps)}"
         + (f", missing {', '.join(missing)}" if missing else "")
         + (f", first: {errors[0]}" if errors else ""))


def check_routing(prefix, logs, reports, stage):
    # Overflow is judged at grt alone. From route on the detailed router's
    # violations and the extracted wires decide, since it may clear edges
    # that global routing left over capacity.
    if stage == "grt":
        path = find_file(logs, "5_1_grt.log")
        overflow = None
        if path:
            for line in open(path, errors="replace"):
                match = re.match(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$", line.strip())
                if match:
                    overflow = int(match.group(1))
        item(f"{prefix}_overflow", overflow == 0,
             f"global routing overflow {overflow}" if overflow is not None
             else "no congestion total in 5_1_grt.log")
    if not reached(stage, "route"):
        return

    # The log's count of the last iteration, and the violations listed in
    # the router's report, which is empty when there are none
    path = find_file(logs, "5_2_route.log")
    logged = None
    if path:
        for line in open(path, errors="replace"):
            match = re.search(r"Number of violations = (\d+)", line)
            if match:
                logged = int(match.group(1))
    path = find_file(reports, "5_route_drc.rpt")
    listed = None
    unread = 0
    if path:
        listed = 0
        for line in open(path, errors="replace"):
            if re.match(r"^\s*violation type\b", line, re.I):
                listed += 1
            elif line.strip() and not line.startswith((" ", "\t")):
                unread += 1
        if unread and not listed:
            listed = None
    passed = logged == 0 and listed == 0
    if logged is None:
        text = "no violation count in 5_2_route.log"
    elif listed is None:
        text = f"{logged} violations in the log, 5_route_drc.rpt " + \
               ("missing" if path is None else "holds lines that are not violations")
    else:
        text = f"{logged} violations in the log's last iteration, {listed} in 5_route_drc.rpt"
    item(f"{prefix}_route_drc", passed, text)


# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

def read_parasitics(source, copy):
    """Copy the SPEF with the dividers of flat names escaped, and return
    {net: [pins apart]} for every net of two connections or more."""
    names = {}
    nets = {}
    net = None
    section = None
    connections = []
    parent = {}

    def root(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    with open(source, errors="replace") as spef, open(copy, "w") as out:
        for line in spef:
            if section == "names" or line.startswith("*NAME_MAP"):
                if line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*") and " " in line.strip():
                    index, name = line.split(None, 1)
                    name = name.strip()
                    names[index] = name
                    line = f"{index} {escape_dividers(name)}\n"
                elif line.strip():
                    section = None
            out.write(line)
            if section == "names":
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                net = names.get(words[1], words[1])
                connections = []
                parent = {}
                section = None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END" and net is not None:
                if len(connections) >= 2:
                    groups = {root(node) for node in connections}
                    apart = [] if len(groups) == 1 else \
                        [node for node in connections if root(node) != root(connections[0])]
                    nets[net] = [resolve(node, names) for node in apart]
                else:
                    nets[net] = None
                net = None
                section = None
            elif net is not None and section == "*CONN" and words[0] in ("*I", "*P") and len(words) >= 2:
                connections.append(words[1])
            elif net is not None and section == "*RES" and len(words) == 4:
                parent[root(words[1])] = root(words[2])
    return nets


def escape_dividers(name):
    return re.sub(r"(?<!\\)/", r"\\/", name)


def resolve(node, names):
    head, colon, tail = node.partition(":")
    return names.get(head, head) + colon + tail


def plain(name):
    return name.replace("\\", "")


def check_opens(prefix, nets, net_file):
    try:
        layout_nets = [line.strip() for line in open(net_file) if line.strip()]
    except OSError as error:
        return [f"cannot read {net_file}: {error.strerror}"]
    extracted = {plain(name): apart for name, apart in nets.items()}
    missing = [name for name in layout_nets if plain(name) not in extracted]
    apart = [(name, extracted[plain(name)]) for name in layout_nets
             if extracted.get(plain(name))]
    checked = len(layout_nets) - len(missing)
    text = (f"{len(layout_nets)} signal nets of two pins or more, {len(missing)} missing from the "
            f"parasitics, {len(apart)} of {checked} with a pin apart from the extracted wires")
    if missing:
        text += f" (first missing: {missing[0]})"
    elif apart:
        text += f" (first: {plain(apart[0][0])} at {plain(apart[0][1][0])})"
    item(f"{prefix}_opens", not missing and not apart and layout_nets, text)
    return []


# -----------------------------------------------------------------------------
# Report sessions
# -----------------------------------------------------------------------------

def start_report(arguments, session, work):
    environment = dict(os.environ)
    environment.update(
        CFEC_LEFS=" ".join(os.path.abspath(path) for path in arguments.lef),
        CFEC_LIBS=" ".join(os.path.abspath(path) for path in session["libs"]),
        CFEC_DEF=session.get("def", ""),
        CFEC_NETLIST=session.get("netlist", ""),
        CFEC_TOP=session.get("top", ""),
        CFEC_SDC=session.get("sdc", ""),
        CFEC_SPEF=session.get("spef", ""),
        CFEC_RC=os.path.abspath(arguments.rc),
        CFEC_CLOCKS=session.get("clocks", "ideal"),
        CFEC_LAYOUT="1" if session.get("layout") else "0",
        CFEC_NETS=session.get("nets", ""),
        CFEC_WORK=os.path.abspath(work),
    )
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flow_report.tcl")
    log_path = os.path.join(work, "flow_report.log")
    command = [arguments.openroad, "-exit", "-no_init", "-threads", str(arguments.threads), script]
    log = open(log_path, "w")
    try:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    except FileNotFoundError:
        log.close()
        return None, log_path, f"{arguments.openroad} not found"
    log.close()
    return process, log_path, ""


def finish_report(arguments, process, log_path, deadline):
    try:
        status = process.wait(timeout=max(1.0, deadline - time.monotonic()))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        return None, f"openroad ran past {arguments.timeout} s"
    lines = open(log_path, errors="replace").read().splitlines()
    if status != 0 or "figure done" not in lines:
        tail = [line for line in lines if line.strip()][-1:] or ["no output"]
        return None, f"openroad exit {status}, last line: {tail[0][:160]} (log {log_path})"
    return lines, ""


def run_sessions(arguments, sessions):
    """Run the sessions, at most --jobs at once, and return their lines."""
    deadline = time.monotonic() + arguments.timeout
    waiting = list(sessions)
    running = []
    outcome = {}
    while waiting or running:
        while waiting and len(running) < arguments.jobs:
            session = waiting.pop(0)
            os.makedirs(session["work"], exist_ok=True)
            process, log_path, reason = start_report(arguments, session, session["work"])
            if process is None:
                outcome[session["name"]] = (None, reason)
            else:
                running.append((session, process, log_path))
        if not running:
            continue
        for entry in list(running):
            session, process, log_path = entry
            if process.poll() is not None or time.monotonic() > deadline:
                outcome[session["name"]] = finish_report(arguments, process, log_path, deadline)
                running.remove(entry)
        time.sleep(0.5)
    return outcome


def parse_report(prefix, tag, lines, stage, session):
    timed = bool(session.get("sdc"))
    judge_layout = session.get("judge_layout", False)
    block = None
    sdc_unmatched = []
    sdc_other = []
    setup_counts = {"unconstrained": 0, "unclocked": 0, "clocks": 0, "loops": 0}
    setup_first = {}
    unparsed = []
    setup_names = {}
    current = None
    clock_ports = set()
    held_open = set()
    figures = {}
    slacks = []
    expanded = []
    for line in lines:
        words = line.split()
        if words[:2] == ["figure", "check_setup"] and len(words) == 3:
            try:
                setup_lines = open(words[2], errors="replace").read().splitlines()
            except OSError as error:
                unparsed.append(f"cannot read {words[2]}: {error.strerror}")
                continue
            expanded += ["figure check_setup begin", *setup_lines, "figure check_setup end"]
        else:
            expanded.append(line)
    if timed:
        for marker in ("figure sdc end", "figure check_setup end"):
            if marker not in expanded:
                unparsed.append(f"no '{marker}' line")
    for line in expanded:
        if line in ("figure sdc begin", "figure check_setup begin", "figure check_placement begin"):
            block = line.split()[1]
            continue
        if line in ("figure sdc end", "figure check_setup end", "figure check_placement end"):
            block = None
            continue
        if line.startswith("figure "):
            words = line.split()
            if words[1] == "slack" and len(words) == 5:
                slacks.append((words[2], words[3], words[4]))
            elif words[1] in ("unplaced_instances", "unconnected_supply_pins", "unrouted_nets",
                              "unannotated_loads") and len(words) >= 3 and words[2].isdigit():
                figures[words[1]] = (int(words[2]), " ".join(words[3:]))
            elif words[1] in ("endpoints", "constraints", "signal_nets") and len(words) == 3 \
                    and words[2].isdigit():
                figures[words[1]] = int(words[2])
            elif words[1] == "macros" and len(words) >= 5 and words[2].isdigit() and words[4].isdigit():
                figures["macros"] = (int(words[2]), int(words[4]), " ".join(words[5:]))
            elif words[1] == "power_grid" and len(words) >= 4:
                figures.setdefault("power_grid", []).append((words[2], words[3], " ".join(words[4:])))
            elif words[1] == "check_placement_error":
                figures["check_placement_error"] = " ".join(words[2:])
            elif words[1] == "sdc_error":
                sdc_unmatched.append("read_sdc stopped: " + " ".join(words[2:]))
            elif words[1] == "unannotated_unknown":
                unparsed.append(f"unannotated driver not found: {' '.join(words[2:])}")
            elif words[1] == "clock_port" and len(words) == 3:
                clock_ports.add(words[2])
            elif words[1] == "held_open" and len(words) == 3:
                held_open.add(words[2])
            elif words[1] != "done":
                unparsed.append(line)
            continue
        if block == "sdc" and re.search(r"\[(WARNING|ERROR)|^(Warning|Error)\b", line):
            if re.search(r"not found|matches nothing|no objects|no valid objects|empty", line):
                sdc_unmatched.append(line)
            else:
                sdc_other.append(line)
        elif block == "check_setup" and line.startswith("Warning:"):
            match = re.match(r"^Warning: There (?:are|is) (\d+) (.*)\.$", line)
            if not match:
                unparsed.append(line)
                continue
            count, what = int(match.group(1)), match.group(2)
            if "unconstrained endpoint" in what:
                key = "unconstrained"
            elif "no clock" in what:
                key = "unclocked"
            elif "loop" in what:
                key = "loops"
            elif "clock" in what:
                key = "clocks"
            else:
                unparsed.append(line)
                continue
            setup_counts[key] += count
            setup_names.setdefault(key, [])
            current = key
        elif block == "check_setup" and line.startswith("  ") and current:
            setup_names[current].append(line.strip())
        elif block == "check_placement" and re.search(r"\[(ERROR|WARNING) DPL|violation|overlap", line, re.I):
            figures.setdefault("placement_lines", []).append(line.strip())

    if timed:
        judge_timing(prefix, tag, stage, session, figures, slacks, sdc_unmatched, sdc_other,
                     setup_counts, setup_names, setup_first, clock_ports, held_open, unparsed)
    if judge_layout:
        judge_placement(prefix, stage, figures, unparsed)
    return unparsed, figures


def judge_timing(prefix, tag, stage, session, figures, slacks, sdc_unmatched, sdc_other,
                 setup_counts, setup_names, setup_first, clock_ports, held_open, unparsed):
    # A generated clock's own output port is its source, not an endpoint.
    # Endpoints left untimed only by a clock gate held open are counted
    # apart, because OpenSTA passes no rising edge through such a gate.
    behind_gates = 0
    if "unconstrained" in setup_names:
        names = setup_names["unconstrained"]
        if len(names) != setup_counts["unconstrained"]:
            unparsed.append(f"{setup_counts['unconstrained']} unconstrained endpoints, {len(names)} listed")
        kept = [name for name in names if name not in clock_ports and name not in held_open]
        behind_gates = len([name for name in names if name in held_open])
        setup_counts["unconstrained"] = len(kept)
        setup_names["unconstrained"] = kept
    # A spare flop's clock is tied off (specification section 9.5), which the
    # timer reports as a pin without a clock. Spares are held to their own
    # rules by check_spares.py, so only their count is given here.
    spares = {}
    for key in ("clocks", "unclocked"):
        names = setup_names.get(key, [])
        spare = [name for name in names if name.startswith("spare_")]
        if spare:
            if len(names) != setup_counts[key]:
                unparsed.append(f"{setup_counts[key]} {key} findings, {len(names)} listed")
            setup_names[key] = [name for name in names if not name.startswith("spare_")]
            setup_counts[key] = len(setup_names[key])
            spares[key] = len(spare)
    for key, names in setup_names.items():
        if names:
            setup_first[key] = f"first {names[0]}"
    for name in ("endpoints", "constraints"):
        if name not in figures:
            unparsed.append(f"no {name} figure")
    corner = session.get("corner_name", "slow")

    # Constraints
    item(f"{prefix}_{tag}_unmatched", not sdc_unmatched,
         f"{len(sdc_unmatched)} constraints match nothing, {figures.get('constraints', '?')} constraints read"
         + (f", first: {sdc_unmatched[0][:140]}" if sdc_unmatched else ""))
    item(f"{prefix}_{tag}_sdc", not sdc_other,
         f"{len(sdc_other)} other warnings while reading the SDC"
         + (f", first: {sdc_other[0][:140]}" if sdc_other else ""))
    for key, what in (("unconstrained", "unconstrained endpoints"), ("unclocked", "register pins without a clock"),
                      ("clocks", "generated or multiple clock findings"), ("loops", "combinational loops")):
        count = setup_counts[key]
        first = setup_first.get(key, "")
        text = f"{count} {what}"
        if key == "unconstrained":
            text += f" of {figures.get('endpoints', '?')}"
        if count and first.startswith("first "):
            text += f" ({first})"
        if key == "unconstrained" and behind_gates:
            text += f", {behind_gates} more behind clock gates held open"
        if spares.get(key):
            text += f", {spares[key]} spare flops' tied clocks exempt"
        item(f"{prefix}_{tag}_{key}", count == 0, text)

    # Parasitics
    if session.get("spef"):
        if "unannotated_loads" not in figures:
            unparsed.append("no unannotated_loads figure")
        else:
            count, first = figures["unannotated_loads"]
            item(f"{prefix}_{tag}_parasitics", count == 0,
                 f"{count} drivers with loads lack parasitics" + (f" (first: {first})" if count else ""))

    # Slack
    if not slacks:
        unparsed.append("no slack figures")
    wires = "extracted wires" if session.get("spef") else "estimated wires"
    for check, group, value in slacks:
        if check == "hold" and stage == "place":
            continue
        key = f"{prefix}_{tag}_{check}_{group}"
        if value == "none":
            item(key, True, f"{check} {group}: no path")
            continue
        try:
            slack = float(value)
        except ValueError:
            unparsed.append(f"slack {check} {group} {value}")
            continue
        item(key, slack >= 0.0, f"{check} {group}: worst slack {slack:.1f} ps at the {corner} corner, {wires}")


def judge_placement(prefix, stage, figures, unparsed):
    for name in ("unplaced_instances", "unconnected_supply_pins", "unrouted_nets", "macros", "power_grid"):
        if name not in figures:
            unparsed.append(f"no {name} figure")
    unplaced = figures.get("unplaced_instances", (None, ""))[0]
    placement_lines = figures.get("placement_lines", [])
    placement_error = figures.get("check_placement_error", "")
    item(f"{prefix}_placement", unplaced == 0 and not placement_lines and not placement_error,
         f"{unplaced} unplaced instances, check_placement "
         + ("clean" if not placement_lines and not placement_error
            else f"fails: {(placement_error or placement_lines[0])[:140]}"))
    if "macros" in figures:
        count, illegal, first = figures["macros"]
        item(f"{prefix}_macros", illegal == 0,
             f"{illegal} of {count} macros illegal" + (f", first: {first}" if first else ""))

    # Supply
    unconnected, first = figures.get("unconnected_supply_pins", (None, ""))
    grids = figures.get("power_grid", [])
    failing = [f"{net} {detail[:100]}" for net, verdict, detail in grids if verdict != "pass"]
    item(f"{prefix}_supply", unconnected == 0 and len(grids) == 2 and not failing,
         f"{unconnected} supply pins on no net"
         + (f" (first: {first})" if unconnected else "")
         + f", check_power_grid {'passes on ' + ' and '.join(net for net, _, _ in grids) if not failing else 'fails: ' + failing[0]}")

    # Routing
    if reached(stage, "route"):
        unrouted, first = figures.get("unrouted_nets", (None, ""))
        item(f"{prefix}_unrouted", unrouted == 0,
             f"{unrouted} of {figures.get('signal_nets', '?')} signal nets without wires"
             + (f" (first: {first})" if unrouted else ""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     usage=argparse.SUPPRESS)
    parser.add_argument("--def", dest="def_path", required=True, help="the stage's layout as DEF")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=SDC",
                        help="constraints of one mode, such as func=constraints/cfec_lane_func.sdc")
    parser.add_argument("--logs", action="append", required=True, help="a log folder of the flow")
    parser.add_argument("--reports", action="append", required=True, help="a report folder of the flow")
    parser.add_argument("--stage", required=True, choices=STAGES, help="last stage that the flow ran")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--liberty", action="append", required=True, help="slow-corner Liberty")
    parser.add_argument("--fast-liberty", action="append", default=[], help="fast-corner Liberty, final stage")
    parser.add_argument("--netlist", help="final netlist, final stage")
    parser.add_argument("--spef", help="extracted parasitics of the final netlist, final stage")
    parser.add_argument("--rc", required=True, help="layer resistance and capacitance script")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    parser.add_argument("--work", default="build/checks", help="folder for the reports' logs")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the report runs")
    arguments = parser.parse_args()

    modes = []
    for text in arguments.sdc:
        mode, _, sdc = text.partition("=")
        if not re.match(r"^\w+$", mode) or not sdc or mode in dict(modes):
            print(f"FAIL     flow_input  --sdc {text} is not MODE=SDC with a new mode name")
            return 1
        modes.append((mode, sdc))
    final = arguments.stage == "final"
    if final and not (arguments.netlist and arguments.spef and arguments.fast_liberty):
        print("FAIL     flow_input  the final stage needs --netlist, --spef and --fast-liberty")
        return 1

    design = None
    try:
        with open(arguments.def_path) as layout:
            for line in layout:
                match = re.match(r"^DESIGN (\w+) ;", line)
                if match:
                    design = match.group(1)
                    break
    except OSError as error:
        print(f"FAIL     flow_input  cannot read {arguments.def_path}: {error.strerror}")
        return 1
    if design is None:
        print(f"FAIL     flow_input  no DESIGN line in {arguments.def_path}")
        return 1
    level = {"cfec_lane": "lane", "cfec_top": "top"}.get(design, design)
    prefix = f"flow_{level}_final" if final else f"flow_{level}"

    os.makedirs(arguments.work, exist_ok=True)
    check_logs(prefix, arguments.logs, arguments.reports, arguments.stage)
    check_routing(prefix, arguments.logs, arguments.reports, arguments.stage)
    problems = []

    # Sessions: one per mode on the DEF up to route; at the final stage one
    # on the DEF for the layout and one per mode and corner on the netlist
    sessions = []
    if final:
        spef_copy = os.path.join(arguments.work, "parasitics.spef")
        net_file = os.path.abspath(os.path.join(arguments.work, "layout", "nets.txt"))
        sessions.append(dict(name="layout", work=os.path.join(arguments.work, "layout"), libs=[],
                             layout=True, judge_layout=True, nets=net_file,
                             **{"def": os.path.abspath(arguments.def_path)}))
        for mode, sdc in modes:
            for corner, libs in (("slow", arguments.liberty), ("fast", arguments.fast_liberty)):
                sessions.append(dict(name=f"{mode}_{corner}", work=os.path.join(arguments.work, f"{mode}_{corner}"),
                                     libs=libs, netlist=os.path.abspath(arguments.netlist), top=design,
                                     sdc=sdc, spef=os.path.abspath(spef_copy), clocks="built",
                                     corner_name=corner))
        try:
            nets = read_parasitics(arguments.spef, spef_copy)
        except OSError as error:
            nets = None
            problems.append(f"cannot read {arguments.spef}: {error.strerror}")
            item(f"{prefix}_opens", False, f"no parasitics: {error.strerror}")
    else:
        for index, (mode, sdc) in enumerate(modes):
            sessions.append(dict(name=mode, work=os.path.join(arguments.work, mode), libs=arguments.liberty,
                                 sdc=sdc, clocks="ideal" if arguments.stage == "place" else "built",
                                 layout=True, judge_layout=index == 0,
                                 **{"def": os.path.abspath(arguments.def_path)}))

    outcome = run_sessions(arguments, sessions)
    for session in sessions:
        lines, reason = outcome[session["name"]]
        if lines is None:
            problems.append(f"{session['name']}: {reason}")
            continue
        unparsed, _ = parse_report(prefix, session["name"], lines, arguments.stage, session)
        problems.extend(f"{session['name']}: {line}" for line in unparsed)
        if final and session["name"] == "layout" and nets is not None:
            problems.extend(check_opens(prefix, nets, session["nets"]))
    if final and not any(key == f"{prefix}_opens" for key, _, _ in results):
        item(f"{prefix}_opens", False, "not judged, the layout session failed")
    item(f"{prefix}_report", not problems,
         f"{len(problems)} report runs failed or lines unparsed" + (f", first: {problems[0][:160]}" if problems else ""))

    pending = read_pending(arguments.pending)
    failed = 0
    width = max(len(key) for key, _, _ in results)
    for key, passed, text in results:
        if passed:
            verdict = "PASS"
        elif key in pending and not key.endswith(("_report", "_errors")):
            verdict = "PENDING"
            text += f" [pending: {pending[key]}]"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:<8} {key:<{width}}  {text}")

    judged = {key for key, _, _ in results}
    for key in sorted(pending):
        if key.startswith(f"{prefix}_") and key in judged and all(passed for name, passed, _ in results
                                                                  if name == key):
            print(f"{'FAIL':<8} {key:<{width}}  stale pending row: nothing fails under it")
            failed += 1

    print(f"{'FAIL' if failed else 'PASS':<8} {prefix:<{width}}  {failed} item(s) failed, "
          f"stage {arguments.stage}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

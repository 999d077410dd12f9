#!/usr/bin/env python3
# =============================================================================
# check_flow.py  CI gate on one level's layout run
# =============================================================================
"""Gate a layout run on its constraints, placement, supply, routing and slack.

usage: check_flow.py --def LEVEL.def --sdc MODE=MODE.sdc [--sdc MODE=MODE.sdc ...]
                     --logs DIR --reports DIR --stage place|cts|grt|route
                     --lef FILE ... --liberty FILE ... --rc setRC.tcl
                     [--pending signoff/pending] [--work DIR]

The DEF is the stage's database written as DEF, each SDC the constraints of
one sign-off mode, and the Liberty files the slow corner's. The flow's own SDC
leaves scan_en free, so the constraints are judged in the modes, where
scan_en is held by case analysis. scripts/flow_report.tcl is run on the DEF
with openroad from the project root, once per mode, and its figures, the
flow's logs and, from global routing on, the router's logs are judged. One
line is printed per item, and the exit status is 1 when an item fails that
signoff/pending does not list, or when a log, a report or a figure is
missing or cannot be parsed.

Example, from the project root:
    scripts/check_flow.py --def build/cfec_lane/placed.def \\
        --sdc func=constraints/cfec_lane_func.sdc \\
        --sdc shift=constraints/cfec_lane_shift.sdc --stage place \\
        --logs $LANE_LOGS --reports $LANE_REPORTS --rc $PLATFORM_DIR/setRC.tcl \\
        --lef ... --liberty ...

Items and their keys in signoff/pending (LEVEL is lane or top, from the
design's name, and MODE the mode's name before its SDC)
  flow_LEVEL_MODE_unmatched     a constraint names an object that does not exist
  flow_LEVEL_MODE_sdc           any other warning while the SDC is read
  flow_LEVEL_MODE_unconstrained an endpoint without a timing check. The output
                                port on which a generated clock is defined is
                                that clock's source, and is not counted.
  flow_LEVEL_MODE_unclocked     a register clock pin that no clock reaches
  flow_LEVEL_MODE_clocks        generated clocks or pins with several clocks
  flow_LEVEL_MODE_loops         a combinational loop
  flow_LEVEL_placement     an unplaced instance or a check_placement fault
  flow_LEVEL_macros        a macro outside the die, off the grid or overlapping
  flow_LEVEL_supply        a supply pin on no net, or a grid that fails
                           check_power_grid
  flow_LEVEL_errors        an error line in the flow's logs
  flow_LEVEL_MODE_setup_GROUP   negative setup slack in a path group (a clock,
                                or path_delay, gated_clock, asynchronous)
  flow_LEVEL_MODE_hold_GROUP    negative hold slack, judged from cts on,
                                because hold is repaired after the clock tree
  flow_LEVEL_overflow      global routing overflow, from grt on
  flow_LEVEL_unrouted      a signal net without wires, at route
  flow_LEVEL_route_drc     detailed routing violations, at route

A pending row is a key, white space, and its figure and cause, for example
  flow_lane_func_setup_core_clk  -12 ps at placement, decoder stage 3 being split
A row with one of these keys under which nothing fails is reported as stale
and fails too, so that the list stays current.
"""

import argparse
import os
import re
import subprocess
import sys
import time

STAGES = ("place", "cts", "grt", "route")
STAGE_LOGS = {
    "place": ("2_1_floorplan.log", "3_3_place_gp.log", "3_5_place_dp.log"),
    "cts": ("4_1_cts.log",),
    "grt": ("5_1_grt.log",),
    "route": ("5_2_route.log",),
}
STAGE_REPORTS = {
    "place": ("3_detailed_place.rpt",),
    "cts": ("4_cts_final.rpt",),
    "grt": (),
    "route": ("5_route_drc.rpt",),
}

results = []


def item(key, passed, text):
    results.append((key, passed, text))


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
# Flow logs
# -----------------------------------------------------------------------------

def check_logs(level, logs, reports, stage):
    reached = STAGES[: STAGES.index(stage) + 1]
    missing = []
    errors = []
    for name in [log for step in reached for log in STAGE_LOGS[step]]:
        path = os.path.join(logs, name)
        if not os.path.isfile(path):
            missing.append(name)
            continue
        for line in open(path, errors="replace"):
            if re.match(r"^\s*(\[ERROR\b|Error:|ERROR:)", line):
                errors.append(f"{name}: {line.strip()[:120]}")
    for name in [report for step in reached for report in STAGE_REPORTS[step]]:
        if not os.path.isfile(os.path.join(reports, name)):
            missing.append(name)
    item(f"flow_{level}_errors", not missing and not errors,
         f"{len(errors)} error lines in the logs of {', '.join(reached)}"
         + (f", missing {', '.join(missing)}" if missing else "")
         + (f", first: {errors[0]}" if errors else ""))
    return missing


def check_routing_logs(level, logs, stage):
    if STAGES.index(stage) >= STAGES.index("grt"):
        path = os.path.join(logs, "5_1_grt.log")
        overflow = None
        if os.path.isfile(path):
            for line in open(path, errors="replace"):
                match = re.match(r"^Total\s+(?:\d+\s+){3}\S+\s+(\d+)\s*$", line.strip())
                if match:
                    overflow = int(match.group(1))
        item(f"flow_{level}_overflow", overflow == 0,
             f"global routing overflow {overflow}" if overflow is not None
             else "no congestion total in 5_1_grt.log")
    if stage == "route":
        path = os.path.join(logs, "5_2_route.log")
        violations = None
        if os.path.isfile(path):
            for line in open(path, errors="replace"):
                match = re.search(r"Number of violations = (\d+)", line)
                if match:
                    violations = int(match.group(1))
        item(f"flow_{level}_route_drc", violations == 0,
             f"{violations} detailed routing violations" if violations is not None
             else "no violation count in 5_2_route.log")


# -----------------------------------------------------------------------------
# Figures of flow_report.tcl
# -----------------------------------------------------------------------------

def start_report(arguments, mode, sdc, work):
    environment = dict(os.environ)
    environment.update(
        CFEC_LEFS=" ".join(os.path.abspath(path) for path in arguments.lef),
        CFEC_LIBS=" ".join(os.path.abspath(path) for path in arguments.liberty),
        CFEC_DEF=os.path.abspath(arguments.def_path),
        CFEC_SDC=sdc,
        CFEC_RC=os.path.abspath(arguments.rc),
        CFEC_CLOCKS="ideal" if arguments.stage == "place" else "propagated",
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


def parse_report(level, mode, lines, stage, judge_layout):
    block = None
    sdc_unmatched = []
    sdc_other = []
    setup_counts = {"unconstrained": 0, "unclocked": 0, "clocks": 0, "loops": 0}
    setup_first = {}
    unparsed = []
    setup_names = {}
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
            elif words[1] in ("unplaced_instances", "unconnected_supply_pins", "unrouted_nets") \
                    and len(words) >= 3 and words[2].isdigit():
                figures[words[1]] = (int(words[2]), " ".join(words[3:]))
            elif words[1] == "macros" and len(words) >= 5 and words[2].isdigit() and words[4].isdigit():
                figures["macros"] = (int(words[2]), int(words[4]), " ".join(words[5:]))
            elif words[1] == "power_grid" and len(words) >= 4:
                figures.setdefault("power_grid", []).append((words[2], words[3], " ".join(words[4:])))
            elif words[1] == "check_placement_error":
                figures["check_placement_error"] = " ".join(words[2:])
            elif words[1] == "clock_port" and len(words) == 3:
                clock_ports.add(words[2])
            elif words[1] == "held_open" and len(words) == 3:
                held_open.add(words[2])
            elif words[1] != "done":
                unparsed.append(line)
            continue
        if block == "sdc" and re.search(r"\[(WARNING|ERROR)", line):
            (sdc_unmatched if re.search(r"not found|matches nothing|no objects|no valid objects", line) else sdc_other).append(line)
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
        elif block == "check_setup" and line.startswith("  ") and setup_names:
            setup_names[current].append(line.strip())
        elif block == "check_placement" and re.search(r"\[(ERROR|WARNING) DPL|violation|overlap", line, re.I):
            figures.setdefault("placement_lines", []).append(line.strip())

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
    for key, names in setup_names.items():
        if names:
            setup_first[key] = f"first {names[0]}"

    # Constraints
    item(f"flow_{level}_{mode}_unmatched", not sdc_unmatched,
         f"{len(sdc_unmatched)} constraints match nothing"
         + (f", first: {sdc_unmatched[0][:140]}" if sdc_unmatched else ""))
    item(f"flow_{level}_{mode}_sdc", not sdc_other,
         f"{len(sdc_other)} other warnings while reading the SDC"
         + (f", first: {sdc_other[0][:140]}" if sdc_other else ""))
    for key, what in (("unconstrained", "unconstrained endpoints"), ("unclocked", "register pins without a clock"),
                      ("clocks", "generated or multiple clock findings"), ("loops", "combinational loops")):
        count = setup_counts[key]
        first = setup_first.get(key, "")
        text = f"{count} {what}" + (f" ({first})" if count and first.startswith("first ") else "")
        if key == "unconstrained" and behind_gates:
            text += f", {behind_gates} more behind clock gates held open"
        item(f"flow_{level}_{mode}_{key}", count == 0, text)

    # Slack
    if not slacks:
        unparsed.append("no slack figures")
    for check, group, value in slacks:
        if check == "hold" and stage == "place":
            continue
        key = f"flow_{level}_{mode}_{check}_{group}"
        if value == "none":
            item(key, True, f"{check} {group}: no path")
            continue
        try:
            slack = float(value)
        except ValueError:
            unparsed.append(f"slack {check} {group} {value}")
            continue
        item(key, slack >= 0.0, f"{check} {group}: worst slack {slack:.1f} ps at the slow corner")

    if not judge_layout:
        return unparsed

    # Placement and macros
    for name in ("unplaced_instances", "unconnected_supply_pins", "unrouted_nets", "macros", "power_grid"):
        if name not in figures:
            unparsed.append(f"no {name} figure")
    unplaced = figures.get("unplaced_instances", (None, ""))[0]
    placement_lines = figures.get("placement_lines", [])
    placement_error = figures.get("check_placement_error", "")
    item(f"flow_{level}_placement", unplaced == 0 and not placement_lines and not placement_error,
         f"{unplaced} unplaced instances, check_placement "
         + ("clean" if not placement_lines and not placement_error
            else f"fails: {(placement_error or placement_lines[0])[:140]}"))
    if "macros" in figures:
        count, illegal, first = figures["macros"]
        item(f"flow_{level}_macros", illegal == 0,
             f"{illegal} of {count} macros illegal" + (f", first: {first}" if first else ""))

    # Supply
    unconnected, first = figures.get("unconnected_supply_pins", (None, ""))
    grids = figures.get("power_grid", [])
    failing = [f"{net} {detail[:100]}" for net, verdict, detail in grids if verdict != "pass"]
    item(f"flow_{level}_supply", unconnected == 0 and len(grids) == 2 and not failing,
         f"{unconnected} supply pins on no net"
         + (f" (first: {first})" if unconnected else "")
         + f", check_power_grid {'passes on ' + ' and '.join(net for net, _, _ in grids) if not failing else 'fails: ' + failing[0]}")

    # Routing
    if stage == "route":
        unrouted, first = figures.get("unrouted_nets", (None, ""))
        item(f"flow_{level}_unrouted", unrouted == 0,
             f"{unrouted} signal nets without wires" + (f" (first: {first})" if unrouted else ""))

    return unparsed


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     usage=argparse.SUPPRESS)
    parser.add_argument("--def", dest="def_path", required=True, help="the stage's layout as DEF")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=SDC",
                        help="constraints of one mode, such as func=constraints/cfec_lane_func.sdc")
    parser.add_argument("--logs", required=True, help="the flow's log folder of this level")
    parser.add_argument("--reports", required=True, help="the flow's report folder of this level")
    parser.add_argument("--stage", required=True, choices=STAGES, help="last stage that the flow ran")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--liberty", action="append", required=True, help="slow-corner Liberty")
    parser.add_argument("--rc", required=True, help="layer resistance and capacitance script")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    parser.add_argument("--work", default="build/checks", help="folder for the reports' logs")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the report runs")
    arguments = parser.parse_args()

    modes = []
    for text in arguments.sdc:
        mode, _, sdc = text.partition("=")
        if not re.match(r"^\w+$", mode) or not sdc or mode in dict(modes):
            print(f"FAIL     flow_input  --sdc {text} is not MODE=SDC with a new mode name")
            return 1
        modes.append((mode, sdc))

    level = "lane"
    try:
        with open(arguments.def_path) as design:
            for line in design:
                match = re.match(r"^DESIGN (\w+) ;", line)
                if match:
                    level = {"cfec_lane": "lane", "cfec_top": "top"}.get(match.group(1), match.group(1))
                    break
    except OSError as error:
        print(f"FAIL     flow_input  cannot read {arguments.def_path}: {error.strerror}")
        return 1

    os.makedirs(arguments.work, exist_ok=True)
    check_logs(level, arguments.logs, arguments.reports, arguments.stage)
    check_routing_logs(level, arguments.logs, arguments.stage)

    # One report session per mode, side by side
    runs = []
    for mode, sdc in modes:
        work = os.path.join(arguments.work, mode)
        os.makedirs(work, exist_ok=True)
        runs.append((mode, *start_report(arguments, mode, sdc, work)))
    deadline = time.monotonic() + arguments.timeout
    problems = []
    for index, (mode, process, log_path, reason) in enumerate(runs):
        lines = None
        if process is not None:
            lines, reason = finish_report(arguments, process, log_path, deadline)
        if lines is None:
            problems.append(f"{mode}: {reason}")
            continue
        unparsed = parse_report(level, mode, lines, arguments.stage, judge_layout=index == 0)
        problems.extend(f"{mode}: {line}" for line in unparsed)
    item(f"flow_{level}_report", not problems,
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
        if key.startswith(f"flow_{level}_") and key in judged and all(passed for name, passed, _ in results
                                                                      if name == key):
            print(f"{'FAIL':<8} {key:<{width}}  stale pending row: nothing fails under it")
            failed += 1

    print(f"{'FAIL' if failed else 'PASS':<8} {'flow_' + level:<{width}}  {failed} item(s) failed, "
          f"stage {arguments.stage}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

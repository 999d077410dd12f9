#!/usr/bin/env python3
# =============================================================================
# check_turnaround.py  Retry turnaround measured in the top testbench
# =============================================================================
"""Build the top testbench with the turnaround monitor bound into every lane,
run the error runs and hold the worst nak-to-slot time to the limit."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys

LINE = re.compile(r"^TURNAROUND (\S+) naks (\d+) replays (\d+) measured (\d+) repeated (\d+) "
                  r"unpaired (\d+) slot (-?\d+) pin (-?\d+) at (-?\d+)$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def run_logged(command, log_path, timeout, what):
    """Exit code of a command. One that outlasts the timeout fails, and its
    whole process group is ended."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{what} took more than {timeout} s, see {log_path}")


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no file matches {pattern}")
        files += found
    return files


def build(design, args):
    bench = design["bench"]
    sources = (sorted(glob.glob(os.path.join(args.models, "*.sv"))) + expand(design["files"]) + expand(bench["files"])
               + [os.path.join(args.monitor, "cfec_turnaround_monitor.sv"),
                  os.path.join(args.monitor, "cfec_turnaround_bind.sv")])
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing source {path}")
    if shutil.which(args.verilator) is None:
        fail(f"{args.verilator} not found")

    command = [args.verilator, "--binary", "--timing", "-j", str(args.jobs),
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--Mdir", os.path.join(args.work, "obj"), "--top-module", bench["top"], "-o", "bench"]
    command += [f"-I{path}" for path in bench.get("inc", []) + design.get("inc", [])]
    command += sources

    log_path = os.path.join(args.work, "build.log")
    code = run_logged(command, log_path, args.build_timeout, "build")
    if code != 0:
        fail(f"build failed ({code}), see {log_path}")
    return os.path.join(args.work, "obj", "bench")


def run(binary, plusargs, period_ns, args):
    name = plusargs.replace("+", "").replace(" ", ",")
    log_path = os.path.join(args.work, f"run.{name}.log")
    command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period_ns}"]
    code = run_logged(command, log_path, args.run_timeout, f"run {name}")
    lines = open(log_path).read().splitlines()
    if code != 0:
        fail(f"run {name} exited with {code}, see {log_path}")
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"run {name} did not pass, see {log_path}")

    groups = {}
    for line in lines:
        if not line.startswith("TURNAROUND"):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"run {name}: unparsed line: {line}")
        values = [int(value) for value in match.groups()[1:]]
        groups[match.group(1)] = dict(zip(["naks", "replays", "measured", "repeated", "unpaired",
                                           "slot", "pin", "at"], values))
    if len(groups) != args.groups:
        fail(f"run {name}: {len(groups)} monitors reported, {args.groups} expected")
    return name, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/cfec_top.json")
    parser.add_argument("--monitor", default="tests/turnaround")
    parser.add_argument("--models", default="sim/models", help="simulation models of kit cells and macros")
    parser.add_argument("--work", default="build/checks_a/turnaround")
    parser.add_argument("--runs", action="append", help="runs whose plusargs contain this (repeatable, "
                        "default test=errors)")
    parser.add_argument("--limit", type=int, default=8, help="core cycles")
    parser.add_argument("--groups", type=int, default=8)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=300)
    parser.add_argument("--run-timeout", type=int, default=60)
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        fail(f"missing {args.design}")
    design = json.load(open(args.design))
    os.makedirs(args.work, exist_ok=True)
    patterns = args.runs or ["test=errors"]
    selected = [entry for entry in design["bench"]["plusargs"]
                if any("+" + pattern in entry for pattern in patterns)]
    if not selected:
        fail(f"no run of {args.design} matches {' or '.join(patterns)}")
    period_ns = design["clocks"][0]["period_ns"]

    binary = build(design, args)

    # Results by run and group
    worst = -1
    worst_pin = -1
    missing = []
    print(f"{'run':<22} {'monitor':<40} {'naks':>5} {'replays':>7} {'measured':>8} "
          f"{'timer':>5} {'unpaired':>8} {'slot':>4} {'pin':>4}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run(binary, plusargs, period_ns, args), selected))
    for name, groups in results:
        for path in sorted(groups):
            group = groups[path]
            monitor = path.replace(".u_turnaround_monitor", "").split(".", 1)[-1]
            print(f"{name:<22} {monitor:<40} {group['naks']:>5} {group['replays']:>7} "
                  f"{group['measured']:>8} {group['repeated']:>5} {group['unpaired']:>8} "
                  f"{group['slot']:>4} {group['pin']:>4}")
            if group["measured"] == 0:
                missing.append(f"{name} {monitor}")
            worst = max(worst, group["slot"])
            worst_pin = max(worst_pin, group["pin"])

    print(f"FIGURE retry_turnaround_cycles {worst}")
    print(f"FIGURE retry_turnaround_pin_cycles {worst_pin}")
    if missing:
        fail(f"no nak answered by a replay in: {', '.join(missing)}")
    if worst > args.limit:
        fail(f"retry turnaround {worst} core cycles exceeds {args.limit}")
    print(f"PASS  retry turnaround {worst} core cycles, limit {args.limit}")


if __name__ == "__main__":
    main()

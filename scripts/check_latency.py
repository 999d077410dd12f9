#!/usr/bin/env python3
# =============================================================================
# check_latency.py  Lane receive latency from the testbench's log
# =============================================================================
"""Hold the lane's receive latency to 13 core cycles and one rx_fclk cycle.

usage: check_latency.py --log FILE [--log FILE ...]

Each FILE is the log of a lane testbench run with +test=latency, which
prints 'FIGURE rx_latency_ns X', the largest latency over all flits of the
run. The run must have passed (its last BENCH line is BENCH PASS), since a
failing run's figure is not trusted. The largest figure over the logs is
judged.

One FIGURE line is printed, then a one-line verdict. The exit status is 1
when the limit is missed, or a log is missing, has no figure or has a
figure twice, or did not pass.
"""

import argparse
import re
import sys

# Cunner-FEC specification, section 4.1: one rx_fclk cycle and 13 core
# cycles, from the rx_fclk edge that launches a flit's last row to the
# core_clk edge at which rxf_valid rises
CORE_PERIOD_NS = 0.6756
RX_FCLK_PERIOD_NS = 1.000
LIMIT_NS = 13 * CORE_PERIOD_NS + RX_FCLK_PERIOD_NS

FIGURE_LINE = re.compile(r"^FIGURE rx_latency_ns (\d+(\.\d+)?)\s*$")
BENCH_LINE = re.compile(r"^BENCH (PASS|FAIL)\b")


class LogError(Exception):
    pass


def read_latency(path):
    """The log's latency figure, and why the run is not trusted (or None)."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LogError(f"cannot read {path}: {error.strerror}")
    figures = []
    verdicts = []
    for line_number, line in enumerate(lines, 1):
        if line.startswith("FIGURE rx_latency_ns"):
            match = FIGURE_LINE.match(line)
            try:
                figures.append(float(match.group(1)))
            except (AttributeError, ValueError):
                raise LogError(f"{path}:{line_number}: cannot read '{line.strip()}'")
        match = BENCH_LINE.match(line)
        if match:
            verdicts.append(match.group(1))
    if not figures:
        raise LogError(f"{path}: no FIGURE rx_latency_ns line")
    if len(figures) > 1:
        raise LogError(f"{path}: {len(figures)} FIGURE rx_latency_ns lines")
    if not verdicts:
        return figures[0], f"{path}: the run ended without a BENCH verdict"
    if "FAIL" in verdicts or verdicts[-1] != "PASS":
        return figures[0], f"{path}: the run failed, so its figure is not trusted"
    return figures[0], None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     usage=argparse.SUPPRESS)
    parser.add_argument("--log", action="append", required=True, help="log of a latency run")
    arguments = parser.parse_args()

    try:
        runs = [read_latency(path) for path in arguments.log]
    except LogError as error:
        print(f"FAIL latency: {error}")
        return 1
    latency = max(figure for figure, problem in runs)
    problems = [problem for figure, problem in runs if problem]
    print(f"FIGURE rx_latency_ns {latency:.3f}")
    if problems:
        print(f"FAIL latency: {'; '.join(problems)}")
        return 1
    if latency > LIMIT_NS:
        print(f"FAIL latency: {latency:.3f} ns over {LIMIT_NS:.3f} ns")
        return 1
    print(f"PASS latency: {latency:.3f} ns within {LIMIT_NS:.3f} ns ({LIMIT_NS - latency:.3f} ns to spare)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

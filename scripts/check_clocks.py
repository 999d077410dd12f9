#!/usr/bin/env python3
# =============================================================================
# check_clocks.py  Clock insertion and skew against their limits
# =============================================================================
"""Hold the clock trees of the lane or of the whole block to the limits of
the clocking section.

usage: check_clocks.py [--level lane|top] --report CORNER=FILE [--report CORNER=FILE ...]

At the lane level each FILE is the output of scripts/lane_timing.tcl for one
corner (slow or fast). At the top level it is the output of
scripts/flat_timing.tcl in functional mode, with the lanes' netlists under
the top. Arrivals at register clock pins are taken midway between early and
late, without the 5% derate, and count from the clock's edge at the level's
own pin. Insertion is the latest arrival, skew the spread of the arrivals
over the named registers.

Lane level:
  core_clk    every edge-triggered register (clock gates aside)
  rx_fclk     every register of the clock, and its capture bank, which is
              found from the paths that start at rx_data and rx_grade
  tx_clk      the launch bank, found from the paths that end at tx_data,
              and the arrival of the forwarded clock's edge at tx_fwd_clk

Top level, for each of the eight lanes and groups:
  core_clk    insertion to each lane's flops, skew within each lane, and
              skew over the block (the top's registers, the SRAMs and
              every lane's flops); the arrival at each lane's pin and the
              top's own registers are reported too
  rx_fclk_g   insertion to every register of the clock, and skew over the
              group's capture bank
  tx_clk_g    skew over the group's launch bank

One FIGURE line is printed per figure and corner, then a one-line verdict.
The exit status is 1 when a limit is missed or a report is missing,
truncated, or holds a line that cannot be read.
"""

import argparse
import re
import sys

# -----------------------------------------------------------------------------
# Limits in ps
# -----------------------------------------------------------------------------

# Cunner-FEC specification, section 10.1 (Core clock): insertion to the
# partition flops, its shares inside the lane and at the top, skew within a
# partition and across the block, and the lane tree's aim
CORE_INSERTION_PS = 650.0
CORE_LANE_SHARE_PS = 250.0
CORE_TOP_SHARE_PS = 400.0
CORE_SKEW_PS = 60.0
CORE_BLOCK_SKEW_PS = 120.0
CORE_SKEW_AIM_PS = 30.0

# Cunner-FEC specification, section 10.2 (Forwarded receive clock)
RX_INSERTION_PS = 380.0
RX_CAPTURE_SKEW_PS = 60.0

# Cunner-FEC specification, section 10.3 (Transmit window): launch bank skew,
# and the length of the launch and forwarded paths, which is given as about
# 100 ps and is reported without a verdict
TX_LAUNCH_SKEW_PS = 15.0
TX_PATH_ABOUT_PS = 100.0

# Registers of a group at the PHY pins (80 data and 10 grade bits in, 80
# data bits out), and the block's lanes and SRAMs
CAPTURE_REGISTERS = 90
LAUNCH_REGISTERS = 80
LANES = 8
SRAMS = 16

CORNERS = ("slow", "fast")


class ReportError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

FIGURE_LINE = re.compile(r"^figure (\S+) (\S+)$")
ERROR_LINE = re.compile(r"^(Error|\[ERROR)")


def read_figures(path):
    """Figures of a report of the project's Tcl scripts, as a dict of strings.

    The report must end its figures with 'figure done 1'. A figure line that
    does not parse, a name given twice or an error of the tool fails.
    """
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    figures = {}
    for line_number, line in enumerate(lines, 1):
        if ERROR_LINE.match(line):
            raise ReportError(f"{path}:{line_number}: {line.strip()}")
        if not line.startswith("figure"):
            continue
        match = FIGURE_LINE.match(line)
        if not match:
            raise ReportError(f"{path}:{line_number}: cannot read '{line.strip()}'")
        name, value = match.groups()
        if name in figures:
            raise ReportError(f"{path}:{line_number}: {name} given twice")
        figures[name] = value
    if figures.get("done") != "1":
        raise ReportError(f"{path}: the report ends before its last figure")
    return figures


NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def number(figures, name, path):
    if name not in figures:
        raise ReportError(f"{path}: no figure {name}")
    if not NUMBER.match(figures[name]):
        raise ReportError(f"{path}: {name} is '{figures[name]}', not a number")
    return float(figures[name])


def corner_reports(entries):
    """CORNER=FILE arguments as a dict, each corner once."""
    reports = {}
    for entry in entries:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            raise ReportError(f"--report {entry}: give slow=FILE or fast=FILE")
        if corner in reports:
            raise ReportError(f"--report {corner} given twice")
        reports[corner] = path
    return reports


def read_corner(path, corner):
    figures = read_figures(path)
    if figures.get("corner") != corner:
        raise ReportError(f"{path}: the report is for corner {figures.get('corner')}, not {corner}")
    return figures


class Verdict:
    """Collects figures and misses, and prints them."""

    def __init__(self, name):
        self.name = name
        self.misses = []
        self.notes = []
        self.limits = 0

    def figure(self, name, value):
        print(f"FIGURE {name} {value:.1f}" if isinstance(value, float) else f"FIGURE {name} {value}")

    def at_most(self, name, value, limit, text):
        self.figure(name, value)
        self.limits += 1
        if value > limit:
            self.misses.append(f"{text} {value:.1f} ps over {limit:.0f}")

    def at_least(self, name, value, limit, text):
        self.figure(name, value)
        self.limits += 1
        if value < limit:
            self.misses.append(f"{text} {value:.1f} ps under {limit:.0f}")

    def note(self, text):
        self.notes.append(text)

    def fail(self, text):
        self.misses.append(text)

    def finish(self):
        for text in self.notes:
            print(f"NOTE {text}")
        if self.misses:
            shown = "; ".join(self.misses[:4])
            more = f"; and {len(self.misses) - 4} more" if len(self.misses) > 4 else ""
            print(f"FAIL {self.name}: {len(self.misses)} missed: {shown}{more}")
            return 1
        print(f"PASS {self.name}: {self.limits} limits met")
        return 0


# -----------------------------------------------------------------------------
# Lane clocks
# -----------------------------------------------------------------------------

def check_corner(verdict, figures, path, corner):
    def value(name):
        return number(figures, name, path)

    for group in ("core_clk", "rx_fclk", "rx_capture", "tx_clk", "tx_launch"):
        if value(f"{group}.sinks") < 1:
            verdict.fail(f"no {group} registers at {corner}")
    if value("rx_capture.sinks") != CAPTURE_REGISTERS:
        verdict.fail(f"{value('rx_capture.sinks'):.0f} capture registers at {corner}, not {CAPTURE_REGISTERS}")
    if value("tx_launch.sinks") != LAUNCH_REGISTERS:
        verdict.fail(f"{value('tx_launch.sinks'):.0f} launch registers at {corner}, not {LAUNCH_REGISTERS}")

    verdict.at_most(f"core_clk_insertion_{corner}_ps", value("core_clk.insertion"), CORE_LANE_SHARE_PS,
                    f"core_clk insertion at {corner}")
    verdict.at_most(f"core_clk_skew_{corner}_ps", value("core_clk.skew"), CORE_SKEW_PS,
                    f"core_clk skew at {corner}")
    verdict.at_most(f"rx_fclk_insertion_{corner}_ps", value("rx_fclk.insertion"), RX_INSERTION_PS,
                    f"rx_fclk insertion at {corner}")
    verdict.at_most(f"rx_capture_skew_{corner}_ps", value("rx_capture.skew"), RX_CAPTURE_SKEW_PS,
                    f"capture bank skew at {corner}")
    verdict.figure(f"rx_capture_insertion_{corner}_ps", value("rx_capture.insertion"))
    verdict.at_most(f"tx_launch_skew_{corner}_ps", value("tx_launch.skew"), TX_LAUNCH_SKEW_PS,
                    f"launch bank skew at {corner}")
    verdict.figure(f"tx_launch_insertion_{corner}_ps", value("tx_launch.insertion"))
    verdict.figure(f"tx_data_arrival_{corner}_ps", value("window.0.data_latest"))
    verdict.figure(f"tx_fwd_clk_arrival_{corner}_ps", value("window.0.clock"))

    if value("core_clk.skew") > CORE_SKEW_AIM_PS:
        verdict.note(f"core_clk skew {value('core_clk.skew'):.1f} ps at {corner} is over the tree's "
                     f"aim of {CORE_SKEW_AIM_PS:.0f} ps")
    longest = max(value("window.0.data_latest"), value("window.0.clock"))
    if longest > TX_PATH_ABOUT_PS:
        verdict.note(f"at {corner} the transmit data reach their pins {value('window.0.data_latest'):.1f} ps "
                     f"and tx_fwd_clk its pin {value('window.0.clock'):.1f} ps after the tx_clk pin, "
                     f"against about {TX_PATH_ABOUT_PS:.0f} ps planned")
    if figures.get("parasitics") != "extracted":
        verdict.note(f"the {corner} figures rest on wires estimated from placement")


# -----------------------------------------------------------------------------
# Block clocks
# -----------------------------------------------------------------------------

def check_top_corner(verdict, figures, path, corner):
    def value(name):
        return number(figures, name, path)

    if figures.get("mode") != "func":
        raise ReportError(f"{path}: the report is for mode {figures.get('mode')}, not func")
    if value("lane_instances") != LANES:
        raise ReportError(f"{path}: {figures['lane_instances']} lane instances, not {LANES}")

    # core_clk in each lane, from the block's pin
    for lane in range(LANES):
        prefix = f"core_clk.lane.{lane}"
        if value(f"{prefix}.sinks") < 1:
            verdict.fail(f"no core_clk flops in lane {lane} at {corner}")
            continue
        tag = f"lane{lane}_{corner}"
        insertion = value(f"{prefix}.insertion")
        verdict.at_most(f"top_core_clk_insertion_{tag}_ps", insertion, CORE_INSERTION_PS,
                        f"core_clk insertion in lane {lane} at {corner}")
        verdict.at_most(f"top_core_clk_skew_{tag}_ps", value(f"{prefix}.skew"), CORE_SKEW_PS,
                        f"core_clk skew in lane {lane} at {corner}")
        pin = value(f"{prefix}.pin")
        verdict.figure(f"top_core_clk_lane_pin_{tag}_ps", pin)
        verdict.figure(f"top_core_clk_inside_{tag}_ps", insertion - pin)
        if pin > CORE_TOP_SHARE_PS:
            verdict.note(f"core_clk reaches lane {lane}'s pin {pin:.1f} ps after the block's pin at {corner}, "
                         f"over the top's share of {CORE_TOP_SHARE_PS:.0f} ps")
        if insertion - pin > CORE_LANE_SHARE_PS:
            verdict.note(f"core_clk takes {insertion - pin:.1f} ps inside lane {lane} at {corner}, "
                         f"over the lane's share of {CORE_LANE_SHARE_PS:.0f} ps")
    if len({value(f"core_clk.lane.{lane}.sinks") for lane in range(LANES)}) != 1:
        verdict.fail(f"the lanes hold different numbers of core_clk flops at {corner}")

    # core_clk at the top's registers and SRAMs, and over the block
    if value("core_clk.top.sinks") < 1:
        verdict.fail(f"no core_clk registers at the top at {corner}")
    if value("core_clk.sram.sinks") != SRAMS:
        verdict.fail(f"{value('core_clk.sram.sinks'):.0f} SRAM clock pins at {corner}, not {SRAMS}")
    for group in ("top", "sram"):
        verdict.figure(f"top_core_clk_insertion_{group}_{corner}_ps", value(f"core_clk.{group}.insertion"))
        verdict.figure(f"top_core_clk_earliest_{group}_{corner}_ps", value(f"core_clk.{group}.earliest"))
        verdict.figure(f"top_core_clk_skew_{group}_{corner}_ps", value(f"core_clk.{group}.skew"))
    expected = (value("core_clk.top.sinks") + value("core_clk.sram.sinks")
                + sum(value(f"core_clk.lane.{lane}.sinks") for lane in range(LANES)))
    if value("core_clk.block.sinks") != expected:
        verdict.fail(f"the block's skew covers {value('core_clk.block.sinks'):.0f} clock pins at {corner}, "
                     f"not the {expected:.0f} of the top, the SRAMs and the lanes")
    verdict.figure(f"top_core_clk_block_sinks_{corner}", int(value("core_clk.block.sinks")))
    verdict.at_most(f"top_core_clk_skew_block_{corner}_ps", value("core_clk.block.skew"), CORE_BLOCK_SKEW_PS,
                    f"core_clk skew over the block at {corner}")
    if value("core_clk.block.skew") > CORE_BLOCK_SKEW_PS:
        verdict.note(f"at {corner} core_clk reaches {figures.get('core_clk.block.earliest_pin')} first "
                     f"({value('core_clk.block.earliest'):.1f} ps) and {figures.get('core_clk.block.latest_pin')} "
                     f"last ({value('core_clk.block.insertion'):.1f} ps)")

    # Each group's forwarded and transmit clocks
    for group in range(LANES):
        if value(f"rx_fclk.{group}.sinks") < 1:
            verdict.fail(f"no rx_fclk_{group} registers at {corner}")
        if value(f"rx_capture.{group}.sinks") != CAPTURE_REGISTERS:
            verdict.fail(f"group {group} has {value(f'rx_capture.{group}.sinks'):.0f} capture registers "
                         f"at {corner}, not {CAPTURE_REGISTERS}")
        if value(f"tx_launch.{group}.sinks") != LAUNCH_REGISTERS:
            verdict.fail(f"group {group} has {value(f'tx_launch.{group}.sinks'):.0f} launch registers "
                         f"at {corner}, not {LAUNCH_REGISTERS}")
        tag = f"{group}_{corner}"
        verdict.at_most(f"top_rx_fclk_insertion_{tag}_ps", value(f"rx_fclk.{group}.insertion"), RX_INSERTION_PS,
                        f"rx_fclk_{group} insertion at {corner}")
        verdict.at_most(f"top_rx_capture_skew_{tag}_ps", value(f"rx_capture.{group}.skew"), RX_CAPTURE_SKEW_PS,
                        f"group {group} capture skew at {corner}")
        verdict.figure(f"top_rx_capture_insertion_{tag}_ps", value(f"rx_capture.{group}.insertion"))
        verdict.at_most(f"top_tx_launch_skew_{tag}_ps", value(f"tx_launch.{group}.skew"), TX_LAUNCH_SKEW_PS,
                        f"group {group} launch skew at {corner}")

    if figures.get("top_wires") != "extracted":
        verdict.note(f"the {corner} figures rest on the top's wires estimated before routing")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     usage=argparse.SUPPRESS)
    parser.add_argument("--level", choices=("lane", "top"), default="lane")
    parser.add_argument("--report", action="append", required=True, metavar="CORNER=FILE")
    arguments = parser.parse_args()

    verdict = Verdict(f"clocks-{arguments.level}")
    check = check_corner if arguments.level == "lane" else check_top_corner
    try:
        reports = corner_reports(arguments.report)
        for corner in CORNERS:
            if corner not in reports:
                raise ReportError(f"no report for the {corner} corner")
        for corner, path in reports.items():
            check(verdict, read_corner(path, corner), path, corner)
    except ReportError as error:
        verdict.fail(str(error))
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# hold_census.py  Hold buffers by stage, endpoint class and margin
# =============================================================================
"""Count the hold buffers of a routed level by the stage that added them and
by the class of endpoint that they serve, with the hold slack at FF before
each repair, what the margins cost, and how the stages' wire estimates
compare with the routed result.

usage: hold_census.py --router PATH [--level top|lane|both] [--out DIR]
                      [--release DIR] [--threads N] [--reuse]

Every session of the router runs scripts/hold_census.tcl from the release's
checkout (--release), with its log in OUT/LEVEL/logs. The tables go to
OUT/census.txt. With --reuse, a session whose output is there already is not
run again.
"""

import argparse
import collections
import os
import re
import signal
import statistics
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_census.tcl")
SESSION_TIMEOUT = 1200
SLACK_BOUND = 150.0
TARGET = 10.0
NEAR = 40.0
CONE_LIMIT = 400

LEVELS = {
    "top": {
        "results": "build/cfec_top/route/results/asap7/cfec_top/base",
        "sdc": "constraints/cfec_top_flow.sdc",
        "stages": ["4_1_cts_tree", "4_cts", "5_1_grt", "5_route", "5_4_eco", "6_final"],
        "chains": {32: "core_clk", 33: "core_clk", 34: "core_clk", 35: "core_clk", 36: "core_clk",
                   37: "core_clk", 38: "hclk"},
    },
    "lane": {
        "results": "build/cfec_lane/layout/results/asap7/cfec_lane/base",
        "sdc": "constraints/cfec_lane_flow.sdc",
        "stages": ["4_cts", "5_1_grt", "5_route", "5_4_eco", "6_final"],
        "chains": {0: "rx_fclk", 1: "tx_clk", 2: "core_clk", 3: "core_clk"},
    },
}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def plain(name):
    """Database name with its escapes taken out, as the timer prints it."""
    return name.replace("\\", "")


def leaf(name):
    return re.sub(r".*/", "", name)


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

class Sessions:
    def __init__(self, args, level):
        self.args = args
        self.level = level
        self.home = os.path.join(args.out, level)
        self.logs = os.path.join(self.home, "logs")
        self.data = os.path.join(self.home, "data")
        os.makedirs(self.logs, exist_ok=True)
        os.makedirs(self.data, exist_ok=True)
        self.results = os.path.join(args.release, LEVELS[level]["results"])

    def db(self, stage):
        return os.path.join(self.results, stage + ".odb")

    def run(self, name, output, settings):
        """Run one session into output, unless --reuse finds it there."""
        log = os.path.join(self.logs, name + ".log")
        if self.args.reuse and os.path.exists(output) and os.path.exists(log):
            return output
        env = dict(os.environ)
        env.update({"FLOW_HOME": self.args.flow_home, "CFEC_OUT": output, "CFEC_LEVEL": self.level,
                    "CFEC_LANE_VIEWS": os.path.join(self.args.release, "build/cfec_lane/views")})
        env.update(settings)
        command = [self.args.router, "-threads", str(self.args.threads), "-exit", SCRIPT]
        print(f"session {self.level}/{name}", flush=True)
        with open(log, "w") as stream:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=self.args.release,
                                       env=env, start_new_session=True)
            try:
                code = process.wait(timeout=SESSION_TIMEOUT)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                fail(f"session {name} took more than {SESSION_TIMEOUT} s, see {log}")
        if code != 0 or not os.path.exists(output):
            fail(f"session {name} exited with {code}, see {log}")
        return output

    def names(self, stage):
        output = os.path.join(self.data, f"names_{stage}.txt")
        return self.run(f"names_{stage}", output, {"CFEC_CENSUS_STEP": "names", "CFEC_DB": self.db(stage)})

    def netlist(self, stage):
        output = os.path.join(self.data, f"netlist_{stage}.txt")
        return self.run(f"netlist_{stage}", output, {"CFEC_CENSUS_STEP": "netlist", "CFEC_DB": self.db(stage)})

    def timing(self, name, stage, parasitics, spef="", remove=None, paths=None, corner="fast"):
        output = os.path.join(self.data, f"timing_{name}.txt")
        settings = {"CFEC_CENSUS_STEP": "timing", "CFEC_DB": self.db(stage), "CFEC_PARASITICS": parasitics,
                    "CFEC_CORNER": corner,
                    "CFEC_SDC": LEVELS[self.level]["sdc"], "CFEC_SLACK_BOUND": str(SLACK_BOUND),
                    "CFEC_SPEF": spef}
        if remove is not None:
            if not remove:
                fail(f"session {name}: no hold buffer to remove")
            listing = os.path.join(self.data, f"remove_{name}.txt")
            with open(listing, "w") as stream:
                stream.write("\n".join(remove) + "\n")
            settings["CFEC_REMOVE"] = listing
        if paths is not None:
            listing = os.path.join(self.data, f"paths_{name}.txt")
            with open(listing, "w") as stream:
                stream.write("\n".join(paths) + "\n")
            settings["CFEC_PATHS"] = listing
            settings["CFEC_REPORT"] = os.path.join(self.data, f"report_{name}.txt")
            output = os.path.join(self.data, f"timing_{name}_paths.txt")
            self.run(f"timing_{name}_paths", output, settings)
            return settings["CFEC_REPORT"]
        return self.run(f"timing_{name}", output, settings)


def read_names(path):
    buffers, named = {}, {}
    with open(path) as stream:
        for line in stream:
            kind, name, master = line.split()
            (buffers if kind == "hold" else named)[name] = master
    return buffers, named


def read_timing(path):
    """Endpoint (timer's name) to slack, arrival, required, start, launch."""
    ends = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "end" or len(fields) != 7:
                fail(f"{path}: unread line {line.strip()}")
            slack, arrival, required = float(fields[2]), float(fields[3]), float(fields[4])
            launch = float(fields[6])
            if fields[1] not in ends or slack < ends[fields[1]][0]:
                ends[fields[1]] = (slack, arrival, required, fields[5], launch)
    return ends


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.loads = {}
        self.drivers = {}
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "inst":
                    self.cells[fields[1]] = (fields[2], float(fields[3]), fields[4] == "1", fields[5] == "1")
                elif fields[0] == "net":
                    drivers = fields[2].split()
                    loads = fields[3].split() if len(fields) > 3 else []
                    self.loads[fields[1]] = loads
                    self.drivers[fields[1]] = drivers
                    for pin in drivers:
                        if not pin.startswith("port:"):
                            self.outputs[pin.rsplit(":", 1)[0]].append(fields[1])
                    for pin in loads:
                        if not pin.startswith("port:"):
                            inst, term = pin.rsplit(":", 1)
                            self.inputs[inst].append((term, fields[1]))
                else:
                    fail(f"{path}: unread line {line[:80]}")
        self.port_nets = {}
        for net, pins in list(self.drivers.items()) + list(self.loads.items()):
            for pin in pins:
                if pin.startswith("port:"):
                    self.port_nets[pin[5:]] = net

    def master(self, inst):
        return self.cells[inst][0]

    def is_hold(self, inst):
        return leaf(inst).startswith("hold") and self.master(inst).startswith(("BUF", "HB"))

    def is_repeater(self, inst):
        return re.match(r"(BUF|INV|HB)", self.master(inst)) is not None

    def is_sequential(self, inst):
        return self.cells[inst][2]

    def is_block(self, inst):
        return self.cells[inst][3]

    def sinks(self, inst):
        """First pins past the chain of hold buffers that inst starts."""
        found, stack, seen = [], [inst], {inst}
        while stack:
            here = stack.pop()
            for net in self.outputs.get(here, []):
                for pin in self.loads[net]:
                    if pin.startswith("port:"):
                        found.append(pin)
                        continue
                    cell = pin.rsplit(":", 1)[0]
                    if self.is_hold(cell):
                        if cell not in seen:
                            seen.add(cell)
                            stack.append(cell)
                    else:
                        found.append(pin)
        return found

    def is_endpoint(self, pin):
        if pin.startswith("port:"):
            return True
        cell = pin.rsplit(":", 1)[0]
        return self.is_sequential(cell) or self.is_block(cell)

    def cone(self, pins):
        """Endpoints reached from the given pins through logic."""
        ends, stack, seen = [], list(pins), set()
        while stack and len(seen) < CONE_LIMIT:
            pin = stack.pop()
            if pin in seen:
                continue
            seen.add(pin)
            if self.is_endpoint(pin):
                ends.append(pin)
                continue
            for net in self.outputs.get(pin.rsplit(":", 1)[0], []):
                stack.extend(self.loads[net])
        return ends

    def reaches_port(self, inst, term, prefix, depth=12):
        """True when the port named prefix* drives the pin through logic."""
        nets = [net for name, net in self.inputs[inst] if name == term]
        seen = set()
        for _ in range(depth):
            following = []
            for net in nets:
                if net in seen:
                    continue
                seen.add(net)
                for pin in self.drivers.get(net, []):
                    if pin.startswith("port:"):
                        if pin[5:].startswith(prefix):
                            return True
                        continue
                    cell = pin.rsplit(":", 1)[0]
                    if self.is_sequential(cell) or self.is_block(cell):
                        continue
                    following.extend(net for name, net in self.inputs[cell])
            nets = following
        return False

    def scan_chains(self, chains):
        """Chain number of each flop, walked from scan_in[N] through repeaters
        and from each flop's QN to the next SI."""
        member = {}
        for chain in chains:
            port = f"scan_in[{chain}]"
            if port not in self.port_nets:
                fail(f"no port {port}")
            nets, seen, count = [self.port_nets[port]], set(), 0
            while nets:
                net = nets.pop()
                if net in seen:
                    continue
                seen.add(net)
                for pin in self.loads.get(net, []):
                    if pin.startswith("port:"):
                        continue
                    cell, term = pin.rsplit(":", 1)
                    if self.is_sequential(cell) and term == "SI":
                        if cell in member and member[cell] != chain:
                            fail(f"{cell} on chains {member[cell]} and {chain}")
                        member[cell] = chain
                        count += 1
                        nets.extend(self.outputs.get(cell, []))
                    elif not self.is_sequential(cell) and not self.is_block(cell) and self.is_repeater(cell):
                        nets.extend(self.outputs.get(cell, []))
            if not count:
                fail(f"chain {chain}: no flop reached from {port}")
        return member


# -----------------------------------------------------------------------------
# Endpoint classes
# -----------------------------------------------------------------------------

def module_of(inst):
    parts = plain(inst).split("/")
    if len(parts) == 1:
        return "top level"
    return re.sub(r"\[\d+\]", "[*]", parts[0])


class Classes:
    def __init__(self, level, netlist, chains):
        self.level = level
        self.netlist = netlist
        self.chains = chains
        self.skid = {}

    def of_pin(self, pin):
        """Class of one endpoint pin, given as inst:term or port:name."""
        netlist = self.netlist
        if pin.startswith("port:"):
            return "output port " + re.sub(r"\[\d+\]$", "", pin[5:])
        cell, term = pin.rsplit(":", 1)
        master = netlist.master(cell)
        if master.startswith("fakeram7"):
            for prefix, label in (("wd_in", "data"), ("w_mask_in", "mask"), ("addr_in", "address"),
                                  ("we_in", "control we_in"), ("ce_in", "control ce_in")):
                if term.startswith(prefix):
                    return "SRAM " + label
            return "SRAM control other"
        if netlist.is_block(cell):
            return "lane input pin"
        if netlist.is_sequential(cell) and term == "SI":
            if cell in self.chains:
                return f"scan chain {self.chains[cell]}"
            return "scan chain unknown"
        if self.level == "top" and re.match(r"g_stream\\?\[\d\\?\]\.u_noc_tx_demux/", cell):
            key = (cell, term)
            if key not in self.skid:
                self.skid[key] = netlist.reaches_port(cell, term, "noc_")
            if self.skid[key]:
                return "skid entry"
        if self.level == "top" and re.match(r"g_group\\?\[\d\\?\]\.u_(rx|tx)_hop/", cell):
            return "stream hop"
        return "rest " + module_of(cell)

    def of_timer_pin(self, name):
        """Class of an endpoint in the timer's naming."""
        if "/" not in name:
            return self.of_pin("port:" + name)
        cell, term = name.rsplit("/", 1)
        return self.of_pin(self.timer_cells.get(cell, cell) + ":" + term)

    def index_cells(self):
        self.timer_cells = {plain(cell): cell for cell in self.netlist.cells}


def timer_name(pin):
    if pin.startswith("port:"):
        return pin[5:]
    cell, term = pin.rsplit(":", 1)
    return plain(cell) + "/" + term


def buffer_endpoints(netlist, buffer):
    """Endpoint pins that a hold buffer serves: its chain's first sinks where
    they are endpoints, else the endpoints behind the logic that it feeds."""
    sinks = netlist.sinks(buffer)
    direct = [pin for pin in sinks if netlist.is_endpoint(pin)]
    return direct if direct else netlist.cone(sinks)


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

def quantile(values, share):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def number(value, digits=1):
    if value is None or value != value:
        return "-"
    return f"{value:.{digits}f}"


def table(title, header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    out.append(title)
    line = "  ".join(str(cell).ljust(widths[0]) if i == 0 else str(cell).rjust(widths[i])
                     for i, cell in enumerate(header))
    out.append(line)
    out.append("-" * len(line))
    for row in rows:
        out.append("  ".join(str(cell).ljust(widths[0]) if i == 0 else str(cell).rjust(widths[i])
                             for i, cell in enumerate(row)))
    out.append("")


def census(args, level, out):
    sessions = Sessions(args, level)
    settings = LEVELS[level]
    results = sessions.results

    # Hold buffers of each stage
    stages = {}
    named = {}
    for stage in settings["stages"]:
        stages[stage], named[stage] = read_names(sessions.names(stage))
    final, routed = stages["6_final"], stages["5_route"]
    tree = stages["4_cts"]
    before = stages.get("4_1_cts_tree", {})
    stage_of = {}
    for name in routed:
        if name in before:
            stage_of[name] = "placement"
        elif name in tree:
            stage_of[name] = "tree"
        elif name in stages["5_1_grt"]:
            stage_of[name] = "global route"
        else:
            stage_of[name] = "routing"
    removed = sorted(set(routed) - set(final))
    out.append(f"{level}: hold buffers by database (leaf hold*, buffer master)")
    for stage in settings["stages"]:
        masters = collections.Counter(stages[stage].values())
        out.append(f"  {stage:14s} {len(stages[stage]):6d}  {dict(sorted(masters.items()))}")
    other = named["6_final"]
    if other:
        masters = collections.Counter(other.values())
        out.append(f"  other cells named hold* in 6_final (not buffers): {len(other)} {dict(sorted(masters.items()))}")
    lost = [name for name in tree if name not in stages["5_1_grt"]]
    added_late = [name for name in final if name not in routed]
    out.append(f"  tree buffers gone by global route: {len(lost)}; buffers new in 6_final: {len(added_late)}; "
               f"taken off between 5_route and 6_final: {len(removed)}")
    out.append("")

    # Classes of the final netlist's buffers, and of those the ECO took off
    netlist = Netlist(sessions.netlist("6_final"))
    chains = netlist.scan_chains(settings["chains"])
    classes = Classes(level, netlist, chains)
    classes.index_cells()
    chain_sizes = collections.Counter(chains.values())
    out.append(f"{level}: scan chains walked from scan_in[N]: "
               + ", ".join(f"{chain} ({settings['chains'][chain]}) {chain_sizes[chain]} flops"
                           for chain in sorted(settings["chains"])))
    out.append("")
    buffer_class, buffer_ends, mixed = {}, {}, 0
    pre_slack = {}

    def assign(netlist_here, classes_here, names):
        nonlocal mixed
        for name in names:
            ends = buffer_endpoints(netlist_here, name)
            buffer_ends[name] = [timer_name(pin) for pin in ends]
            kinds = sorted({classes_here.of_pin(pin) for pin in ends}) or ["no endpoint"]
            if len(kinds) > 1:
                mixed += 1
            buffer_class[name] = kinds

    assign(netlist, classes, sorted(final))
    if removed:
        routed_netlist = Netlist(sessions.netlist("5_route"))
        routed_classes = Classes(level, routed_netlist, chains)
        assign(routed_netlist, routed_classes, removed)

    # Slack before and after each stage's repair
    views = {}
    if level == "top":
        views["tree_pre"] = sessions.timing("tree_pre", "4_1_cts_tree", "placement")
        tree_added = sorted(name for name in tree if name not in before)
        views["tree_removed"] = sessions.timing("tree_removed", "4_cts", "placement", remove=tree_added)
    else:
        views["tree_pre"] = sessions.timing("tree_pre", "4_cts", "placement", remove=sorted(tree))
    if level == "top":
        views["tree_pre_slow"] = sessions.timing("tree_pre_slow", "4_1_cts_tree", "placement", corner="slow")
    else:
        views["tree_pre_slow"] = sessions.timing("tree_pre_slow", "4_cts", "placement", remove=sorted(tree),
                                                 corner="slow")
    views["tree_post"] = sessions.timing("tree_post", "4_cts", "placement")

    # Global route before its repair: 5_1_grt less the stage's hold buffers,
    # the joined nets routed again, keeps the stage's own clock routes. The
    # tree's netlist routed afresh is the check, without the flow's trunk
    # layers.
    grt_added = sorted(name for name in stages["5_1_grt"] if name not in tree)
    views["grt_pre"] = sessions.timing("grt_pre", "5_1_grt", "reroute", remove=grt_added)
    views["grt_pre_slow"] = sessions.timing("grt_pre_slow", "5_1_grt", "reroute", remove=grt_added,
                                            corner="slow")
    views["grt_fresh"] = sessions.timing("grt_fresh", "4_cts", "global_route")
    views["grt_post"] = sessions.timing("grt_post", "5_1_grt", "routes")
    views["routed"] = sessions.timing("routed", "6_final", "spef", spef=os.path.join(results, "6_final.spef"))
    timing = {key: read_timing(path) for key, path in views.items()}

    # A buffer serving ends of several classes is counted with the class of
    # its worst end before the repair that added it
    for name, kinds in buffer_class.items():
        view = timing["grt_pre"] if stage_of.get(name) == "global route" else timing["tree_pre"]
        if len(kinds) > 1:
            worst = min(buffer_ends[name], key=lambda end: view.get(end, (1e9,))[0])
            buffer_class[name] = [classes.of_timer_pin(worst)]

    def end_class(end):
        return classes.of_timer_pin(end)

    # Stage of repair for each view pair
    repairs = [("tree", "tree_pre", {"tree"}), ("global route", "grt_pre", {"global route"})]

    all_classes = sorted({kinds[0] for kinds in buffer_class.values()}
                         | {end_class(end) for key in ("tree_pre", "grt_pre", "tree_pre_slow", "grt_pre_slow")
                            for end, value in timing[key].items() if value[0] < TARGET})

    # Item 1: buffers by stage and class
    stage_names = ["placement", "tree", "global route"] if level == "top" else ["tree", "global route"]
    rows = []
    totals = collections.Counter()
    for kind in all_classes:
        members = [name for name in final if buffer_class[name][0] == kind]
        gone = [name for name in removed if buffer_class[name][0] == kind]
        counts = [sum(1 for name in members if stage_of[name] == stage) for stage in stage_names]
        area = sum(netlist.cells[name][1] for name in members)
        masters = collections.Counter(netlist.master(name) for name in members)
        cells = " ".join(f"{master.split('_')[0]}:{count}" for master, count in sorted(masters.items()))
        rows.append([kind] + counts + [len(members), len(gone), number(area, 2), cells])
        totals.update({"final": len(members), "gone": len(gone), "area": area})
        for stage, count in zip(stage_names, counts):
            totals[stage] += count
    rows.append(["total"] + [totals[stage] for stage in stage_names]
                + [totals["final"], totals["gone"], number(totals["area"], 2), ""])
    table(f"{level}: hold buffers in 6_final by stage and endpoint class (ECO column: in 5_route, "
          f"not in 6_final; area um2 from the LEF)",
          ["class"] + stage_names + ["final", "ECO off", "area", "cells"], rows, out)
    out.append(f"  buffers whose ends fall in several classes, counted with the worst end's class: {mixed}")
    out.append("")

    # Item 2: ends failing before repair, buffers per failing end, slack
    for stage, key, added_by in repairs:
        view, slow = timing[key], timing[key + "_slow"]
        failing = collections.defaultdict(list)
        failing_slow = collections.Counter()
        either = collections.Counter()
        for end in set(view) | set(slow):
            fast_slack = view.get(end, (1e9,))[0]
            slow_slack = slow.get(end, (1e9,))[0]
            if fast_slack < TARGET:
                failing[end_class(end)].append(fast_slack)
            if slow_slack < TARGET:
                failing_slow[end_class(end)] += 1
            if min(fast_slack, slow_slack) < TARGET:
                either[end_class(end)] += 1
        rows = []
        sums = collections.Counter()
        every = []
        for kind in all_classes + ["total"]:
            if kind == "total":
                members = [name for name in final if stage_of[name] in added_by]
                slacks = every
                slow_count, either_count = sum(failing_slow.values()), sum(either.values())
            else:
                members = [name for name in final if buffer_class[name][0] == kind and stage_of[name] in added_by]
                slacks = failing.get(kind, [])
                every.extend(slacks)
                slow_count, either_count = failing_slow[kind], either[kind]
            rows.append([kind, len(members), len(slacks),
                         number(len(members) / len(slacks) if slacks else None, 2),
                         number(min(slacks) if slacks else None),
                         number(statistics.median(slacks) if slacks else None),
                         sum(1 for slack in slacks if slack < 0), slow_count, either_count,
                         number(len(members) / either_count if either_count else None, 2)])
        table(f"{level}: {stage} stage, hold slack before its repair ({key}), ends under {TARGET:.0f} ps; "
              f"slack columns at FF, SS and either corner counted beside",
              ["class", "buffers", "FF ends", "buf/end", "worst", "median", "FF<0", "SS ends", "either",
               "buf/either"], rows, out)
        members = [name for name in final if stage_of[name] in added_by]
        if key == "grt_pre":
            fresh = sum(1 for value in timing["grt_fresh"].values() if value[0] < TARGET)
            out.append(f"  check, 4_cts routed afresh (no trunk layers): {fresh} ends under {TARGET:.0f} ps at FF")

        # Buffers by the worst slack before repair of the ends that they serve
        bands = collections.Counter()
        for name in members:
            worst = min((min(view.get(end, (1e9,))[0], slow.get(end, (1e9,))[0]) for end in buffer_ends[name]),
                        default=1e9)
            bands[next(label for edge, label in ((0, "<0"), (10, "0-10"), (20, "10-20"), (30, "20-30"),
                                                 (1e12, ">=30")) if worst < edge)] += 1
        out.append(f"  {stage} buffers by the worst slack before repair of the ends that they serve (ps): "
                   + ", ".join(f"{label} {bands[label]}" for label in ("<0", "0-10", "10-20", "20-30", ">=30")))
        out.append("")

    # Check of the removal method on the top, where a saved database exists
    if "tree_removed" in timing:
        pairs = [(timing["tree_removed"][end][0] - value[0]) for end, value in timing["tree_pre"].items()
                 if end in timing["tree_removed"] and value[0] < NEAR]
        under = sum(1 for value in timing["tree_removed"].values() if value[0] < TARGET)
        out.append(f"{level}: removal check, 4_cts less the tree's hold buffers against 4_1_cts_tree: "
                   f"ends under 10 ps {under} against {sum(1 for v in timing['tree_pre'].values() if v[0] < TARGET)}; "
                   f"slack difference over {len(pairs)} ends under {NEAR:.0f} ps: mean {number(statistics.mean(pairs))}, "
                   f"1st pct {number(quantile(pairs, 0.01))}, 99th pct {number(quantile(pairs, 0.99))} ps")
        out.append("")

    # Item 4: what the margin and the uncertainty cost
    rows = []
    for stage, key, added_by in repairs:
        view = timing[key]
        members = [name for name in final if stage_of[name] in added_by]
        bands = {"0 to 10": (0.0, TARGET), "-10 to 10": (-TARGET, TARGET)}
        for label, (low, high) in bands.items():
            ends = {end for end, value in view.items() if low <= value[0] < high}
            serving = [name for name in members
                       if buffer_ends[name] and all(view.get(end, (1e9,))[0] >= low for end in buffer_ends[name])
                       and any(end in ends for end in buffer_ends[name])]
            rows.append([f"{stage}, {label}", len(ends), len(serving),
                         number(sum(netlist.cells[name][1] for name in serving), 2)])
    table(f"{level}: ends by hold slack before repair (ps) and the buffers that serve only such ends "
          f"(every end that the buffer serves at or above the band's low edge)",
          ["stage and band", "ends", "buffers", "area"], rows, out)

    # Estimates against the routed result
    rows = []
    for label, key in (("tree estimate (4_cts)", "tree_post"), ("global route estimate (5_1_grt)", "grt_post")):
        for subset in ("all", "no later buffer change"):
            differences, missing = [], 0
            for end, value in timing[key].items():
                if value[0] >= NEAR:
                    continue
                if subset != "all" and key == "tree_post" and touched_after(end, buffer_ends, stage_of,
                                                                            {"global route"}, removed):
                    continue
                if subset != "all" and key == "grt_post" and touched_after(end, buffer_ends, stage_of, set(),
                                                                           removed):
                    continue
                if end not in timing["routed"]:
                    missing += 1
                    continue
                differences.append(timing["routed"][end][0] - value[0])
            rows.append([label, subset, len(differences), missing, number(statistics.mean(differences)),
                         number(quantile(differences, 0.01)), number(quantile(differences, 0.05)),
                         number(quantile(differences, 0.5))])
    table(f"{level}: routed (6_final with its SPEF) minus estimate, hold slack at FF (ps), ends under "
          f"{NEAR:.0f} ps in the estimate ('missing': routed slack over {SLACK_BOUND:.0f} ps)",
          ["estimate", "ends", "count", "missing", "mean", "1st pct", "5th pct", "median"], rows, out)

    # Ends that global route repaired: tree estimate against global route's
    slow_ends = [end for end, value in timing["grt_pre_slow"].items() if value[0] < TARGET]
    out.append(f"{level}: ends under {TARGET:.0f} ps before global route's repair: "
               f"{sum(1 for value in timing['grt_pre'].values() if value[0] < TARGET)} at FF, {len(slow_ends)} at SS "
               f"(" + ", ".join(f"{kind} {count}" for kind, count in
                                collections.Counter(end_class(end) for end in slow_ends).most_common()) + ")")
    for key, label in (("grt_pre", "5_1_grt less its hold buffers"), ("grt_fresh", "4_cts routed afresh")):
        grt_ends = [end for end, value in timing[key].items() if value[0] < TARGET]
        changes, clock, data, missing = [], [], [], 0
        for end in grt_ends:
            if end not in timing["tree_post"]:
                missing += 1
                continue
            slack_t, arrival_t, required_t, start_t, launch_t = timing["tree_post"][end]
            slack_g, arrival_g, required_g, start_g, launch_g = timing[key][end]
            changes.append(slack_g - slack_t)
            clock.append((launch_g - required_g) - (launch_t - required_t))
            data.append((arrival_g - launch_g) - (arrival_t - launch_t))
        by_class = collections.Counter(end_class(end) for end in grt_ends)
        out.append(f"  {len(grt_ends)} ends under {TARGET:.0f} ps at FF by {label}, against the tree estimate "
                   f"after its repair (4_cts)")
        if changes:
            tree_slacks = [timing["tree_post"][end][0] for end in grt_ends if end in timing["tree_post"]]
            out.append(f"    slack at the tree estimate: min {number(min(tree_slacks))}, median "
                       f"{number(statistics.median(tree_slacks))}, max {number(max(tree_slacks))} ps; "
                       f"over {SLACK_BOUND:.0f} ps: {missing}")
            out.append(f"    slack change: mean {number(statistics.mean(changes))}, median "
                       f"{number(statistics.median(changes))}, 5th pct {number(quantile(changes, 0.05))} ps")
            out.append(f"    clock part (launch clock arrival less required time): mean "
                       f"{number(statistics.mean(clock))}, median {number(statistics.median(clock))}, 5th pct "
                       f"{number(quantile(clock, 0.05))} ps")
            out.append(f"    data part (arrival less launch clock arrival): mean {number(statistics.mean(data))}, "
                       f"median {number(statistics.median(data))}, 5th pct {number(quantile(data, 0.05))} ps")
        out.append("    by class: " + ", ".join(f"{kind} {count}" for kind, count in by_class.most_common()))
    out.append("")

    # Item 3: worst three paths of each class before repair
    worst = collections.defaultdict(list)
    for end, value in timing["tree_pre"].items():
        worst[end_class(end)].append((value[0], end))
    pins = []
    for kind in sorted(worst):
        for slack, end in sorted(worst[kind])[:3]:
            if "/" in end:
                cell, term = end.rsplit("/", 1)
                pins.append(classes.timer_cells.get(cell, cell) + "/" + term)
            else:
                pins.append(end)
    remove = sorted(tree) if level == "lane" else None
    stage = "4_cts" if level == "lane" else "4_1_cts_tree"
    report = sessions.timing("tree_pre", stage, "placement", remove=remove, paths=pins)
    out.append(f"{level}: worst three paths of each class before the tree stage's repair (FF, full report in {report})")
    excerpts = read_excerpts(report)
    for kind in sorted(worst):
        out.append(f"  {kind}")
        for slack, end in sorted(worst[kind])[:3]:
            out.append("    " + excerpts.get(plain(end), f"{end} slack {slack:.1f} (no report)"))
    out.append("")


def touched_after(end, buffer_ends, stage_of, stages, removed):
    """True when a later stage added or the ECO took off a hold buffer that
    serves the end."""
    index = touched_after.index
    if index is None:
        index = collections.defaultdict(set)
        for name, ends in buffer_ends.items():
            for item in ends:
                index[item].add(name)
        touched_after.index = index
    names = index.get(end, set())
    return any(stage_of.get(name) in stages or name in removed for name in names)


touched_after.index = None


def read_excerpts(path):
    """One line per reported path: start, end, slack and the data and clock
    arrivals."""
    excerpts = {}
    if not os.path.exists(path):
        return excerpts
    text = open(path).read()
    for block in text.split("==== ")[1:]:
        name = plain(block.split("\n", 1)[0].strip())
        start = re.search(r"Startpoint: (\S+)", block)
        arrival = re.search(r"([-\d.]+)\s+data arrival time", block)
        required = re.search(r"([-\d.]+)\s+data required time", block)
        slack = re.search(r"([-\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        hold_time = re.search(r"([-\d.]+)\s+[-\d.]+\s+library hold time", block)
        steps = re.findall(r"^\s+([-\d.]+)\s+([-\d.]+) [\^v] (\S+) \((\S+)\)", block, re.M)
        buffers = sum(1 for step in steps if re.match(r"(BUF|INV|HB)", step[3]))
        if not (start and arrival and required and slack):
            excerpts[name] = f"{name}: report not read"
            continue
        excerpts[name] = (f"{start.group(1)} -> {name}: slack {slack.group(1)}, arrival {arrival.group(1)}, "
                          f"required {required.group(1)}"
                          + (f", hold time {hold_time.group(1)}" if hold_time else "")
                          + f", {len(steps)} pins on the path, {buffers} buffer or inverter stages")
    return excerpts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--router", required=True, help="the router's binary")
    parser.add_argument("--level", choices=["top", "lane", "both"], default="both")
    parser.add_argument("--out", default="build/analysis/hold_census")
    parser.add_argument("--release", default=".")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true")
    args = parser.parse_args()

    out = []
    levels = ["top", "lane"] if args.level == "both" else [args.level]
    for level in levels:
        touched_after.index = None
        census(args, level, out)
    path = os.path.join(args.out, "census.txt" if args.level == "both" else f"census_{args.level}.txt")
    with open(path, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))
    print(f"written {path}")


if __name__ == "__main__":
    main()

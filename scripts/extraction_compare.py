#!/usr/bin/env python3
# =============================================================================
# extraction_compare.py  Two extractions of one layout, net by net
# =============================================================================

import argparse
import collections
import gzip
import heapq
import math
import re
import sys

FIELDS = ("total", "ground", "coupling", "resistance", "segments")


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# -----------------------------------------------------------------------------
# SPEF
# -----------------------------------------------------------------------------

Net = collections.namedtuple("Net", FIELDS + ("loads",))


class Spef:
    """Per net of one SPEF: total, ground and coupling capacitance (fF), the
    sum and count of its resistors (ohm), and the least resistance from the
    driver to each load pin."""

    def __init__(self, path):
        self.path = path
        self.divider = "/"
        self.capacitance_unit = None
        self.resistance_unit = None
        self.names = {}
        self.nets = {}
        self.read()

    def name(self, token):
        index, colon, pin = token.partition(":")
        base = self.names.get(index, index) if index.startswith("*") else index
        return plain(base).replace(self.divider, "/") + colon + pin

    def read(self):
        units = {"PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}
        section = None
        net = None
        with open_text(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                keyword = words[0]
                if keyword == "*DIVIDER":
                    self.divider = words[1]
                elif keyword in ("*C_UNIT", "*R_UNIT"):
                    scale = float(words[1]) * units[words[2].upper()]
                    if keyword == "*C_UNIT":
                        self.capacitance_unit = scale
                    else:
                        self.resistance_unit = scale
                elif keyword == "*NAME_MAP":
                    section = "map"
                elif keyword == "*D_NET":
                    if net is not None:
                        raise SpefError(f"{self.path}:{number}: net {net['name']} has no *END")
                    if self.capacitance_unit is None or self.resistance_unit is None:
                        raise SpefError(f"{self.path}: no *C_UNIT or *R_UNIT before the first net")
                    net = {"name": self.name(words[1]), "total": float(words[2]) * self.capacitance_unit,
                           "ground": 0.0, "coupling": 0.0, "resistance": 0.0, "segments": 0,
                           "driver": None, "loads": [], "edges": []}
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword == "*END":
                    self.finish(net)
                    net = None
                    section = None
                elif section == "map":
                    if len(words) == 2 and keyword.startswith("*"):
                        self.names[keyword] = words[1]
                    else:
                        section = None
                elif section == "*CONN" and keyword in ("*P", "*I"):
                    pin = self.name(words[1])
                    # A port that drives into the block is an input.
                    drives = words[2] == ("O" if keyword == "*I" else "I")
                    if drives and net["driver"] is None:
                        net["driver"] = pin
                    else:
                        net["loads"].append(pin)
                elif section == "*CAP" and len(words) == 3:
                    net["ground"] += float(words[2]) * self.capacitance_unit
                elif section == "*CAP" and len(words) == 4:
                    net["coupling"] += float(words[3]) * self.capacitance_unit
                elif section == "*RES" and len(words) == 4:
                    value = float(words[3]) * self.resistance_unit
                    net["resistance"] += value
                    net["segments"] += 1
                    net["edges"].append((self.name(words[1]), self.name(words[2]), value))
        if net is not None:
            raise SpefError(f"{self.path}: the file ends inside net {net['name']}")
        if not self.nets:
            raise SpefError(f"{self.path}: no net")

    def finish(self, net):
        loads = {}
        if net["driver"] is not None and net["edges"]:
            loads = driver_to_loads(net["driver"], net["edges"], net["loads"])
        self.nets[net["name"]] = Net(net["total"], net["ground"], net["coupling"], net["resistance"],
                                     net["segments"], loads)


def driver_to_loads(driver, edges, loads):
    graph = collections.defaultdict(list)
    for first, second, value in edges:
        graph[first].append((second, value))
        graph[second].append((first, value))
    distance = {driver: 0.0}
    frontier = [(0.0, driver)]
    while frontier:
        reached, node = heapq.heappop(frontier)
        if reached > distance[node]:
            continue
        for other, value in graph[node]:
            if reached + value < distance.get(other, math.inf):
                distance[other] = reached + value
                heapq.heappush(frontier, (reached + value, other))
    return {load: distance[load] for load in loads if load in distance}


# -----------------------------------------------------------------------------
# Routed length by layer from the DEF
# -----------------------------------------------------------------------------

def def_lengths(path):
    """Routed length per metal layer (um) and via count per cut layer of each net."""
    nets = {}
    units = 1000.0
    inside = False
    statement = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS" and len(words) > 3:
                    units = float(words[3])
                elif words[0] == "NETS":
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                break
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                nets[plain(statement[1])] = route_lengths(statement[2:], units)
            statement = []
    if not nets:
        raise SpefError(f"{path}: no routed net")
    return nets


def via_cut(via):
    match = re.match(r"(?i)via(\d)_?(\d)", via) or re.search(r"M(\d+)_?M(\d+)", via)
    if match:
        return "V" + str(min(int(match.group(1)), int(match.group(2))))
    return "V?"


def route_lengths(tokens, units):
    record = collections.Counter()
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token == "RECT" or (token == "(" and layer is None):
            index = tokens.index(")", index) + 1
        elif token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
            if last is not None:
                record[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
            last = point
            index = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
        elif last is not None and token[0].isalpha() and token not in ("TAPER", "VIRTUAL"):
            record[via_cut(token)] += 1
            index += 1
        else:
            index += 1
    return record


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def quantile(ordered, fraction):
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def ratio_line(label, pairs, floor):
    """Ratios of sign-off's value over the flow's, where the flow's is above floor."""
    ratios = sorted(second / first for first, second in pairs if first > floor)
    if not ratios:
        return f"  {label:<22} {0:8d}"
    total = sum(first for first, _ in pairs)
    aggregate = sum(second for _, second in pairs) / total if total else math.nan
    figures = [quantile(ratios, fraction) for fraction in (0.01, 0.1, 0.5, 0.9, 0.99)]
    return f"  {label:<22} {len(ratios):8d} {aggregate:8.4f} " + " ".join(f"{value:8.4f}" for value in figures)


RATIO_HEADER = f"  {'figure':<22} {'nets':>8} {'of sums':>8} " + " ".join(
    f"{label:>8}" for label in ("p1", "p10", "median", "p90", "p99"))


def compare_nets(args):
    flow = Spef(args.flow)
    signoff = Spef(args.signoff)
    common = sorted(set(flow.nets) & set(signoff.nets))
    print(f"flow:     {len(flow.nets):7d} nets  {args.flow}")
    print(f"sign-off: {len(signoff.nets):7d} nets  {args.signoff}")
    print(f"matched:  {len(common):7d} nets, {len(set(flow.nets) - set(signoff.nets))} in the flow's alone, "
          f"{len(set(signoff.nets) - set(flow.nets))} in sign-off's alone")
    smaller = min(len(flow.nets), len(signoff.nets))
    if len(common) < args.matched * smaller:
        sys.exit(f"only {len(common)} of {smaller} nets matched by name")

    print("\nSign-off over flow, per net (capacitance in fF, resistance in ohm)")
    print(RATIO_HEADER)
    for field in FIELDS:
        floor = args.floor if field != "segments" else 0
        pairs = [(getattr(flow.nets[name], field), getattr(signoff.nets[name], field)) for name in common]
        print(ratio_line(field, pairs, floor))
    loads = []
    for name in common:
        first, second = flow.nets[name].loads, signoff.nets[name].loads
        loads.extend((first[pin], second[pin]) for pin in first if pin in second)
    print(ratio_line("driver to load R", loads, 1.0))
    wired = [(flow.nets[name].total, signoff.nets[name].total) for name in common]
    print(f"  capacitance of all matched nets: flow {sum(f for f, _ in wired) / 1e3:.2f} pF, "
          f"sign-off {sum(s for _, s in wired) / 1e3:.2f} pF")

    if args.def_path:
        compare_layers(flow, signoff, common, def_lengths(args.def_path), args.floor)


def compare_layers(flow, signoff, common, lengths, floor):
    import numpy

    names = [name for name in common if lengths.get(name)]
    keys = sorted({key for name in names for key in lengths[name]}, key=lambda key: (key[0], key[1:]))
    metals = [key for key in keys if key.startswith("M")]
    print(f"\nNets by the layer of most of their length ({len(names)} nets routed in the DEF)")
    print(RATIO_HEADER)
    for metal in metals:
        members = [name for name in names if max(metals, key=lambda key: lengths[name].get(key, 0)) == metal]
        for field in ("total", "resistance"):
            pairs = [(getattr(flow.nets[name], field), getattr(signoff.nets[name], field)) for name in members]
            print(ratio_line(f"{metal} {field}", pairs, floor))

    # A least-squares fit of each net's figure over its length per layer and
    # its vias per cut gives each extraction's value per um and per via.
    matrix = numpy.array([[lengths[name].get(key, 0.0) for key in keys] for name in names])
    print("\nFitted per um of each metal and per via of each cut, flow / sign-off / ratio")
    print(f"  {'layer':<6} {'length um':>11} {'vias':>9} " + " ".join(
        f"{label:>26}" for label in ("total C fF", "ground C fF", "coupling C fF", "R ohm")))
    fits = {}
    for field in ("total", "ground", "coupling", "resistance"):
        for label, source in (("flow", flow), ("signoff", signoff)):
            values = numpy.array([getattr(source.nets[name], field) for name in names])
            fits[field, label] = numpy.linalg.lstsq(matrix, values, rcond=None)[0]
    sums = matrix.sum(axis=0)
    for column, key in enumerate(keys):
        amount = f"{sums[column]:11.0f} {'':>9}" if key.startswith("M") else f"{'':>11} {sums[column]:9.0f}"
        cells = []
        for field in ("total", "ground", "coupling", "resistance"):
            first, second = fits[field, "flow"][column], fits[field, "signoff"][column]
            # A via's own capacitance is lost in the fit's noise.
            if key.startswith("V") and field != "resistance":
                cells.append("-")
                continue
            cells.append(f"{first:8.4g} {second:8.4g} {second / first:7.3f}")
        print(f"  {key:<6} {amount} " + " ".join(f"{cell:>26}" for cell in cells))


def compare_corners(args):
    """Each file's summed capacitance and resistance against the first's."""
    first = None
    for entry in args.spef:
        label, _, path = entry.rpartition("=")
        nets = Spef(path).nets
        capacitance = sum(net.total for net in nets.values())
        resistance = sum(net.resistance for net in nets.values())
        if first is None:
            first = (capacitance, resistance)
        print(f"  {label or path:<24} {len(nets):7d} nets  C {capacitance / 1e3:10.3f} pF "
              f"({capacitance / first[0]:.4f})  R {resistance / 1e3:10.1f} kohm ({resistance / first[1]:.4f})")


# -----------------------------------------------------------------------------
# Ends
# -----------------------------------------------------------------------------

def read_ends(path):
    """Slack and startpoint of each end, from a table of extraction_compare.tcl."""
    ends = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["side", "endpoint", "startpoint", "slack_ps"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("max", "min"):
                sys.exit(f"{path}:{number}: cannot read {line.strip()!r}")
            ends[fields[0], fields[1]] = (float(fields[3]), fields[2])
    if not ends:
        sys.exit(f"{path}: no end")
    return ends


def through_port(key, *tables):
    """A port's path: its start or end is a port, whose name holds no '/'."""
    return "/" not in key[1] or any("/" not in table[key][1] for table in tables if key in table)


def compare_ends(args):
    flow = read_ends(args.flow)
    signoff = read_ends(args.signoff)
    for side, word in (("max", "setup"), ("min", "hold")):
        keys = [key for key in signoff if key[0] == side and key in flow]
        alone = sum(1 for key in signoff if key[0] == side and key not in flow)
        print(f"{word}: {len(keys)} ends under the limit on both, {alone} on the second's wires alone")
        for label, members in (("register to register", [key for key in keys if not through_port(key, flow, signoff)]),
                               ("through a port", [key for key in keys if through_port(key, flow, signoff)])):
            if not members:
                print(f"  {label}: none")
                continue
            differences = sorted(signoff[key][0] - flow[key][0] for key in members)
            worst_flow = min(members, key=lambda key: flow[key][0])
            worst_signoff = min(members, key=lambda key: signoff[key][0])
            print(f"  {label}, {len(members)} ends, second minus first (ps): "
                  f"mean {sum(differences) / len(differences):+.2f}, "
                  f"1st percentile {quantile(differences, 0.01):+.2f}, median {quantile(differences, 0.5):+.2f}, "
                  f"99th percentile {quantile(differences, 0.99):+.2f}, least {differences[0]:+.2f}, "
                  f"most {differences[-1]:+.2f}")
            print(f"    worst in the first  {flow[worst_flow][0]:+8.2f} (second {signoff[worst_flow][0]:+8.2f})  "
                  f"{worst_flow[1]}")
            print(f"    worst in the second {signoff[worst_signoff][0]:+8.2f} (first  {flow[worst_signoff][0]:+8.2f})  "
                  f"{worst_signoff[1]}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare two extractions of one layout")
    commands = parser.add_subparsers(dest="command", required=True)

    nets = commands.add_parser("nets", help="net by net, from both SPEF files")
    nets.add_argument("--flow", required=True, help="the flow's SPEF")
    nets.add_argument("--signoff", required=True, help="sign-off's SPEF")
    nets.add_argument("--def", dest="def_path", help="routed DEF, for figures by layer")
    nets.add_argument("--floor", type=float, default=0.05,
                      help="least flow value (fF or ohm) whose ratio counts")
    nets.add_argument("--matched", type=float, default=0.9,
                      help="least share of the smaller file's nets that must match by name")
    nets.set_defaults(run=compare_nets)

    corners = commands.add_parser("corners", help="summed C and R of each corner's SPEF")
    corners.add_argument("spef", nargs="+", help="LABEL=FILE")
    corners.set_defaults(run=compare_corners)

    ends = commands.add_parser("ends", help="slack per end, from two tables of extraction_compare.tcl")
    ends.add_argument("--flow", required=True, help="table timed on the flow's wires (first)")
    ends.add_argument("--signoff", required=True, help="table timed on sign-off's wires (second)")
    ends.set_defaults(run=compare_ends)

    args = parser.parse_args()
    try:
        args.run(args)
    except SpefError as error:
        sys.exit(str(error))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  Placed level against floorplan and scan targets
# =============================================================================
"""Hold a placed DEF and its layout settings to the floorplan and scan targets.

usage: check_floorplan.py --def PLACED.def --config config.mk --lef FILE [--lef FILE ...]
                          [--stage placed|placed-unstitched] [--utilization LOW HIGH]

The level is taken from the DEF's design name (cfec_lane or cfec_top). Give
the technology LEF, every cell LEF and, for the top, the SRAM and lane LEFs.
One line is printed per rule, PASS or FAIL with its figure, and the exit
status is 1 when any rule fails or an input cannot be read.

Example, from the project root:
    scripts/check_floorplan.py --def build/cfec_lane/placed.def \\
        --config flow/cfec_lane/config.mk \\
        --lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef \\
        --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef ...

Rules
  outline      lane only: die width over height is 2.5 within 1%.
  utilization  cells, taps and macros over the core. The 72% target holds
               for the routed lane. The clock tree, repair and hold buffers
               only add cells after placement, so a placed lane must lie
               between 60% and 72%. Above 72% the routed lane cannot meet
               the target, and below 60% it would need more than 20% growth
               to reach it, which means the outline is too loose. The top's
               outline is set by the lanes, so only the upper bound applies
               to its cells over the core less macros and placement
               blockages. Its core reaches the south edge under the lanes,
               where no rows are left, so it is the box of rows and macros.
  pins         PHY ports (rx_*, tx_*) on the south edge, flit, register,
               clock, reset and scan ports on the north edge, none on the
               east or west edge, every signal port placed.
  phy order    per group g, all pins of group g lie west of group g+1, and
               the receive pins west of the transmit pins. The data and
               grade pins of subchannel s (rx_data bits 16s to 16s+15,
               rx_grade bits 2s and 2s+1) are contiguous and follow s west
               to east, with data bits ascending and grade bits ascending.
               tx_data bits ascend west to east, which puts subchannel s on
               bits 16s to 16s+15 in order. rx_fclk, tx_clk and tx_fwd_clk
               lie within two pin pitches of the middle of their span.
  north order  top only: stream s pins (noc_*s_*) over groups 4s to 4s+3,
               and the AHB, hclk and core_clk pins within one lane width
               of the middle of the north edge.
  keep-outs    no cell inside a placement blockage, a component halo, or
               the macro halo of MACRO_ROWS_HALO_X/Y or MACRO_PLACE_HALO,
               no row crossing such a halo, no cell outside the core.
  layers       MIN_ROUTING_LAYER at M1 or above and MAX_ROUTING_LAYER at
               exactly M6 (lane) or M7 (top). No signal pin or wire above
               it. Supply wiring reaches exactly M6 (lane, whose supply pins
               are M6) or M9 (top).
  macros       top only: eight cfec_lane at R0 with their south edge on the
               die's, in group order west to east, 8 um apart rounded up to
               the track grid of the lanes' vertical pins: each gap is the
               smallest at or above 8 um that keeps the lane width plus the
               gap a whole number of track pitches. Above each
               lane its receive buffer (MY) at the west end and its replay
               buffer (R0) at the east end, both within the lane's span.
  channels     top only: the channels between lanes, and between a lane and
               the buffers above it, are at most 10 um wide.
  scan         every flop is a mux-D scan flop (SDFH or SDFL) except the
               reset synchronizers' asynchronous flops. Each chain i runs
               from port scan_in[i] to port scan_out[i] through buffers,
               inverter pairs and scan flops only, holds one clock domain, the one that
               CFEC_SCAN_CHAINS gives it, and does not end on a
               synchronizer's first stage. Every scan flop is on exactly one
               chain. At the top, a chain that the settings do not list
               passes through lane g = i div 4 as its chain i mod 4, with no
               flop of the top on the way. Every scan enable pin of a flop
               or clock gate is driven from scan_en through buffers only.
               Spare cells (names starting spare_) are exempt from these
               rules: they are on no chain, with every input tied, and
               check_spares.py holds them to their own rules.

Before the chains are stitched, --stage placed-unstitched reports the scan
rule as not stitched and lets it pass. Without it an unstitched design fails.
"""

import argparse
import math
import re
import sys

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

ASPECT_RATIO = 2.5
ASPECT_TOLERANCE = 0.01
LANE_UTILIZATION = (60.0, 72.0)
TOP_LAYER = {"lane": "M6", "top": "M7"}
SUPPLY_TOP_LAYER = {"lane": "M6", "top": "M9"}
LANE_COUNT = 8
LANE_SPACING_UM = 8.0
CHANNEL_MAX_UM = 10.0
CLOCK_PITCHES = 2.0
SUBCHANNELS = 5
GROUP_DATA_BITS = 80
GROUP_GRADE_BITS = 10
GRID_TOLERANCE_UM = 0.002

SOUTH_PREFIXES = ("rx_", "tx_")
NORTH_PREFIXES = {
    "lane": ("rxf_", "txf_", "cfg_", "evt_", "core_clk", "core_rst_n", "scan_"),
    "top": ("noc_", "ahb_", "hclk", "hresetn", "core_clk", "core_rst_n", "scan_"),
}

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
RESET_SYNC = re.compile(r"(^|/)rst_n_(meta|out)(\$|$)")
FIRST_STAGE = re.compile(r"/(rst_n_)?meta(\\?\[\d+\\?\])?(\$|$)")
SPARE = re.compile(r"^spare_")

failures = 0


def report(passed, rule, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {rule:<12} {text}")


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(paths):
    layers = []
    directions = {}
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        master = None
        pin = None
        layer = None
        site = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                if words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and site and len(words) >= 4:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                    layers.append(layer)
                elif words[0] == "DIRECTION" and layer and len(words) >= 2:
                    directions[layer] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
            elif words[0] == "CLASS" and master.kind == "":
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL", "layers": set()}
            elif words[0] == "LAYER" and pin and len(words) >= 2:
                master.pins[pin]["layers"].add(words[1])
            elif words[0] == "DIRECTION" and pin:
                master.pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                master.pins[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return layers, directions, masters, sites


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def transform(rect, orientation):
    """Rectangle of a pin shape in the orientation given, about its origin"""
    x0, y0, x1, y1 = rect
    points = [(x0, y0), (x1, y1)]
    mapping = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    points = [mapping(x, y) for x, y in points]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self.signal_layers = set()
        self.blockages = []
        self.sites = {}
        self.tracks = {}
        self.directions = {}


def statements(lines):
    """DEF statements of one section, each joined onto one line"""
    buffer = []
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        buffer.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer:
        raise InputError("DEF statement without its closing semicolon")


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    design = Design()
    sections = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        keyword = words[0]
        if keyword == "DESIGN":
            design.name = words[1]
        elif keyword == "UNITS":
            design.dbu = float(words[3])
        elif keyword == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", lines[index - 1])]
            if len(numbers) != 4:
                raise InputError("DIEAREA is not a rectangle")
            design.die = numbers
        elif keyword == "ROW":
            design.rows.append(words)
        elif keyword == "TRACKS" and len(words) >= 9:
            # TRACKS axis start DO count STEP step LAYER name
            design.tracks.setdefault((words[8], words[1]), []).append(
                (int(words[2]), int(words[4]), int(words[6])))
        elif keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) == 3:
            end = index
            while end < len(lines) and lines[end].split()[:2] != ["END", keyword]:
                end += 1
            if end == len(lines):
                raise InputError(f"DEF section {keyword} has no END")
            sections[keyword] = lines[index:end]
            index = end + 1
    if design.die is None or not design.name:
        raise InputError("DEF has no DESIGN or DIEAREA")
    for keyword in ("COMPONENTS", "PINS", "NETS"):
        if keyword not in sections:
            raise InputError(f"DEF has no {keyword} section")

    scale = design.dbu
    design.die = [value / scale for value in design.die]

    # Components
    component_pattern = re.compile(r"^- (\S+) (\S+)(.*);$")
    place_pattern = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?")
    halo_pattern = re.compile(r"\+ HALO(?: SOFT)? (-?\d+) (-?\d+) (-?\d+) (-?\d+)")
    for statement in statements(sections["COMPONENTS"]):
        match = component_pattern.match(statement)
        if not match:
            raise InputError(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = place_pattern.search(rest)
        component = {"master": master, "status": "UNPLACED", "x": 0.0, "y": 0.0,
                     "orientation": "N", "halo": None}
        if place and place.group(2) is not None:
            component.update(status=place.group(1), x=int(place.group(2)) / scale,
                             y=int(place.group(3)) / scale, orientation=place.group(4))
        halo = halo_pattern.search(rest)
        if halo:
            component["halo"] = [int(value) / scale for value in halo.groups()]
        design.components[name] = component

    # Pins
    for statement in statements(sections["PINS"]):
        match = re.match(r"^- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise InputError(f"unparsed pin: {statement[:80]}")
        name = match.group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                            statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        pin = {"net": match.group(2), "direction": direction.group(1) if direction else "",
               "use": use.group(1) if use else "SIGNAL", "layers": set(), "rects": []}
        for shape, place in zip(shapes, places):
            layer = shape[0]
            x0, y0, x1, y1 = transform([int(value) for value in shape[1:]], place[2])
            dx, dy = int(place[0]), int(place[1])
            pin["layers"].add(layer)
            pin["rects"].append(((x0 + dx) / scale, (y0 + dy) / scale, (x1 + dx) / scale, (y1 + dy) / scale))
        design.pins[name] = pin

    # Nets: connections, and the layers of any routing
    connection_pattern = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
    layer_pattern = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\w+)")
    for statement in statements(sections["NETS"]):
        match = re.match(r"^- (\S+)", statement)
        if not match:
            raise InputError(f"unparsed net: {statement[:80]}")
        head, _, routing = statement.partition(" + ")
        design.nets[match.group(1)] = connection_pattern.findall(head)
        design.signal_layers.update(layer_pattern.findall(routing))

    for statement in statements(sections.get("SPECIALNETS", [])):
        match = re.match(r"^- (\S+)", statement)
        if match:
            layers = set(layer_pattern.findall(statement))
            design.special_layers.setdefault(match.group(1), set()).update(layers)

    for statement in statements(sections.get("BLOCKAGES", [])):
        if statement.startswith("- PLACEMENT"):
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                design.blockages.append([int(value) / scale for value in rect])
    return design


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

def read_config(path):
    settings = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read settings {path}: {error.strerror}")
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?+]?=\s*(.*?)\s*$")
    for line in text.replace("\\\n", " ").splitlines():
        line = line.split("#", 1)[0]
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# -----------------------------------------------------------------------------
# Geometry helpers
# -----------------------------------------------------------------------------

def component_box(component, masters):
    master = masters[component["master"]]
    width, height = master.width, master.height
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def core_box(design):
    """Box of every row, from the row's site"""
    boxes = []
    for row in design.rows:
        # ROW name site x y orient DO nx BY ny STEP sx sy
        if row[2] not in design.sites:
            raise InputError(f"no LEF for site {row[2]}")
        site_width, site_height = design.sites[row[2]]
        x, y = float(row[3]) / design.dbu, float(row[4]) / design.dbu
        count_x, count_y = int(row[7]), int(row[9])
        boxes.append((x, y, x + count_x * site_width, y + count_y * site_height))
    if not boxes:
        raise InputError("DEF has no rows")
    return boxes


def pin_center(pin):
    x0, y0, x1, y1 = pin["rects"][0]
    return (x0 + x1) / 2.0, (y0 + y1) / 2.0


def pin_edge(pin, die):
    """Die edge that a pin's shapes touch"""
    edges = set()
    for x0, y0, x1, y1 in pin["rects"]:
        if y0 <= die[1] + GRID_TOLERANCE_UM:
            edges.add("south")
        if y1 >= die[3] - GRID_TOLERANCE_UM:
            edges.add("north")
        if x0 <= die[0] + GRID_TOLERANCE_UM:
            edges.add("west")
        if x1 >= die[2] - GRID_TOLERANCE_UM:
            edges.add("east")
    return "/".join(sorted(edges)) if edges else "inside"


def bus_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

def check_outline(design):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    ratio = width / height
    error = abs(ratio / ASPECT_RATIO - 1.0)
    report(error <= ASPECT_TOLERANCE, "outline",
           f"die {width:.3f} x {height:.3f} um, ratio {ratio:.4f} against 2.5 "
           f"({100 * error:.2f}% off, limit 1%)")


def union_area(boxes):
    """Area covered by a set of rectangles, overlaps counted once"""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def clip(box, bounds):
    left, bottom = max(box[0], bounds[0]), max(box[1], bounds[1])
    right, top = min(box[2], bounds[2]), min(box[3], bounds[3])
    return (left, bottom, right, top) if left < right and bottom < top else None


def check_utilization(design, masters, level, window):
    rows = core_box(design)
    boxes = list(rows)
    macros = []
    if level == "top":
        macros = [component_box(component, masters) for component in design.components.values()
                  if masters[component["master"]].kind.startswith("BLOCK")]
        boxes += macros
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cell_area = 0.0
    macro_area = 0.0
    outside = 0
    for component in design.components.values():
        master = masters[component["master"]]
        if re.match(r"^(FILLER|DECAP)", master.name):
            continue
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macro_area += area
            continue
        cell_area += area
        box = component_box(component, masters)
        if not (box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6
                and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6):
            outside += 1

    low, high = window
    if level == "lane":
        utilization = 100.0 * (cell_area + macro_area) / core_area
        report(low <= utilization <= high, "utilization",
               f"{utilization:.1f}% of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core "
               f"({cell_area:.1f} um2 of cells), placed window {low:.0f} to {high:.0f}%")
    else:
        taken = [clipped for clipped in (clip(box, core) for box in macros + design.blockages) if clipped]
        free = core_area - union_area(taken)
        utilization = 100.0 * cell_area / free
        report(utilization <= high, "utilization",
               f"{utilization:.1f}% of the {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core "
               f"less macros and {len(design.blockages)} blockages ({cell_area:.1f} of {free:.1f} um2), "
               f"limit {high:.0f}%")
    return core, outside


def check_pins(design, level):
    misplaced = []
    unplaced = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["rects"]:
            unplaced.append(name)
            continue
        edge = pin_edge(pin, design.die)
        if name.startswith(SOUTH_PREFIXES):
            wanted = "south"
        elif name.startswith(NORTH_PREFIXES[level]):
            wanted = "north"
        else:
            misplaced.append(f"{name} has no planned edge")
            continue
        if edge != wanted:
            misplaced.append(f"{name} on {edge}, not {wanted}")
    signal = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    report(not misplaced and not unplaced, "pins",
           f"{len(signal)} signal pins, {len(unplaced)} unplaced, {len(misplaced)} on a wrong edge"
           + (f" (first: {(unplaced + misplaced)[0]})" if misplaced or unplaced else ""))


def check_phy_order(design, level):
    groups = {}
    for name, pin in design.pins.items():
        if not name.startswith(SOUTH_PREFIXES) or not pin["rects"]:
            continue
        bus, bit = bus_bit(name)
        if bus == "rx_data":
            group, key = bit // GROUP_DATA_BITS, ("data", bit % GROUP_DATA_BITS)
        elif bus == "rx_grade":
            group, key = bit // GROUP_GRADE_BITS, ("grade", bit % GROUP_GRADE_BITS)
        elif bus == "tx_data":
            group, key = bit // GROUP_DATA_BITS, ("tx", bit % GROUP_DATA_BITS)
        else:
            group, key = (bit if bit is not None else 0), (bus, 0)
        groups.setdefault(group, {})[key] = pin_center(pin)[0]

    problems = []
    expected_groups = list(range(LANE_COUNT)) if level == "top" else [0]
    if sorted(groups) != expected_groups:
        problems.append(f"groups {sorted(groups)} found, {expected_groups} expected")

    spans = {}
    for group in sorted(groups):
        pins = groups[group]
        receive = {key: x for key, x in pins.items() if key[0] in ("data", "grade")}
        transmit = {key: x for key, x in pins.items() if key[0] == "tx"}
        count_receive = SUBCHANNELS * 18
        if len(receive) != count_receive or len(transmit) != GROUP_DATA_BITS:
            problems.append(f"group {group}: {len(receive)} receive and {len(transmit)} transmit data pins")
            continue
        everything = list(pins.values())
        spans[group] = (min(everything), max(everything))

        # Receive west of transmit
        receive_all = [x for key, x in pins.items() if key[0].startswith("rx") or key[0] in ("data", "grade")]
        transmit_all = [x for key, x in pins.items() if key[0].startswith("tx")]
        if max(receive_all) >= min(transmit_all):
            problems.append(f"group {group}: receive pins reach east of transmit pins")

        # Subchannels contiguous and in order, bits ascending
        ordered = sorted(receive, key=lambda key: receive[key])
        subchannels = [key[1] // 16 if key[0] == "data" else key[1] // 2 for key in ordered]
        if subchannels != sorted(subchannels):
            problems.append(f"group {group}: receive subchannels out of order")
        for kind in ("data", "grade"):
            bits = [key[1] for key in ordered if key[0] == kind]
            if bits != sorted(bits):
                problems.append(f"group {group}: rx_{kind} bits not ascending west to east")
        bits = [key[1] for key in sorted(transmit, key=lambda key: transmit[key])]
        if bits != sorted(bits):
            problems.append(f"group {group}: tx_data bits not ascending west to east")

        # Clocks in the middle of their span
        for clock, span in (("rx_fclk", receive), ("tx_clk", transmit), ("tx_fwd_clk", transmit)):
            if (clock, 0) not in pins:
                problems.append(f"group {group}: no {clock} pin on the south edge")
                continue
            west, east = min(span.values()), max(span.values())
            pitch = (east - west) / (len(span) - 1)
            offset = abs(pins[(clock, 0)] - (west + east) / 2.0)
            if offset > CLOCK_PITCHES * pitch:
                problems.append(f"group {group}: {clock} {offset:.2f} um from the middle of its span "
                                f"(limit {CLOCK_PITCHES * pitch:.2f})")

    for group in sorted(spans)[:-1]:
        if group + 1 in spans and spans[group][1] >= spans[group + 1][0]:
            problems.append(f"group {group} reaches east of group {group + 1}")

    report(not problems, "phy order",
           f"{len(groups)} group(s), subchannel, bit, clock and group order"
           + (f": {len(problems)} problems, first: {problems[0]}" if problems else " as planned"))
    return spans


def check_north_order(design, lanes):
    problems = []
    if len(lanes) != LANE_COUNT:
        report(False, "north order", "needs the eight lanes placed")
        return
    middle = (design.die[0] + design.die[2]) / 2.0
    lane_width = lanes[0][2] - lanes[0][0]
    for name, pin in design.pins.items():
        if not pin["rects"]:
            continue
        x = pin_center(pin)[0]
        stream = re.match(r"^noc_(?:rx|tx)(\d)_", name)
        if stream:
            first = lanes[4 * int(stream.group(1))]
            last = lanes[4 * int(stream.group(1)) + 3]
            if not first[0] - LANE_SPACING_UM <= x <= last[2] + LANE_SPACING_UM:
                problems.append(f"{name} at x = {x:.2f} um, outside its groups")
        elif name.startswith(("ahb_", "hclk", "hresetn", "core_clk")):
            if abs(x - middle) > lane_width:
                problems.append(f"{name} {abs(x - middle):.2f} um from the middle")
    report(not problems, "north order",
           "streams over their groups, AHB and clocks at the middle"
           + (f": {len(problems)} problems, first: {problems[0]}" if problems else ""))


def check_keepouts(design, masters, settings, core, outside):
    keepouts = list(design.blockages)
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0") or 0)
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0") or 0)
    place_halo = settings.get("MACRO_PLACE_HALO", "").split()
    if len(place_halo) == 2:
        halo_x, halo_y = max(halo_x, float(place_halo[0])), max(halo_y, float(place_halo[1]))
    for component in design.components.values():
        if not masters[component["master"]].kind.startswith("BLOCK"):
            continue
        box = component_box(component, masters)
        keepouts.append((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
        if component["halo"]:
            left, bottom, right, top = component["halo"]
            keepouts.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))

    intruders = 0
    first = ""
    for name, component in design.components.items():
        if masters[component["master"]].kind.startswith("BLOCK"):
            continue
        box = component_box(component, masters)
        for keepout in keepouts:
            if overlaps(box, keepout):
                intruders += 1
                first = first or name
                break

    crossing_rows = 0
    for row in core_box(design):
        if any(overlaps(row, keepout) for keepout in keepouts):
            crossing_rows += 1

    report(intruders == 0 and crossing_rows == 0 and outside == 0, "keep-outs",
           f"{len(keepouts)} keep-outs (halo {halo_x:g} x {halo_y:g} um around macros, "
           f"{len(design.blockages)} blockages), {intruders} cells inside one, "
           f"{crossing_rows} rows crossing one, {outside} cells outside the core"
           + (f" (first: {first})" if first else ""))


def layer_index(layers, name):
    if name in layers:
        return layers.index(name)
    raise InputError(f"layer {name} is not a routing layer of the technology LEF")


def check_layers(design, layers, settings, level):
    top = TOP_LAYER[level]
    lowest = settings.get("MIN_ROUTING_LAYER")
    highest = settings.get("MAX_ROUTING_LAYER")
    if lowest is None or highest is None:
        report(False, "layers", "MIN_ROUTING_LAYER or MAX_ROUTING_LAYER is not set")
        return
    configured = (layer_index(layers, lowest) >= layer_index(layers, "M1")
                  and highest == top)
    signal = set(design.signal_layers)
    for name, pin in design.pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            signal.update(pin["layers"])
    above = sorted(layer for layer in signal
                   if layer in layers and layer_index(layers, layer) > layer_index(layers, top))
    report(configured and not above, "layers",
           f"routing {lowest} to {highest} (planned M1 to {top}), "
           f"signal pins and wires on {', '.join(sorted(signal)) or 'none'}"
           + (f", above {top}: {', '.join(above)}" if above else ""))

    wanted = SUPPLY_TOP_LAYER[level]
    problems = []
    for net in ("VDD", "VSS"):
        used = [layer for layer in design.special_layers.get(net, set()) if layer in layers]
        pin_layers = set()
        for pin in design.pins.values():
            if pin["net"] == net:
                pin_layers.update(pin["layers"])
        if not used:
            problems.append(f"{net} has no supply wiring")
            continue
        reached = max(used, key=lambda layer: layer_index(layers, layer))
        if reached != wanted:
            problems.append(f"{net} reaches {reached}")
        if pin_layers != {wanted}:
            problems.append(f"{net} pins on {', '.join(sorted(pin_layers)) or 'no layer'}")
    report(not problems, "supply",
           f"VDD and VSS wiring and pins up to {wanted}"
           + (f": {'; '.join(problems)}" if problems else ""))


def lane_spacing(design, masters):
    """Smallest lane gap at or above LANE_SPACING_UM that is a whole number
    of track pitches on every vertical layer of the lane's signal pins, less
    the lane's width, and the name of that grid"""
    lane = masters["cfec_lane"]
    layers = sorted({layer for pin in lane.pins.values() if pin["use"] not in ("POWER", "GROUND")
                     for layer in pin["layers"] if design.directions.get(layer) == "VERTICAL"})
    if not layers:
        raise InputError("the lane LEF has no signal pin on a vertical layer")
    pitch = 1
    for layer in layers:
        steps = {step for start, count, step in design.tracks.get((layer, "X"), [])}
        if len(steps) != 1:
            raise InputError(f"DEF has no single TRACKS X step for {layer}")
        step = steps.pop()
        pitch = pitch * step // math.gcd(pitch, step)
    width = round(lane.width * design.dbu)
    wanted = round(LANE_SPACING_UM * design.dbu)
    pitches = -(-(width + wanted) // pitch)
    names = "/".join(layers)
    return (pitches * pitch - width) / design.dbu, f"{names} track grid of {pitch / design.dbu:g} um"


def check_macros(design, masters):
    lanes = {}
    buffers = {}
    for name, component in design.components.items():
        group = re.search(r"g_group\\?\[(\d+)\\?\]", name)
        if component["master"] == "cfec_lane":
            lanes[int(group.group(1)) if group else -1] = (name, component)
        elif component["master"].startswith("fakeram7_64x256"):
            kind = "receive" if "u_rx_buf" in name else "replay"
            buffers.setdefault(int(group.group(1)) if group else -1, {})[kind] = (name, component)

    if sorted(lanes) != list(range(LANE_COUNT)):
        report(False, "macros", f"lanes of groups {sorted(lanes)} found, 0 to 7 expected")
        return []

    problems = []
    channels = []
    boxes = [component_box(lanes[group][1], masters) for group in range(LANE_COUNT)]
    spacing, grid = lane_spacing(design, masters)
    for group in range(LANE_COUNT):
        lane = lanes[group][1]
        box = boxes[group]
        if ORIENTATIONS[lane["orientation"]] != "R0":
            problems.append(f"lane {group} at {ORIENTATIONS[lane['orientation']]}")
        if abs(box[1] - design.die[1]) > GRID_TOLERANCE_UM:
            problems.append(f"lane {group} {box[1] - design.die[1]:.3f} um above the south edge")
        if group > 0:
            gap = box[0] - boxes[group - 1][2]
            channels.append((f"lanes {group - 1} and {group}", gap))
            if abs(gap - spacing) > GRID_TOLERANCE_UM:
                problems.append(f"lanes {group - 1} and {group} {gap:.3f} um apart, not {spacing:.3f}")
        pair = buffers.get(group, {})
        if set(pair) != {"receive", "replay"}:
            problems.append(f"group {group} has buffers {sorted(pair)}")
            continue
        for kind, wanted in (("receive", "MY"), ("replay", "R0")):
            orientation = ORIENTATIONS[pair[kind][1]["orientation"]]
            if orientation != wanted:
                problems.append(f"{kind} buffer {group} at {orientation}, not {wanted}")
        receive = component_box(pair["receive"][1], masters)
        replay = component_box(pair["replay"][1], masters)
        if not receive[2] <= replay[0]:
            problems.append(f"group {group}: receive buffer not west of the replay buffer")
        for kind, buffer in (("receive", receive), ("replay", replay)):
            if buffer[0] < box[0] - GRID_TOLERANCE_UM or buffer[2] > box[2] + GRID_TOLERANCE_UM:
                problems.append(f"group {group}: {kind} buffer outside the lane's span")
            if buffer[1] < box[3]:
                problems.append(f"group {group}: {kind} buffer not above the lane")
            channels.append((f"lane {group} and its {kind} buffer", buffer[1] - box[3]))

    report(not problems, "macros",
           f"8 lanes at R0 on the south edge in group order, {spacing:.3f} um apart ({LANE_SPACING_UM:g} um "
           f"on the {grid}), receive buffers MY west, replay buffers R0 east"
           + (f": {len(problems)} problems, first: {problems[0]}" if problems else ""))

    wide = [(name, width) for name, width in channels if width > CHANNEL_MAX_UM + GRID_TOLERANCE_UM]
    lane_gaps = [width for name, width in channels if name.startswith("lanes")]
    buffer_gaps = [width for name, width in channels if not name.startswith("lanes")]
    report(not wide, "channels",
           f"between lanes {min(lane_gaps):.3f} to {max(lane_gaps):.3f} um, lane to buffer "
           f"{min(buffer_gaps, default=0):.3f} to {max(buffer_gaps, default=0):.3f} um, "
           f"limit {CHANNEL_MAX_UM:g} um"
           + (f": {len(wide)} wider, first: {wide[0][0]}" if wide else ""))
    return boxes


# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.port_net = {}
        self.drivers = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(instance, pin)] = net

    def master(self, instance):
        return self.masters[self.design.components[instance]["master"]]

    def is_output(self, instance, pin):
        if instance == "PIN":
            port = self.design.pins.get(pin)
            return port is not None and port["direction"] == "INPUT"
        master = self.master(instance)
        if pin not in master.pins:
            raise InputError(f"{master.name} has no pin {pin} in the LEF")
        return master.pins[pin]["direction"] == "OUTPUT"

    def driver(self, net):
        if net not in self.drivers:
            drivers = [(instance, pin) for instance, pin in self.design.nets.get(net, [])
                       if self.is_output(instance, pin)]
            self.drivers[net] = drivers[0] if len(drivers) == 1 else None
        return self.drivers[net]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.design.nets.get(net, [])
                if not self.is_output(instance, pin)]

    def outputs(self, instance):
        master = self.master(instance)
        return [pin for pin, data in master.pins.items()
                if data["direction"] == "OUTPUT" and (instance, pin) in self.net_of]

    def source_port(self, net, allow):
        """Port that drives a net through cells whose masters match allow,
        and the number of inverters on the way"""
        inversions = 0
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None, inversions
            instance, pin = driver
            if instance == "PIN":
                return pin, inversions
            master = self.master(instance)
            if not allow.match(master.name):
                return None, inversions
            if INVERTER.match(master.name):
                inversions += 1
            through = "CLK" if CLOCK_GATE.match(master.name) else "A"
            if (instance, through) not in self.net_of:
                return None, inversions
            net = self.net_of[(instance, through)]
        return None, inversions


def scan_chain_plan(settings, level):
    text = settings.get("CFEC_SCAN_CHAINS", "")
    words = re.findall(r"\{[^}]*\}|\S+", text)
    if len(words) % 2:
        raise InputError("CFEC_SCAN_CHAINS does not pair clocks with chains")
    plan = {}
    for clock, chains in zip(words[0::2], words[1::2]):
        for chain in chains.strip("{}").split():
            plan[int(chain)] = clock
    return plan


def trace_chain(netlist, index, clock_of):
    """Flops of chain index from scan_in to scan_out, or a reason it breaks"""
    net = netlist.port_net.get(f"scan_in[{index}]")
    if net is None:
        return None, "scan_in port drives no net"
    flops = []
    lanes = []
    seen = set()
    for _ in range(200000):
        # Repair may put buffers or inverter pairs on a link, so a step is
        # taken only where the inverters on the way cancel. Hold repair puts
        # a dozen or more buffers after a scan input, which its hold from the
        # clock's pin edge needs.
        step = None
        frontier = [(net, 0)]
        for _ in range(48):
            next_frontier = []
            candidates = []
            for current, inversions in frontier:
                for instance, pin in netlist.loads(current):
                    if instance == "PIN":
                        if inversions % 2 == 0:
                            candidates.append(("port", pin))
                    else:
                        master = netlist.master(instance)
                        if pin == "SI" and SCAN_FLOP.match(master.name):
                            if inversions % 2 == 0:
                                candidates.append(("flop", instance))
                        elif master.kind.startswith("BLOCK") and re.match(r"scan_in\[\d+\]", pin):
                            if inversions % 2 == 0:
                                candidates.append(("lane", (instance, pin)))
                        elif BUFFER.match(master.name) or INVERTER.match(master.name):
                            output = netlist.outputs(instance)
                            if output:
                                next_frontier.append((netlist.net_of[(instance, output[0])],
                                                      inversions + bool(INVERTER.match(master.name))))
            chain_steps = [candidate for candidate in candidates
                           if candidate[0] != "port" or candidate[1].startswith("scan_out")]
            if chain_steps:
                step = chain_steps
                break
            frontier = next_frontier
            if not frontier:
                break
        if not step:
            return None, f"breaks after {len(flops)} flops"
        if len(step) > 1:
            return None, f"forks after {len(flops)} flops"
        kind, target = step[0]
        if kind == "port":
            return (flops, lanes, target), ""
        if kind == "lane":
            instance, pin = target
            lanes.append((instance, pin))
            out_pin = pin.replace("scan_in", "scan_out")
            if (instance, out_pin) not in netlist.net_of:
                return None, f"{instance} {out_pin} drives nothing"
            net = netlist.net_of[(instance, out_pin)]
            continue
        if target in seen:
            return None, f"loops at {target}"
        seen.add(target)
        flops.append(target)
        outputs = netlist.outputs(target)
        if not outputs:
            return None, f"{target} drives nothing"
        net = netlist.net_of[(target, outputs[0])]
    return None, "too long"


def check_scan(design, masters, settings, level, stage):
    netlist = Netlist(design, masters)

    # Flops
    flops = []
    plain = []
    spares = 0
    for name, component in design.components.items():
        master = masters[component["master"]]
        if not SEQUENTIAL.match(master.name):
            continue
        if SPARE.match(name):
            spares += 1
            continue
        if SCAN_FLOP.match(master.name):
            flops.append(name)
        elif not (RESET_SYNC.search(name) and "ASRH" in master.name):
            plain.append(name)
    report(not plain, "scan flops",
           f"{len(flops)} scan flops, {len(plain)} other flops outside the reset synchronizers, "
           f"{spares} spare flops exempt"
           + (f" (first: {plain[0]} {design.components[plain[0]]['master']})" if plain else ""))

    # Scan enable
    enables = []
    for name, component in design.components.items():
        master = masters[component["master"]]
        if (SCAN_FLOP.match(master.name) or CLOCK_GATE.match(master.name)) and not SPARE.match(name):
            enables.append((name, "SE"))
    buffer_tree = re.compile(f"{BUFFER.pattern}|{INVERTER.pattern}")
    wrong = []
    for pin in enables:
        source = netlist.source_port(netlist.net_of[pin], buffer_tree) if pin in netlist.net_of else None
        if source is None or source[0] != "scan_en" or source[1] % 2:
            wrong.append(pin)
    report(not wrong, "scan enable",
           f"{len(enables) - len(wrong)} of {len(enables)} scan enable pins driven from scan_en "
           "through buffers and inverter pairs"
           + (f" (first not: {wrong[0][0]})" if wrong else ""))

    # Stitched at all?
    stitched = 0
    for name in flops:
        net = netlist.net_of.get((name, "SI"))
        driver = netlist.driver(net) if net else None
        if driver and (driver[0] == "PIN" or SCAN_FLOP.match(netlist.master(driver[0]).name)
                       or BUFFER.match(netlist.master(driver[0]).name)):
            stitched += 1
    if stitched == 0:
        if stage == "placed-unstitched":
            print(f"PASS  {'scan':<12} not stitched, as --stage placed-unstitched states")
        else:
            report(False, "scan", "not stitched")
        return

    # Chains
    plan = scan_chain_plan(settings, level)
    ports = sorted(int(bus_bit(name)[1]) for name in design.pins if bus_bit(name)[0] == "scan_in")
    clock_cache = {}

    def clock_of(flop):
        if flop not in clock_cache:
            net = netlist.net_of.get((flop, "CLK"))
            allow = re.compile(f"{BUFFER.pattern}|{INVERTER.pattern}|{CLOCK_GATE.pattern}")
            clock_cache[flop] = netlist.source_port(net, allow)[0] if net else None
        return clock_cache[flop]

    on_chain = {}
    for index in ports:
        result, reason = trace_chain(netlist, index, clock_of)
        if result is None:
            report(False, f"chain {index}", reason)
            continue
        chain_flops, lanes, end = result
        problems = []
        if end != f"scan_out[{index}]":
            problems.append(f"ends at {end}")
        for flop in chain_flops:
            on_chain[flop] = on_chain.get(flop, 0) + 1
        domains = sorted({str(clock_of(flop)) for flop in chain_flops})
        if index in plan:
            if domains != [plan[index]]:
                problems.append(f"domains {', '.join(domains) or 'none'}, planned {plan[index]}")
            if lanes:
                problems.append(f"passes through {lanes[0][0]}")
            if chain_flops and FIRST_STAGE.search(chain_flops[-1]):
                problems.append(f"ends on a synchronizer's first stage {chain_flops[-1]}")
            text = f"{len(chain_flops)} flops on {', '.join(domains)}, scan_in[{index}] to {end}"
        elif level == "top":
            group, lane_chain = divmod(index, 4)
            expected = f"g_group\\[{group}\\].u_lane"
            if chain_flops:
                problems.append(f"{len(chain_flops)} top flops on the way")
            if [(instance, pin) for instance, pin in lanes] != [(expected, f"scan_in[{lane_chain}]")]:
                problems.append(f"passes through {lanes or 'no lane'}, not lane {group} chain {lane_chain}")
            text = f"through lane {group} chain {lane_chain}, scan_in[{index}] to {end}"
        else:
            problems.append("chain is not in CFEC_SCAN_CHAINS")
            text = ""
        report(not problems, f"chain {index}", text + (f": {'; '.join(problems)}" if problems else ""))

    missing = [flop for flop in flops if on_chain.get(flop, 0) != 1]
    report(not missing, "scan cover",
           f"{len(flops) - len(missing)} of {len(flops)} scan flops on exactly one chain"
           + (f" (first not: {missing[0]})" if missing else ""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     usage=argparse.SUPPRESS)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the level")
    parser.add_argument("--config", required=True, help="the level's layout settings (config.mk)")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--stage", choices=("placed", "placed-unstitched"), default="placed")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        default=LANE_UTILIZATION, help="placed utilization window in percent")
    arguments = parser.parse_args()

    try:
        layers, directions, masters, sites = read_lef(arguments.lef)
        design = read_def(arguments.def_path)
        design.sites = sites
        design.directions = directions
        settings = read_config(arguments.config)
        unknown = sorted({component["master"] for component in design.components.values()} - set(masters))
        if unknown:
            raise InputError(f"no LEF for {len(unknown)} masters, such as {unknown[0]}")
        if not layers:
            raise InputError("no routing layers: give the technology LEF")
        level = {"cfec_lane": "lane", "cfec_top": "top"}.get(design.name)
        if level is None:
            raise InputError(f"design {design.name} is neither cfec_lane nor cfec_top")
        if settings.get("DESIGN_NAME") != design.name:
            raise InputError(f"settings are for {settings.get('DESIGN_NAME')}, the DEF for {design.name}")
        if arguments.stage == "placed-unstitched":
            print("NOTE  stage        placed-unstitched: an unstitched scan rule passes")

        if level == "lane":
            check_outline(design)
        core, outside = check_utilization(design, masters, level, arguments.utilization)
        check_pins(design, level)
        check_phy_order(design, level)
        if level == "top":
            lanes = check_macros(design, masters)
            check_north_order(design, lanes)
        check_keepouts(design, masters, settings, core, outside)
        check_layers(design, layers, settings, level)
        check_scan(design, masters, settings, level, arguments.stage)
    except (InputError, ValueError, KeyError, IndexError) as error:
        report(False, "input", f"{type(error).__name__}: {error}")

    print(f"{'FAIL' if failures else 'PASS'}  floorplan    {failures} rule(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

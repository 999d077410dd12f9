#!/usr/bin/env python3
# =============================================================================
# eco_cones.py  Functional ECO plan from two synthesized netlists
# =============================================================================

import argparse
import gzip
import hashlib
import random
import subprocess
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=#]")
CELL_SIZE = re.compile(r"^(.*?)(x\d+(p\d+)?|xp\d+)_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeram|cfec_lane)")
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty-free pin directions from LEF
# -----------------------------------------------------------------------------

def read_lef_directions(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT") or words[1].startswith("INOUT"):
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def read_liberty_functions(paths):
    """Output pin functions of combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]+)"', stripped)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


def base_function(master):
    match = CELL_SIZE.match(master)
    return match.group(1) if match else master


# -----------------------------------------------------------------------------
# Verilog netlist reader
# -----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S))
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"{path}: expected {value!r}, found {tokens[position]!r}")
        position += 1

    def read_range():
        nonlocal position
        expect("[")
        msb = int(tokens[position]); position += 1
        expect(":")
        lsb = int(tokens[position]); position += 1
        expect("]")
        return msb, lsb

    def read_expression():
        # A list of bits, most significant first: (net, bit) or ("const", value)
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits.extend(read_expression())
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [("const", (number >> index) & 1) for index in reversed(range(int(width)))]
        position += 1
        name = strip_name(token)
        if tokens[position] == "[":
            position += 1
            high = int(tokens[position]); position += 1
            if tokens[position] == ":":
                position += 1
                low = int(tokens[position]); position += 1
                expect("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            expect("]")
            return [(name, high)]
        return [(name, None)]

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: unexpected {tokens[position]!r} outside a module")
        position += 1
        module = Module(strip_name(tokens[position])); position += 1
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(strip_name(tokens[position]))
            position += 1
        position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = read_range()
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        module.widths[strip_name(tokens[position])] = width
                    position += 1
                position += 1
            elif keyword == "assign":
                position += 1
                left = read_expression()
                expect("=")
                right = read_expression()
                expect(";")
                module.assigns.append((left, right))
            else:
                master = strip_name(keyword); position += 1
                name = strip_name(tokens[position]); position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = strip_name(tokens[position]); position += 1
                    expect("(")
                    pins[pin] = read_expression() if tokens[position] != ")" else []
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((master, name, pins))
        position += 1
        modules[module.name] = module
    return modules


def expand(module, bits):
    out = []
    for name, bit in bits:
        if name == "const" or bit is not None:
            out.append((name, bit))
            continue
        width = module.widths.get(name)
        if width is None:
            out.append((name, None))
        else:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            out.extend((name, index) for index in range(msb, lsb + step, step))
    return out


def bit_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


# -----------------------------------------------------------------------------
# Flat view: cells with pins on flat nets
# -----------------------------------------------------------------------------

class Flat:
    def __init__(self):
        self.cells = {}          # name -> (master, {pin: net})
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("const:"):
                first, second = second, first
            self.parent[first] = second


def flatten(modules, top):
    flat = Flat()

    def walk(module, path, binding):
        def resolve(name, bit):
            if name == "const":
                return f"const:{bit}"
            key = bit_name(name, bit)
            if key in binding:
                return binding[key]
            return f"{path}/{key}" if path else key

        for left, right in module.assigns:
            for (ln, lb), (rn, rb) in zip(expand(module, left), expand(module, right)):
                flat.union(resolve(ln, lb), resolve(rn, rb))
        for master, name, pins in module.instances:
            full = f"{path}/{name}" if path else name
            if master in modules:
                child = modules[master]
                child_binding = {}
                for pin, bits in pins.items():
                    actual = expand(module, bits)
                    width = child.widths.get(pin)
                    if width is None:
                        formal = [bit_name(pin, None)]
                    else:
                        msb, lsb = width
                        step = -1 if msb >= lsb else 1
                        formal = [bit_name(pin, index) for index in range(msb, lsb + step, step)]
                    for formal_bit, (an, ab) in zip(formal, actual):
                        child_binding[formal_bit] = resolve(an, ab)
                walk(child, full, child_binding)
            else:
                nets = {}
                for pin, bits in pins.items():
                    actual = expand(module, bits)
                    if len(actual) == 1:
                        nets[pin] = resolve(*actual[0])
                    else:
                        for index, (an, ab) in enumerate(reversed(actual)):
                            nets[f"{pin}[{index}]"] = resolve(an, ab)
                flat.cells[full] = (master, nets)

    walk(modules[top], "", {})
    for name, (master, nets) in flat.cells.items():
        for pin in nets:
            nets[pin] = flat.find(nets[pin])
    return flat


# -----------------------------------------------------------------------------
# Structural signatures back to registers, macros, ports and constants
# -----------------------------------------------------------------------------

def source_pattern(source, width):
    """Half the patterns at even odds, the rest biased towards 0 or 1."""
    generator = random.Random(source)
    half = width // 2
    value = generator.getrandbits(half)
    block = half // 8
    for index, depth in enumerate((2, 2, 3, 3, 4, 4, 5, 5)):
        bits = generator.getrandbits(block)
        for _ in range(depth - 1):
            bits &= generator.getrandbits(block)
        if index % 2:
            bits ^= (1 << block) - 1
        value |= bits << (half + index * block)
    return value


class Graph:
    def __init__(self, flat, outputs, top_inputs):
        self.flat = flat
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = outputs
        for name, (master, nets) in flat.cells.items():
            out_pins = self.output_pins(master, nets)
            for pin, net in nets.items():
                if pin in out_pins:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.top_inputs = top_inputs
        self.memo = {}
        self.values = {}

    def output_pins(self, master, nets):
        names = self.outputs.get(master)
        if names is None:
            raise NetlistError(f"no LEF view of {master}")
        return {pin for pin in nets if pin in names or pin.split("[")[0] in names}

    def is_boundary(self, name):
        master = self.flat.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master.startswith("TIE")

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.memo[current] = current
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = f"input:{current}"
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, nets = self.flat.cells[name]
            if master.startswith("TIEHI"):
                self.memo[current] = "const:1"
                stack.pop()
                continue
            if master.startswith("TIELO"):
                self.memo[current] = "const:0"
                stack.pop()
                continue
            if self.is_boundary(name):
                self.memo[current] = f"reg:{name}:{pin}"
                stack.pop()
                continue
            out_pins = self.output_pins(master, nets)
            inputs = sorted((p, n) for p, n in nets.items() if p not in out_pins)
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                if current in visiting:
                    raise NetlistError(f"combinational loop through {current}")
                visiting.add(current)
                stack.extend(missing)
                continue
            function = base_function(master)
            if function in TRANSPARENT and len(inputs) == 1:
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                text = function + ":" + pin + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in inputs) + ")"
                self.memo[current] = "g:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def value(self, net, functions, width):
        """Bit-parallel value of a net over random values of its sources."""
        memo = self.values
        mask = (1 << width) - 1
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = None
            if current.startswith("const:"):
                memo[current] = mask if current.endswith("1") else 0
            elif current not in self.driver:
                source = f"input:{current}"
            else:
                name, pin = self.driver[current]
                master, nets = self.flat.cells[name]
                if master.startswith("TIEHI"):
                    memo[current] = mask
                elif master.startswith("TIELO"):
                    memo[current] = 0
                elif self.is_boundary(name):
                    source = f"reg:{name}:{pin}"
                else:
                    out_pins = self.output_pins(master, nets)
                    inputs = [(p, n) for p, n in nets.items() if p not in out_pins]
                    missing = [n for _, n in inputs if n not in memo]
                    if missing:
                        if current in visiting:
                            raise NetlistError(f"combinational loop through {current}")
                        visiting.add(current)
                        stack.extend(missing)
                        continue
                    function = functions.get(master, {}).get(pin)
                    if function is None:
                        raise NetlistError(f"no Liberty function for {master}/{pin}")
                    memo[current] = eval(function, {}, {"v": {p: memo[n] for p, n in inputs}}) & mask
            if source is not None:
                memo[current] = source_pattern(source, width)
            stack.pop()
        return memo[net]

    def sinks(self):
        """Input pins of registers, macros and clock gates, and the top's outputs."""
        result = {}
        for name, (master, nets) in self.flat.cells.items():
            if not SEQUENTIAL.match(master):
                continue
            out_pins = self.output_pins(master, nets)
            for pin, net in nets.items():
                if pin not in out_pins:
                    result[(name, pin)] = net
        return result


# -----------------------------------------------------------------------------
# Exact comparison of cones by the open equivalence checker
# -----------------------------------------------------------------------------

def blif_name(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text) + "_" + hashlib.sha1(text.encode()).hexdigest()[:8]


def write_blif(path, graph, functions, outputs, inputs):
    """outputs: list of (name, net); inputs: every source name in both netlists."""
    lines = []
    seen = set()
    used_inputs = set()

    def source_of(net):
        if net.startswith("const:"):
            return None
        if net not in graph.driver:
            return f"input:{net}"
        name, pin = graph.driver[net]
        master = graph.flat.cells[name][0]
        if master.startswith("TIE"):
            return None
        if graph.is_boundary(name):
            return f"reg:{name}:{pin}"
        return None

    def node(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("const:"):
                lines.append(f".names {blif_name(current)}" + ("\n1" if current.endswith("1") else ""))
                continue
            source = source_of(current)
            if source is not None:
                used_inputs.add(source)
                lines.append(f".names {blif_name(source)} {blif_name(current)}\n1 1")
                continue
            name, pin = graph.driver[current]
            master, nets = graph.flat.cells[name]
            if master.startswith("TIE"):
                lines.append(f".names {blif_name(current)}" + ("\n1" if master.startswith("TIEHI") else ""))
                continue
            out_pins = graph.output_pins(master, nets)
            inputs_here = sorted((p, n) for p, n in nets.items() if p not in out_pins)
            function = functions[master][pin]
            rows = []
            for combination in range(1 << len(inputs_here)):
                values = {p: (combination >> index) & 1 for index, (p, _) in enumerate(inputs_here)}
                if eval(function, {}, {"v": values}) & 1:
                    rows.append("".join(str(values[p]) for p, _ in inputs_here) + " 1")
            header = " ".join(blif_name(n) for _, n in inputs_here)
            lines.append(f".names {header} {blif_name(current)}" + "".join("\n" + row for row in rows))
            stack.extend(n for _, n in inputs_here)

    body_outputs = []
    for name, net in outputs:
        node(net)
        body_outputs.append(f".names {blif_name(net)} {name}\n1 1")
    with open(path, "w") as handle:
        handle.write(".model cones\n")
        handle.write(".inputs " + " ".join(blif_name(source) for source in sorted(inputs)) + "\n")
        handle.write(".outputs " + " ".join(name for name, _ in outputs) + "\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("\n".join(body_outputs) + "\n.end\n")


def sources_of(graph, nets):
    found = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("const:"):
            continue
        seen.add(net)
        if net not in graph.driver:
            found.add(f"input:{net}")
            continue
        name, pin = graph.driver[net]
        master, cell_nets = graph.flat.cells[name]
        if master.startswith("TIE"):
            continue
        if graph.is_boundary(name):
            found.add(f"reg:{name}:{pin}")
            continue
        out_pins = graph.output_pins(master, cell_nets)
        stack.extend(n for p, n in cell_nets.items() if p not in out_pins)
    return found


def first_difference(work, old, new, functions, pairs, checker):
    """Names of pairs (name, old net, new net) that differ, one per run of the checker."""
    if not pairs:
        return None
    outputs_old = [(name, old_net) for name, old_net, _ in pairs]
    outputs_new = [(name, new_net) for name, _, new_net in pairs]
    inputs = sources_of(old, [n for _, n in outputs_old]) | sources_of(new, [n for _, n in outputs_new])
    write_blif(f"{work}/old.blif", old, functions, outputs_old, inputs)
    write_blif(f"{work}/new.blif", new, functions, outputs_new, inputs)
    result = subprocess.run([checker, "-c", f"cec {work}/old.blif {work}/new.blif"],
                            capture_output=True, text=True, timeout=1800)
    text = result.stdout + result.stderr
    with open(f"{work}/cec.log", "a") as log:
        log.write(text[-3000:] + "\n")
    if "Networks are equivalent" in text:
        return None
    names = {name for name, _, _ in pairs}
    match = re.search(r"Verification failed for at least \d+ outputs?:([^\n]*)", text)
    if match:
        failed = [word for word in match.group(1).split() if word in names]
        if failed:
            return failed
    for word in re.findall(r"[A-Za-z0-9_]+", text):
        if word in names:
            return [word]
    raise NetlistError(f"the equivalence checker gave no verdict: {text.strip()[-400:]}")


# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Plan a functional ECO from two synthesized netlists")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="flat netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--prefix", default="eco", help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="edit script for the router")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the exact check's files")
    parser.add_argument("--checker", default="yosys-abc")
    args = parser.parse_args()

    outputs = read_lef_directions(args.lef)
    old_flat = flatten(read_netlist(args.old), args.top)
    new_flat = flatten(read_netlist(args.new), args.top)
    routed_modules = read_netlist(args.routed)
    routed = flatten(routed_modules, args.top)

    old = Graph(old_flat, outputs, set())
    new = Graph(new_flat, outputs, set())
    routed_graph = Graph(routed, outputs, set())

    # Registers present only in the new netlist, and sinks whose cone changed
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    new_registers = sorted({name for name, _ in new_sinks} - set(old_flat.cells))
    gone = sorted(name for name, (master, _) in old_flat.cells.items()
                  if SEQUENTIAL.match(master) and name not in new_flat.cells)
    if gone:
        raise NetlistError(f"registers removed by the change, not handled: {gone[:10]}")
    functions = read_liberty_functions(args.liberty)
    width = 16384
    mask = (1 << width) - 1

    # Sinks whose value differs are changed. Those equal in value but unlike
    # in structure, and every reuse of an old net, go to the exact check.
    judged_changed = set()
    candidates = []
    for key, net in sorted(new_sinks.items()):
        if key[0] in new_registers:
            judged_changed.add(key)
            continue
        if key not in old_sinks:
            raise NetlistError(f"pin {key} is new on an existing register")
        if new.value(net, functions, width) != old.value(old_sinks[key], functions, width):
            judged_changed.add(key)
        elif new.signature(net) != old.signature(old_sinks[key]):
            candidates.append(key)

    reusable = {}
    for name, (master, nets) in old_flat.cells.items():
        if name not in routed.cells:
            continue
        routed_master, routed_nets = routed.cells[name]
        boundary = old.is_boundary(name)
        if not boundary and base_function(routed_master) != base_function(master):
            continue
        for pin in old.output_pins(master, nets):
            routed_net = routed_nets.get(pin)
            if not routed_net:
                continue
            value = old.value(nets[pin], functions, width)
            if boundary or value not in reusable:
                reusable[value] = (nets[pin], routed_net, boundary)

    forbidden = set()
    sys.setrecursionlimit(100000)
    for attempt in range(50):
        created = {}
        new_nets = {}
        order = []
        reused = {}
        count = 0

        def net_for(net):
            nonlocal count
            value = new.value(net, functions, width)
            if value in (0, mask) and net not in forbidden:
                constant = "1" if value == mask else "0"
                if not new.signature(net).startswith("const:"):
                    reused[net] = f"const:{constant}"
                return ("const", constant)
            if value in reusable and net not in forbidden:
                old_net, routed_net, boundary = reusable[value]
                if not boundary or new.signature(net) != old.signature(old_net):
                    reused[net] = old_net
                return ("net", routed_net)
            if net in new_nets:
                return ("new", new_nets[net])
            if net not in new.driver:
                return ("net", net)
            name, pin = new.driver[net]
            master, pins = new_flat.cells[name]
            if name in new_registers:
                new_nets[net] = f"{name}_{pin}"
                return ("new", new_nets[net])
            if new.is_boundary(name):
                raise NetlistError(f"source {name}/{pin} is missing in the routed database")
            count += 1
            path = name.rsplit("/", 1)[0] if "/" in name else ""
            cell = f"{path}/{args.prefix}_cell_{count}" if path else f"{args.prefix}_cell_{count}"
            out_pins = new.output_pins(master, pins)
            connections = {}
            for index, out_pin in enumerate(sorted(out_pins)):
                suffix = f"{count}" if index == 0 else f"{count}_{index}"
                new_nets[pins[out_pin]] = f"{path}/{args.prefix}_net_{suffix}" if path else f"{args.prefix}_net_{suffix}"
                connections[out_pin] = ("new", new_nets[pins[out_pin]])
            created[cell] = (master, connections)
            order.append(cell)
            for other_pin, other_net in sorted(pins.items()):
                if other_pin not in out_pins:
                    connections[other_pin] = net_for(other_net)
            return ("new", new_nets[net])

        changed = sorted(judged_changed)
        reconnect = []
        for name, pin in changed:
            reconnect.append((name, pin, net_for(new_sinks[(name, pin)])))

        pairs = []
        labels = {}
        for index, key in enumerate(candidates):
            label = f"sink_{index}"
            labels[label] = ("sink", key)
            pairs.append((label, old_sinks[key], new_sinks[key]))
        for index, (net, old_net) in enumerate(sorted(reused.items())):
            label = f"reuse_{index}"
            labels[label] = ("reuse", net)
            pairs.append((label, old_net, net))
        difference = first_difference(args.work, old, new, functions, pairs, args.checker)
        if difference is None:
            break
        for label in difference:
            kind, item = labels[label]
            print(f"eco_cones: exact check: {kind} {item} differs")
            if kind == "sink":
                judged_changed.add(item)
                candidates.remove(item)
            else:
                forbidden.add(item)
    else:
        raise NetlistError("the exact check did not settle in 50 rounds")
    exact_pairs = len(pairs)

    register_cells = {}
    for name in new_registers:
        master, pins = new_flat.cells[name]
        connections = {}
        for pin, net in pins.items():
            if (name, pin) in new_sinks:
                continue
            connections[pin] = ("new", new_nets.get(net, f"{name}_{pin}"))
        register_cells[name] = (master, connections)

    # Edit script
    def reference(target):
        kind, value = target
        if kind == "const":
            return f"const {value}"
        return f"{kind} {{{value}}}"

    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/eco_cones.py\n")
        for name in new_registers:
            master, connections = register_cells[name]
            tcl.write(f"eco_cell {{{name}}} {master} register\n")
        for cell in order:
            master, connections = created[cell]
            tcl.write(f"eco_cell {{{cell}}} {master} logic\n")
        for name in new_registers:
            master, connections = register_cells[name]
            for pin, target in sorted(connections.items()):
                tcl.write(f"eco_pin {{{name}}} {pin} {reference(target)}\n")
        for cell in order:
            master, connections = created[cell]
            for pin, target in sorted(connections.items()):
                tcl.write(f"eco_pin {{{cell}}} {pin} {reference(target)}\n")
        for name, pin, target in reconnect:
            tcl.write(f"eco_pin {{{name}}} {pin} {reference(target)}\n")

    with open(args.report, "w") as report:
        report.write(f"new registers      {len(new_registers)}\n")
        report.write(f"changed sinks      {len(changed)}\n")
        report.write(f"new logic cells    {len(order)}\n")
        report.write(f"exactly compared   {exact_pairs} sinks and reused nets\n")
        for name in new_registers:
            report.write(f"register {name}\n")
        for name, pin, target in reconnect:
            report.write(f"sink {name}/{pin} <- {reference(target)}\n")
        by_function = defaultdict(int)
        for cell in order:
            by_function[base_function(created[cell][0])] += 1
        for function, number in sorted(by_function.items()):
            report.write(f"cells {function} {number}\n")
    print(f"eco_cones: {len(new_registers)} new registers, {len(changed)} changed sinks, "
          f"{len(order)} new logic cells")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)

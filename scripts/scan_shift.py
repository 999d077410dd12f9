#!/usr/bin/env python3
# =============================================================================
# scan_shift.py  Scan chains traced and shifted in a gate netlist
# =============================================================================
"""Trace every scan chain of a netlist from scan_out back to scan_in, check
that each holds one clock domain and does not end on a synchronizer's first
stage, then shift a pattern through all chains in a gate-level simulation."""

import argparse
import glob
import os
import re
import shutil
import signal
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\].,;={}:]|\S")
MODULE = re.compile(r"^\s*(module|primitive)\s+([A-Za-z0-9_]+)")
FIRST_STAGE = re.compile(r"(^|/)meta(\[\d+\])?(\$|$)")
VT_SUFFIXES = ["R", "L", "SL"]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def run_logged(command, log_path, timeout):
    """Exit code of a command, or a failure when it outlasts the timeout, in
    which case its whole process group is ended."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{os.path.basename(command[0])} took more than {timeout} s, see {log_path}")


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def model_units(path):
    """Modules and primitives of a model file, each as (kind, name, text)."""
    units = []
    current = None
    for line in open(path, errors="replace"):
        match = MODULE.match(line)
        if current is None and match:
            current = [match.group(1), match.group(2), [line]]
        elif current is not None:
            current[2].append(line)
            if re.match(r"^\s*end" + current[0] + r"\b", line):
                units.append((current[0], current[1], "".join(current[2])))
                current = None
    if current is not None:
        fail(f"{path}: {current[1]} has no end")
    return units


def output_pins(text):
    """Output pins of a model, in either port declaration style."""
    pins = set()
    for match in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([^;)]+)", text):
        for name in match.group(1).split(","):
            name = name.split("=")[0].strip()
            if re.fullmatch(r"[A-Za-z_]\w*", name):
                pins.add(name)
    return pins


# Flops and clock gates of the kit as the simulator's own. The kit's models build them
# from primitive tables, which change their output within the clock edge, so
# a flop behind a clock gate would sample the new value of the flop before it.
FLOP_FUNCTIONS = {
    "SDFH":      ("posedge CLK", "~(SE ? SI : D)"),
    "SDFL":      ("negedge CLK", "~(SE ? SI : D)"),
    "DFFHQN":    ("posedge CLK", "~D"),
    "DFFLQN":    ("negedge CLK", "~D"),
    "DFFASRHQN": ("posedge CLK or negedge RESETN or negedge SETN", "~D"),
}


def own_flop(cell, text):
    family = re.match(r"[A-Z]+", cell).group(0)
    if family == "ICG":
        return (f"module {cell} (GCLK, ENA, SE, CLK);\n"
                f"  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
                f"  always @(*)\n    if (!CLK) enable = ENA | SE;\n"
                f"  assign GCLK = CLK & enable;\nendmodule\n\n")
    if family not in FLOP_FUNCTIONS:
        return None
    events, function = FLOP_FUNCTIONS[family]
    header = re.search(r"\bmodule\s+\w+\s*\(([^)]*)\)", text)
    ports = [name.strip() for name in header.group(1).split(",")]
    lines = [f"module {cell} ({', '.join(ports)});\n"]
    lines += [f"  output reg {name};\n" if name == "QN" else f"  input {name};\n" for name in ports]
    lines.append(f"  always @({events})\n")
    if family == "DFFASRHQN":
        lines.append(f"    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= {function};\n")
    else:
        lines.append(f"    QN <= {function};\n")
    lines.append("endmodule\n\n")
    return "".join(lines)


def write_models(args, used_cells, path):
    """Kit models of the cells in use, for each threshold voltage, with the
    project's own models taking the place of kit modules of the same name."""
    own = {}
    for own_path in sorted(glob.glob(os.path.join(args.models, "*.sv"))):
        for kind, name, text in model_units(own_path):
            own[name] = own_path
    kit_files = sorted(glob.glob(os.path.join(args.platform, "verilog", "stdcell", "*.v")))
    kit_files = [name for name in kit_files if os.path.basename(name) != "dff.v"]
    if not kit_files:
        fail(f"no cell models under {args.platform}/verilog/stdcell")

    primitives = {}
    modules = {}
    for kit_path in kit_files:
        for kind, name, text in model_units(kit_path):
            if kind == "primitive":
                primitives.setdefault(name, text)
            else:
                modules.setdefault(name, text)

    outputs = {}
    lines = ["`timescale 1ns/10ps\n"]
    lines += primitives.values()
    missing = []
    for cell in sorted(used_cells):
        if cell in own:
            continue
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if base not in modules:
            missing.append(cell)
            continue
        text = modules[base]
        outputs[cell] = output_pins(text)
        flop = own_flop(cell, text)
        if flop is not None:
            lines.append(flop)
        elif re.match(r"(DFF|SDF|DHL|DLL|ICG)", cell):
            fail(f"no simulation model for the sequential cell {cell}")
        else:
            lines.append(re.sub(r"\b" + re.escape(base) + r"\b", cell, text, count=1))
    for cell, own_path in own.items():
        for kind, name, text in model_units(own_path):
            if name == cell:
                outputs[cell] = output_pins(text)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.writelines(lines)
    return outputs, sorted(set(own.values()))


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        self.path = path
        text = open(path).read()
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            fail(f"{path}: no module {top}")
        body = text[start.start():]
        end = re.search(r"\bendmodule\b", body)
        if not end:
            fail(f"{path}: {top} has no endmodule")
        tokens = TOKEN.findall(body[:end.start()])
        self.inputs = {}
        self.outputs = {}
        self.instances = {}
        self.alias = {}
        self.parse(tokens)

    def parse(self, tokens):
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output"):
                width = 1
                rest = statement[1:]
                if rest[0] == "[":
                    width = int(rest[1]) - int(rest[3]) + 1
                    rest = rest[5:]
                for name in [token for token in rest if token != ","]:
                    (self.inputs if head == "input" else self.outputs)[name] = width
            elif head == "wire":
                continue
            elif head == "assign":
                equal = statement.index("=")
                self.alias[self.net(statement[1:equal])] = self.net(statement[equal + 1:])
            else:
                self.instance(statement)

    @staticmethod
    def net(tokens):
        name = "".join(tokens).strip()
        if name.startswith("\\"):
            name = name[1:]
        return name

    def instance(self, statement):
        cell, name = statement[0], statement[1]
        if statement[2] != "(" or statement[-1] != ")":
            fail(f"unparsed statement: {' '.join(statement[:12])}")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                fail(f"unparsed connection in {name}: {' '.join(statement[index:index + 6])}")
            pin = statement[index + 1]
            depth = 1
            cursor = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[cursor], 0)
                cursor += 1
            connection = statement[index + 3:cursor - 1]
            if connection and connection[0] == "{":
                if connection[-1] != "}":
                    fail(f"unparsed concatenation on {name}.{pin}")
                bits = []
                for token in connection[1:-1]:
                    if token == ",":
                        bits.append([])
                    else:
                        if not bits:
                            bits.append([])
                        bits[-1].append(token)
                for position, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{position}]"] = self.net(bit)
            else:
                pins[pin] = self.net(connection) if connection else None
            index = cursor
        self.instances[self.net([name])] = (cell, pins)

    def build(self, outputs):
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None and re.sub(r"\[\d+\]$", "", pin) in outputs.get(cell, ()):
                    self.driver[self.resolve(net)] = (name, pin)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 16:
            net = self.alias[net]
            seen += 1
        return net

    def source(self, net):
        """Driver of a net, as (instance, pin), or the input port's name."""
        net = self.resolve(net)
        if net in self.driver:
            return self.driver[net]
        port = re.sub(r"\[\d+\]$", "", net)
        if port in self.inputs:
            return net
        return None


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|INV|CKINV)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDF")


def clock_of(netlist, net, limit=64):
    """Clock port behind a clock pin, through buffers, inverters and gates."""
    inversions = 0
    for _ in range(limit):
        source = netlist.source(net)
        if source is None:
            return None, inversions
        if isinstance(source, str):
            return source, inversions
        name, pin = source
        cell, pins = netlist.instances[name]
        if is_buffer(cell):
            inversions += is_inverter(cell)
            net = pins.get("A")
        elif cell.startswith("ICG"):
            net = pins.get("CLK")
        else:
            return None, inversions
        if net is None:
            return None, inversions
    return None, inversions


def driving_flop(netlist, net, limit=16):
    """Flop whose output reaches a net through buffers and inverters."""
    for _ in range(limit):
        source = netlist.source(net)
        if source is None or isinstance(source, str):
            return None
        name, pin = source
        cell, pins = netlist.instances[name]
        if is_buffer(cell):
            net = pins.get("A")
            if net is None:
                return None
        elif re.match(r"(SDF|DFF|ASYNC)", cell):
            return name
        else:
            return None
    return None


def trace_chain(netlist, index, limit, blocks):
    """Flops of one chain, scan_in first, each as (name, clock, clock
    inversions), the inversions along the chain and the blocks it passes."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    passed = []
    for _ in range(limit):
        source = netlist.source(net)
        if source is None:
            fail(f"chain {index}: net {net} has no driver")
        if isinstance(source, str):
            if source != f"scan_in[{index}]":
                fail(f"chain {index} starts at {source}")
            flops.reverse()
            return flops, inversions, passed
        name, pin = source
        cell, pins = netlist.instances[name]
        if cell in blocks:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match or int(match.group(1)) not in blocks[cell]:
                fail(f"chain {index} leaves block {name} from {pin}")
            inner = blocks[cell][int(match.group(1))]
            clock, inverted = clock_of(netlist, pins.get(inner["clock"]))
            for flop in reversed(inner["flops"]):
                flops.append((f"{name}/{flop[0]}", clock, inverted + flop[2]))
            inversions += inner["inversions"]
            passed.append(f"{name} chain {match.group(1)}")
            net = pins.get(f"scan_in[{match.group(1)}]")
        elif is_buffer(cell):
            inversions += is_inverter(cell)
            net = pins.get("A")
        elif is_scan_flop(cell):
            if pin != "QN":
                fail(f"chain {index} leaves {name} from {pin}")
            clock, inverted = clock_of(netlist, pins.get("CLK"))
            flops.append((name, clock, inverted))
            inversions += 1
            net = pins.get("SI")
        else:
            fail(f"chain {index} passes through {name} ({cell})")
        if net is None:
            fail(f"chain {index}: {name} has an open input")
    fail(f"chain {index} is longer than {limit}")


def analyse(netlist, expected, blocks, problems):
    """Every chain of a netlist, checked against the chains of its settings.
    A chain that only passes through blocks has no entry there."""
    width = netlist.outputs.get("scan_out", 0)
    if width == 0 or netlist.inputs.get("scan_in", 0) != width:
        fail("scan_in and scan_out missing or of unequal width")
    for index in expected:
        if index >= width:
            fail(f"chain {index} has no scan_out bit")
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if is_scan_flop(cell)}
    limit = len(scan_flops) + 64 + sum(len(chain["flops"]) for block in blocks.values()
                                       for chain in block.values()) * 8
    chained = {}
    chains = {}
    for index in range(width):
        flops, inversions, passed = trace_chain(netlist, index, limit, blocks)
        if not flops:
            problems.append(f"chain {index} holds no flop")
            continue
        for flop in flops:
            if flop[0] in chained:
                problems.append(f"{flop[0]} lies on chains {chained[flop[0]]} and {index}")
            chained[flop[0]] = index
        domains = sorted({flop[1] or "no clock port" for flop in flops})
        edges = {flop[2] % 2 for flop in flops}
        clock = domains[0]
        if len(domains) != 1:
            counts = ", ".join(f"{domain}: {sum(1 for flop in flops if (flop[1] or 'no clock port') == domain)}"
                               for domain in domains)
            problems.append(f"chain {index} mixes clock domains ({counts})")
        if index in expected and clock != expected[index]:
            problems.append(f"chain {index} runs on {clock}, the settings give {expected[index]}")
        if index not in expected and not passed:
            problems.append(f"chain {index} is not in the settings")
        if len(edges) != 1:
            problems.append(f"chain {index} mixes clock edges")

        # The last flop drives scan_out, and must not sample another domain
        last = flops[-1][0]
        if last in netlist.instances:
            source = driving_flop(netlist, netlist.instances[last][1].get("D"))
            source_clock = None
            if source is not None:
                source_clock, _ = clock_of(netlist, netlist.instances[source][1].get("CLK"))
            if FIRST_STAGE.search(last) or (source_clock is not None and source_clock != flops[-1][1]):
                problems.append(f"chain {index} ends on the synchronizer first stage {last}")
        chains[index] = {"index": index, "flops": flops, "inversions": inversions, "clock": clock,
                         "clock_inversions": edges.pop(), "last": last, "passed": passed}
    unchained = scan_flops - set(chained)
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, e.g. {sorted(unchained)[0]}")
    return chains


# -----------------------------------------------------------------------------
# Chains expected by the layout settings
# -----------------------------------------------------------------------------

def expected_chains(config):
    """Chain number to clock port, from CFEC_SCAN_CHAINS of a layout config."""
    text = open(config).read()
    match = re.search(r"^\s*export\s+CFEC_SCAN_CHAINS\s*=\s*(.+)$", text, re.M)
    if not match:
        fail(f"{config}: no CFEC_SCAN_CHAINS")
    words = re.findall(r"\{[^}]*\}|\S+", match.group(1))
    if len(words) % 2:
        fail(f"{config}: unparsed CFEC_SCAN_CHAINS {match.group(1)}")
    chains = {}
    for clock, numbers in zip(words[0::2], words[1::2]):
        for number in numbers.strip("{}").split():
            chains[int(number)] = clock
    return chains


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def write_block_chains(path, name, block, chains):
    """A block as its scan chains alone, each a shift register of the traced
    length and polarity. The block's own check simulates its netlist."""
    ports = sorted(set(block.inputs) | set(block.outputs))
    lines = ["`timescale 1ns/1ps\n", "\n", f"module {name} ({', '.join(ports)});\n"]
    for port in ports:
        width = block.inputs.get(port, block.outputs.get(port))
        declared = f"[{width - 1}:0] " if width > 1 else ""
        direction = "input" if port in block.inputs else "output"
        lines.append(f"  {direction} {declared}{port};\n")
    for port in sorted(set(block.outputs) - {"scan_out"}):
        lines.append(f"  assign {port} = '0;\n")
    for index, chain in sorted(chains.items()):
        length = len(chain["flops"])
        edge = "posedge" if chain["clock_inversions"] % 2 == 0 else "negedge"
        lines.append(f"\n  logic [{length - 1}:0] chain_{index};\n"
                     f"  always @({edge} {chain['clock']})\n")
        if length == 1:
            lines.append(f"    chain_{index} <= scan_in[{index}];\n")
        else:
            lines.append(f"    chain_{index} <= {{chain_{index}[{length - 2}:0], scan_in[{index}]}};\n")
        lines.append(f"  assign scan_out[{index}] = chain_{index}[{length - 1}] ^ 1'b{chain['inversions'] % 2};\n")
    lines.append("endmodule\n")
    with open(path, "w") as handle:
        handle.writelines(lines)


def write_bench(path, netlist, top, chains, args):
    lines = ["`timescale 1ns/1ps\n", "\n", "module scan_shift_tb;\n", "\n"]
    clocks = sorted({chain["clock"] for chain in chains})
    ports = sorted(set(netlist.inputs) | set(netlist.outputs))

    for port in ports:
        width = netlist.inputs.get(port, netlist.outputs.get(port))
        declared = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {declared}{port};\n")
    lines.append("\n")

    # Clocks at the shift period, each at its own phase
    for number, clock in enumerate(clocks):
        offset = args.period_ns * (number + 1) / (len(clocks) + 1) / 2
        lines.append(f"  initial begin\n    {clock} = 1'b0;\n    #{offset:.3f};\n"
                     f"    forever #{args.period_ns / 2:.3f} {clock} = !{clock};\n  end\n\n")

    # Other inputs held: scan enable high, resets released, data low
    held = []
    for port in sorted(netlist.inputs):
        if port in clocks or port == "scan_in":
            continue
        if port == "scan_en":
            value = "'1"
        elif re.search(r"rst_n$|resetn$", port):
            value = "'1"
        else:
            value = "'0"
        held.append(f"    {port} = {value};\n")
    lines.append("  initial begin\n" + "".join(held) + "    scan_in = '0;\n  end\n\n")

    connections = ",\n".join(f"    .{port} ({port})" for port in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );\n\n")

    # Each chain shifts on its own clock. Data goes in and out on the falling
    # edge, so bit n leaves the chain at falling edge n + length.
    lines.append("  int done = 0;\n\n")
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        total = length + args.extra
        polarity = chain["inversions"] % 2
        edge = "negedge" if chain["clock_inversions"] % 2 == 0 else "posedge"
        lines.append(
            f"  // Chain {index}, {length} flops on {chain['clock']}\n"
            f"  bit  pattern_{index} [{total}];\n"
            f"  int  count_{index} = 0;\n"
            f"  int  checked_{index} = 0;\n"
            f"  int  wrong_{index} = 0;\n"
            f"  logic [31:0] lfsr_{index} = 32'h{(0x1D872B41 * (index + 3)) & 0xFFFFFFFF:08x};\n\n"
            f"  always @({edge} {chain['clock']}) begin\n"
            f"    if (count_{index} < {total}) begin\n"
            f"      if (count_{index} >= {length}) begin\n"
            f"        checked_{index}++;\n"
            f"        if (scan_out[{index}] !== (pattern_{index}[count_{index} - {length}] ^ 1'b{polarity})) begin\n"
            f"          wrong_{index}++;\n"
            f"          if (wrong_{index} <= 5)\n"
            f"            $display(\"chain {index}: bit %0d came out as %b\", count_{index} - {length}, "
            f"scan_out[{index}]);\n"
            f"        end\n"
            f"      end\n"
            f"      lfsr_{index} = {{lfsr_{index}[30:0], lfsr_{index}[31] ^ lfsr_{index}[21] ^ lfsr_{index}[1] "
            f"^ lfsr_{index}[0]}};\n"
            f"      pattern_{index}[count_{index}] = lfsr_{index}[0];\n"
            f"      scan_in[{index}] <= lfsr_{index}[0];\n"
            f"      count_{index}++;\n"
            f"      if (count_{index} == {total}) begin\n"
            f"        $display(\"SCAN chain {index} checked %0d wrong %0d\", checked_{index}, wrong_{index});\n"
            f"        done++;\n"
            f"      end\n"
            f"    end\n"
            f"  end\n\n")

    longest = max(len(chain["flops"]) for chain in chains) + args.extra
    lines.append(f"  initial begin\n"
                 f"    #({longest + 4} * {args.period_ns:.3f});\n"
                 f"    if (done != {len(chains)})\n"
                 f"      $display(\"SCAN incomplete: %0d of {len(chains)} chains done\", done);\n"
                 f"    $display(\"SCAN END\");\n"
                 f"    $finish;\n"
                 f"  end\n\n")
    lines.append("endmodule\n")
    with open(path, "w") as handle:
        handle.writelines(lines)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", required=True, help="layout settings with CFEC_SCAN_CHAINS")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--models", default="sim/models")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened block as NAME=NETLIST,SETTINGS")
    parser.add_argument("--block-netlists", action="store_true",
                        help="simulate blocks from their netlists, not as traced shift registers")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--extra", type=int, default=64, help="bits shifted beyond the chain length")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    for path in (args.netlist, args.config):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if shutil.which(args.verilator) is None:
        fail(f"{args.verilator} not found")
    os.makedirs(args.work, exist_ok=True)

    # Netlists of the level and of its hardened blocks
    netlist = Netlist(args.netlist, args.top)
    block_netlists = {}
    block_configs = {}
    for entry in args.block:
        name, _, paths = entry.partition("=")
        block_path, _, block_config = paths.partition(",")
        for path in (block_path, block_config):
            if not os.path.isfile(path):
                fail(f"missing {path}")
        block_netlists[name] = Netlist(block_path, name)
        block_configs[name] = block_config
    used = {cell for cell, pins in netlist.instances.values()}
    for block in block_netlists.values():
        used |= {cell for cell, pins in block.instances.values()}
    used -= set(block_netlists)
    models_path = os.path.join(args.work, "cells.v")
    outputs, own_models = write_models(args, used, models_path)
    for name, block in block_netlists.items():
        outputs[name] = set(block.outputs)
        block.build(outputs)
    netlist.build(outputs)

    # Structure of every chain, blocks first
    problems = []
    blocks = {}
    for name, block in block_netlists.items():
        found = []
        blocks[name] = analyse(block, expected_chains(block_configs[name]), {}, found)
        problems += [f"{name}: {problem}" for problem in found]
    chains = list(analyse(netlist, expected_chains(args.config), blocks, problems).values())
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if is_scan_flop(cell)}
    chained = sum(len(chain["flops"]) for chain in chains)

    # Shift simulation
    bench_path = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench_path, netlist, args.top, chains, args)
    obj = os.path.join(args.work, "obj")
    command = [args.verilator, "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--Mdir", obj, "--top-module", "scan_shift_tb", "-o", "bench",
               models_path] + own_models
    for name, block in block_netlists.items():
        if args.block_netlists:
            command.append(block.path)
        else:
            stub = os.path.join(args.work, f"{name}_chains.v")
            write_block_chains(stub, name, block, blocks[name])
            command.append(stub)
    command += [args.netlist, bench_path]
    build_log = os.path.join(args.work, "build.log")
    run_log = os.path.join(args.work, "run.log")
    code = run_logged(command, build_log, args.timeout)
    if code != 0:
        fail(f"build failed ({code}), see {build_log}")
    code = run_logged([os.path.join(obj, "bench"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                      run_log, args.timeout)
    if code != 0:
        fail(f"simulation exited with {code}, see {run_log}")

    results = {}
    ended = False
    for line in open(run_log).read().splitlines():
        if line.startswith("SCAN chain"):
            match = re.match(r"^SCAN chain (\d+) checked (\d+) wrong (\d+)$", line)
            if not match:
                fail(f"unparsed line: {line}")
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("SCAN END"):
            ended = True
        elif line.startswith("SCAN"):
            fail(f"unparsed line: {line}")
    if not ended:
        fail(f"simulation did not end, see {run_log}")

    # Report
    print(f"{'chain':>5} {'clock':<12} {'flops':>6} {'inversions':>10} {'shifted':>8} {'checked':>8} "
          f"{'wrong':>6}  last flop")
    for chain in chains:
        index = chain["index"]
        checked, wrong = results.get(index, (0, -1))
        print(f"{index:>5} {chain['clock']:<12} {len(chain['flops']):>6} {chain['inversions']:>10} "
              f"{len(chain['flops']) + args.extra:>8} {checked:>8} {wrong:>6}  {chain['last']}")
        if index not in results:
            problems.append(f"chain {index} reported no result")
        elif wrong != 0 or checked != args.extra:
            problems.append(f"chain {index}: {wrong} of {checked} bits wrong")
    print(f"scan flops on chains {chained}, of which {len(scan_flops)} outside blocks")
    for chain in chains:
        print(f"FIGURE scan_chain_{chain['index']}_flops {len(chain['flops'])}")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        sys.exit(1)
    print(f"PASS  {len(chains)} chains shift {args.extra} bits beyond their length")


if __name__ == "__main__":
    main()

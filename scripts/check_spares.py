#!/usr/bin/env python3
# =============================================================================
# check_spares.py  Spare cells of a level against their plan
# =============================================================================
"""Hold the spare cells of a level to the plan of the specification.

usage: check_spares.py --placed PLACED.def --final LATER.def --lef FILE [--lef FILE ...]

Spares are the instances whose names start with spare_. The placed DEF is
the one written after placement, the final DEF that of a later stage of the
same level (routed, or the clock tree or global route while the level is
not yet routed). The level is taken from the DEF's design name. One line is
printed per rule, PASS or FAIL with its figure, and the exit status is 1
when any rule fails or an input cannot be read.

Rules
  census     the spares of the final DEF by region tag and by master.
  ties       every signal input of a spare is on a net driven by a tie
             cell, and every spare tie cell drives only spare inputs.
  outputs    no output of a spare is on a net with any other pin.
  fixed      every spare of the placed DEF is in the final DEF, with the
             same master, place and orientation, FIXED in both, and the
             final DEF has no spare that the placed one lacks.
  mix        for each region of the level, at least 95% of its cells have
             the mix of one cluster within 60 um (Manhattan) among the
             spares that are still free (tied and unloaded).
"""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, read_def, read_lef  # noqa: E402

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

PREFIX = "spare_"
RADIUS_UM = 60.0
SHARE = 0.95

# One cluster, by function: release 1.2's replay-control change over its
# eight groups
MIX = {
    "INV": 4, "AND2": 1, "AND3": 1, "AND4": 1, "AND5": 2, "OR2": 1, "OR3": 1, "OR4": 1, "OR5": 1,
    "NAND2": 1, "NOR2": 1, "XOR2": 1, "XNOR2": 1, "FA": 2, "AO21": 1, "AO221": 1, "AO332": 1,
    "OA211": 1, "AOI21": 1, "DFFHQN": 1, "HB2": 1,
}

REGIONS = {
    "lane": [
        ("framer and receive FIFO control", [r"^u_framer/", r"^u_rx_fifo/(rd|wr|u_)"]),
        ("CRC and header check", [r"^u_rx_check/"]),
        ("transmit FIFO control", [r"^u_tx_fifo/(rd|wr|u_)"]),
        ("transmit path", [r"^u_tx_stage/", r"^u_crc_gen/", r"^u_tx_launch/"]),
        ("decoders", [r"^u_rx_decode/"]),
    ],
    "top": [(f"group {group} retry", [rf"^g_group\[{group}\]\.u_(retry|reset_sync)/"]) for group in range(8)]
    + [(f"group {group} hops and registers", [rf"^g_group\[{group}\]\.u_(rx_hop|tx_hop|group_regs)/"])
       for group in range(8)]
    + [(f"stream {stream}", [rf"^g_stream\[{stream}\]\."]) for stream in range(2)]
    + [("AHB slave and registers", [r"^u_(ahb_slave|regs|core_hresetn_sync|core_reset_sync|hclk_core_reset_sync)/"])],
}

TIE = re.compile(r"^TIE(LO|HI)")
NAME = re.compile(r"^spare_([a-z]+\d*)_c(\d+)_(tie)?(\d+)$")

failures = 0


def report(passed, rule, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {rule:<8} {text}")


def function(master):
    """Function of a master: its name without drive strength and threshold"""
    stem = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x\d+(p\d+)?$|xp\d+$|x\d+f$", "", stem)


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

def spares_of(design):
    return {name: component for name, component in design.components.items() if plain(name).startswith(PREFIX)}


def check_census(spares):
    regions = {}
    masters = {}
    ties = 0
    unnamed = []
    for name, component in spares.items():
        match = NAME.match(plain(name))
        if not match:
            unnamed.append(name)
            continue
        tag, cluster, tie = match.group(1), int(match.group(2)), match.group(3)
        entry = regions.setdefault(tag, {"clusters": set(), "spares": 0, "ties": 0})
        entry["clusters"].add(cluster)
        if tie:
            entry["ties"] += 1
            ties += 1
        else:
            entry["spares"] += 1
            masters[component["master"]] = masters.get(component["master"], 0) + 1
    for tag in sorted(regions, key=lambda tag: (re.sub(r"\d+$", "", tag), int(re.sub(r"^\D+", "", tag) or 0))):
        entry = regions[tag]
        print(f"      region   {tag:<8} {len(entry['clusters'])} clusters, {entry['spares']} spares, "
              f"{entry['ties']} ties")
    for master in sorted(masters):
        print(f"      master   {master:<24} {masters[master]}")
    count = sum(masters.values())
    clusters = sum(len(entry["clusters"]) for entry in regions.values())
    report(count > 0 and not unnamed, "census",
           f"{count} spares and {ties} ties in {clusters} clusters"
           + (f", {len(unnamed)} names off the pattern (first: {unnamed[0]})" if unnamed else ""))
    return count


def check_connections(design, masters, spares):
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    untied = []
    loaded = []
    wrong_tie = []
    free = set()
    for name, component in spares.items():
        master = masters[component["master"]]
        good = True
        for pin, data in master.pins.items():
            if data["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if data["direction"] == "INPUT":
                drivers = [instance for instance, driver_pin in design.nets.get(net, [])
                           if instance != "PIN" and instance in design.components
                           and masters[design.components[instance]["master"]].pins.get(driver_pin, {})
                           .get("direction") == "OUTPUT"]
                if not drivers or not all(TIE.match(design.components[driver]["master"]) for driver in drivers):
                    untied.append(f"{name}/{pin}")
                    good = False
            elif data["direction"] == "OUTPUT" and net is not None:
                others = [connection for connection in design.nets[net] if connection != (name, pin)]
                if TIE.match(component["master"]):
                    strays = [f"{instance}/{load}" for instance, load in others
                              if instance == "PIN" or not plain(instance).startswith(PREFIX)]
                    if strays:
                        wrong_tie.append(f"{name} drives {strays[0]}")
                        good = False
                elif others:
                    loaded.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
                    good = False
        if good and not TIE.match(component["master"]):
            free.add(name)

    report(not untied and not wrong_tie, "ties",
           f"{len(untied)} spare inputs not tied, {len(wrong_tie)} spare ties driving other cells"
           + (f" (first: {(untied + wrong_tie)[0]})" if untied or wrong_tie else ""))
    report(not loaded, "outputs",
           f"{len(loaded)} spare outputs loaded" + (f" (first: {loaded[0]})" if loaded else ""))
    return free


def check_fixed(placed, final):
    before = spares_of(placed)
    after = spares_of(final)
    problems = []
    for name in sorted(set(before) - set(after)):
        problems.append(f"{name} removed")
    for name in sorted(set(after) - set(before)):
        problems.append(f"{name} added after placement")
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        if old["master"] != new["master"]:
            problems.append(f"{name} changed from {old['master']} to {new['master']}")
        if (old["x"], old["y"], old["orientation"]) != (new["x"], new["y"], new["orientation"]):
            problems.append(f"{name} moved from ({old['x']:.3f}, {old['y']:.3f}) {old['orientation']} "
                            f"to ({new['x']:.3f}, {new['y']:.3f}) {new['orientation']}")
        if old["status"] != "FIXED" or new["status"] != "FIXED":
            problems.append(f"{name} is {old['status']} placed and {new['status']} later")
    report(not problems and bool(before), "fixed",
           f"{len(before)} spares at placement, {len(after)} later, {len(problems)} moved, changed, "
           "unfixed, added or removed" + (f" (first: {problems[0]})" if problems else ""))


def check_mix(design, level, free):
    points = {}
    for name in free:
        component = design.components[name]
        points.setdefault(function(component["master"]), []).append((component["x"], component["y"]))
    missing = [kind for kind in MIX if len(points.get(kind, [])) < MIX[kind]]
    if missing:
        report(False, "mix", f"fewer free spares than one cluster holds of {', '.join(missing)}")
        return
    spare_points = {kind: numpy.array(points[kind]) for kind in MIX}

    for region, patterns in REGIONS[level]:
        expressions = [re.compile(pattern) for pattern in patterns]
        cells = numpy.array([(component["x"], component["y"]) for name, component in design.components.items()
                             if any(expression.search(plain(name)) for expression in expressions)])
        if len(cells) == 0:
            report(False, "mix", f"{region}: no cell matches {', '.join(patterns)}")
            continue
        reach = numpy.zeros(len(cells))
        for kind, count in MIX.items():
            spots = spare_points[kind]
            distance = (numpy.abs(cells[:, None, 0] - spots[None, :, 0])
                        + numpy.abs(cells[:, None, 1] - spots[None, :, 1]))
            nearest = numpy.partition(distance, count - 1, axis=1)[:, count - 1]
            reach = numpy.maximum(reach, nearest)
        covered = float(numpy.mean(reach <= RADIUS_UM))
        report(covered >= SHARE, "mix",
               f"{region}: {covered * 100:.1f}% of {len(cells)} cells have a cluster's mix within "
               f"{RADIUS_UM:g} um (at least {SHARE * 100:g}%), 95th percentile "
               f"{numpy.percentile(reach, 95):.1f} um, farthest {reach.max():.1f} um")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     usage=argparse.SUPPRESS)
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--final", required=True, help="DEF of a later stage of the same level")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    arguments = parser.parse_args()

    try:
        _, _, masters, _ = read_lef(arguments.lef)
        placed = read_def(arguments.placed)
        final = read_def(arguments.final)
        if placed.name != final.name:
            raise InputError(f"the placed DEF is of {placed.name}, the final one of {final.name}")
        level = {"cfec_lane": "lane", "cfec_top": "top"}.get(final.name)
        if level is None:
            raise InputError(f"design {final.name} is neither cfec_lane nor cfec_top")
        unknown = sorted({component["master"] for component in final.components.values()} - set(masters))
        if unknown:
            raise InputError(f"no LEF for {len(unknown)} masters, such as {unknown[0]}")

        spares = spares_of(final)
        cells = sum(1 for component in final.components.values()
                    if masters[component["master"]].kind == "CORE")
        print(f"NOTE  level    {level}: {len(spares)} spare instances among {cells} core cells of the final DEF")
        check_census(spares)
        free = check_connections(final, masters, spares)
        check_fixed(placed, final)
        check_mix(final, level, free)
    except (InputError, ValueError, KeyError, IndexError) as error:
        report(False, "input", f"{type(error).__name__}: {error}")

    print(f"{'FAIL' if failures else 'PASS'}  spares   {failures} rule(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

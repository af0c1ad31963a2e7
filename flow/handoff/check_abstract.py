"""Checks of a hand-off abstract against its level's netlist.

usage: check_abstract.py LEVEL.lef NETLIST.v LEVEL [--obstructed M1,...] [--whole M1,...] [--supply LAYER,...]
                         [--bumps N]

The abstract must hold one macro, LEVEL, whose signal pins are exactly the netlist's port bits,
each with a shape on an edge of the block. With --obstructed, the routing layers with obstructions
must be exactly those listed, and those in --whole must be obstructed over the whole block. With
--supply, VDD and VSS must have shapes on each listed layer, and with --bumps, N bump pads between
them. The pins are listed by edge.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

ROUTING = [f"M{number}" for number in range(1, 10)] + ["Pad"]


def fail(message):
    sys.exit(f"check_abstract: FAIL {message}")


def port_bits(netlist, module):
    bits = set()
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\s*\(", line) is not None
                continue
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if found:
                if found.group(2) is None:
                    bits.add(found.group(4))
                else:
                    high, low = int(found.group(2)), int(found.group(3))
                    for index in range(min(high, low), max(high, low) + 1):
                        bits.add(f"{found.group(4)}[{index}]")
            elif bits and line.strip():
                break
    if not bits:
        fail(f"no ports of {module} in {netlist}")
    return bits


def shapes(block):
    """{layer: [(x0, y0, x1, y1)]} of a PIN or OBS block, and the number of BUMP ports."""
    found = defaultdict(list)
    layer = None
    bumps = 0
    bump_port = False
    for line in block.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PORT":
            bump_port = False
        elif words[:2] == ["CLASS", "BUMP"]:
            bump_port = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            found[layer].append(tuple(float(value) for value in words[1:5]))
            bumps += bump_port
    return found, bumps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("level")
    parser.add_argument("--obstructed")
    parser.add_argument("--whole", default="")
    parser.add_argument("--supply")
    parser.add_argument("--bumps", type=int)
    arguments = parser.parse_args()

    text = open(arguments.lef).read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if macros != [arguments.level]:
        fail(f"macros {macros}, expected {arguments.level} alone")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    print(f"{arguments.level}: {arguments.lef}, {width:g} x {height:g} um")

    pins = {match.group(1): match.group(0)
            for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S)}
    failures = []
    signals = {name for name in pins if name not in ("VDD", "VSS")}
    ports = port_bits(arguments.netlist, arguments.level)
    if signals != ports:
        missing, extra = sorted(ports - signals), sorted(signals - ports)
        failures.append(f"{len(missing)} ports without a pin ({', '.join(missing[:3])}), "
                        f"{len(extra)} pins without a port ({', '.join(extra[:3])})")
    else:
        print(f"  {len(signals)} signal pins, one for every port bit of the netlist")

    # Pins by edge
    edges = defaultdict(Counter)
    for name in sorted(signals):
        found, _ = shapes(pins[name])
        touched = set()
        for rects in found.values():
            for x0, y0, x1, y1 in rects:
                if x0 <= 0:
                    touched.add("west")
                if x1 >= width:
                    touched.add("east")
                if y0 <= 0:
                    touched.add("south")
                if y1 >= height:
                    touched.add("north")
        if len(touched) != 1:
            failures.append(f"pin {name} on edges {sorted(touched) or 'none'}")
            continue
        layers = "/".join(sorted(found))
        edges[touched.pop()][(re.sub(r"\[\d+\]$", "", name), layers)] += 1
    for edge in ("west", "north", "east", "south"):
        groups = edges.get(edge, {})
        print(f"  {edge:5} {sum(groups.values()):5} pins: "
              + ", ".join(f"{name} {count} ({layers})" for (name, layers), count in sorted(groups.items())))

    # Obstructions
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    blocked, _ = shapes(obs.group(1)) if obs else ({}, 0)
    routing = [layer for layer in ROUTING if layer in blocked]
    print(f"  obstructions on {', '.join(routing)}")
    if arguments.obstructed:
        wanted = arguments.obstructed.split(",")
        if routing != wanted:
            failures.append(f"obstructions on {', '.join(routing)}, expected {', '.join(wanted)}")
        whole = (0.0, 0.0, width, height)
        for layer in filter(None, arguments.whole.split(",")):
            if whole not in blocked.get(layer, []):
                failures.append(f"{layer} not obstructed over the whole block")

    # Supply
    if arguments.supply:
        bumps = 0
        for supply in ("VDD", "VSS"):
            if supply not in pins:
                failures.append(f"no {supply} pin")
                continue
            found, count = shapes(pins[supply])
            bumps += count
            print(f"  {supply}: " + ", ".join(f"{len(rects)} shapes on {layer}" for layer, rects in sorted(found.items())))
            for layer in arguments.supply.split(","):
                if not found.get(layer):
                    failures.append(f"{supply} has no shape on {layer}")
        if arguments.bumps is not None and bumps != arguments.bumps:
            failures.append(f"{bumps} bump pads, expected {arguments.bumps}")

    if failures:
        for failure in failures:
            print(f"  FAIL {failure}")
        sys.exit(1)
    print("  PASS")


if __name__ == "__main__":
    main()

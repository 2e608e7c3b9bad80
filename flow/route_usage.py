#!/usr/bin/env python3
"""Routing wire use of a routed nextpnr design, by unit, inside a box.

Usage: route_usage.py FLOORPLAN ROUTED.json [--box X0 Y0 X1 Y1] [--top N] [--hot PERCENT]

Without --box the box is the overlap of the left eye's and the shared
regions of the floorplan script. Every routed net's wires (ROUTING
attribute, "X<x>/Y<y>/<wire>") are counted where they lie inside the box and
charged to the unit of the net's driver. A unit is the instance path down
to the eye datapath's sub-units or the register file of one eye. The
second table counts the nets that leave their driver's unit, by the pair
of units, with their wires inside the box. A net without a driver, a wire
name that does not parse, a net with sinks and no routed wire (pad nets
aside) or a design without a routed wire fails.

With --hot the box is replaced by the busiest tiles of the whole device:
the given percentage of the tiles that carry routed wires, ranked by their
count of wires. The tables then count the wires in those tiles, and a last
table lists the nets with the most wires there, with their fanout and
driver.
"""
import argparse
import collections
import json
import re
import sys

WIRE = re.compile(r"^X(\d+)/Y(\d+)/")


class StandInContext:
    def __init__(self):
        self.cells = []
        self.regions = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        pass


def unit_of(cell):
    parts = cell.split(".")
    if parts[0] == "pad":
        return "pads"
    if parts[0] != "core" or len(parts) < 3:
        return "top" if parts[0] != "core" else "core"
    if parts[1] in ("eye_left", "eye_right"):
        return ".".join(parts[:3]) if len(parts) > 3 else ".".join(parts[:2])
    if parts[1] == "regs" and parts[2].startswith("eye["):
        return ".".join(parts[:3])
    return ".".join(parts[:2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("design")
    parser.add_argument("--box", type=int, nargs=4)
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--hot", type=float)
    args = parser.parse_args()

    if args.box:
        box = tuple(args.box)
    else:
        ctx = StandInContext()
        with open(args.floorplan) as f:
            exec(compile(f.read(), args.floorplan, "exec"), {"ctx": ctx})
        left, shared = ctx.regions["left_eye"], ctx.regions["shared"]
        box = (max(left[0], shared[0]), max(left[1], shared[1]),
               min(left[2], shared[2]), min(left[3], shared[3]))
    x0, y0, x1, y1 = box
    hot = None

    with open(args.design) as f:
        modules = json.load(f)["modules"]
    top = next(iter(modules.values()))
    cells, nets = top["cells"], top["netnames"]

    if args.hot is not None:
        tiles = collections.Counter()
        for net in nets.values():
            for wire in net.get("attributes", {}).get("ROUTING", "").split(";")[0::3]:
                m = WIRE.match(wire)
                if m:
                    tiles[(int(m.group(1)), int(m.group(2)))] += 1
        if not tiles:
            sys.exit(f"FAIL: {args.design} has no routed wire")
        ranked = sorted(tiles.values(), reverse=True)
        threshold = ranked[max(0, int(len(ranked) * args.hot / 100.0) - 1)]
        hot = {tile for tile, count in tiles.items() if count >= threshold}

    # driver and sinks of every bit
    driver, sinks = {}, collections.defaultdict(set)
    for name, port in top.get("ports", {}).items():
        for bit in port["bits"]:
            if not isinstance(bit, str):
                driver[bit] = "pad." + name
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            direction = cell.get("port_directions", {}).get(port, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output" and not driver.get(bit, "").startswith("pad."):
                    driver[bit] = name
                else:
                    sinks[bit].add(name)

    per_unit = collections.Counter()
    per_unit_nets = collections.Counter()
    per_pair = collections.Counter()
    per_pair_nets = collections.Counter()
    per_net = []
    routed = 0
    located = 0
    unrouted = []
    total_in_box = 0
    failures = []
    for name, net in nets.items():
        routing = net.get("attributes", {}).get("ROUTING")
        if not routing:
            continue
        routed += 1
        bits = [bit for bit in net["bits"] if not isinstance(bit, str)]
        source = driver.get(bits[0]) if bits else None
        if source is None:
            failures.append(f"{name}: no driver")
            continue
        inside = 0
        placed = 0
        fields = routing.split(";")
        for wire in fields[0::3]:
            if not wire:
                continue
            m = WIRE.match(wire)
            if m is None:
                if wire.startswith("G_") or "/" not in wire:
                    continue
                failures.append(f"{name}: wire {wire} does not parse")
                break
            x, y = int(m.group(1)), int(m.group(2))
            placed += 1
            if (x, y) in hot if hot is not None else (x0 <= x <= x1 and y0 <= y <= y1):
                inside += 1
        if placed == 0 and sinks[bits[0]] and not source.startswith("pad."):
            unrouted.append(name)
        located += placed
        source_unit = unit_of(source)
        sink_units = {unit_of(cell) for cell in sinks[bits[0]]}
        per_unit[source_unit] += inside
        if inside:
            per_unit_nets[source_unit] += 1
        for sink_unit in sink_units - {source_unit}:
            per_pair[(source_unit, sink_unit)] += inside
            per_pair_nets[(source_unit, sink_unit)] += 1
        total_in_box += inside
        per_net.append((inside, name, source_unit, len(sinks[bits[0]])))

    if routed == 0 or located == 0:
        failures.append("no net carries a routed wire")
    for name in unrouted[:5]:
        failures.append(f"{name}: not routed")
    if len(unrouted) > 5:
        failures.append(f"and {len(unrouted) - 5} more nets not routed")
    if failures:
        for line in failures[:20]:
            print("  " + line)
        sys.exit(f"FAIL: the routing of {args.design} could not be read")

    if hot is not None:
        print(f"busiest {args.hot:g}% of tiles ({len(hot)} tiles, {threshold} wires or more each): "
              f"{total_in_box} wires of {routed} routed nets")
    else:
        print(f"box X{x0}..{x1} Y{y0}..{y1}: {total_in_box} wires of {routed} routed nets")
    print()
    print(f"{'driving unit':32s} {'wires':>8s} {'share':>6s} {'nets':>6s}")
    for unit, count in per_unit.most_common():
        if count:
            print(f"{unit:32s} {count:8d} {100.0 * count / total_in_box:5.1f}% {per_unit_nets[unit]:6d}")
    print()
    print(f"{'from unit':28s} {'to unit':28s} {'nets':>6s} {'wires in box':>12s}")
    for pair, count in sorted(per_pair.items(), key=lambda item: -item[1])[:args.top]:
        print(f"{pair[0]:28s} {pair[1]:28s} {per_pair_nets[pair]:6d} {count:12d}")
    print()
    print(f"{'net':60s} {'driver unit':24s} {'sinks':>6s} {'wires in box':>12s}")
    for inside, name, unit, fanout in sorted(per_net, reverse=True)[:args.top]:
        print(f"{name[:60]:60s} {unit:24s} {fanout:6d} {inside:12d}")


if __name__ == "__main__":
    main()

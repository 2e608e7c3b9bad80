#!/usr/bin/env python3
"""Nets that tie the two eyes together, each with the reason that it is shared.

Usage: cross_eye_nets.py REASONS DESIGN

DESIGN is a netlist in JSON: the synthesized or packed netlist, a design
that nextpnr wrote after placement or routing, or the file that
flow/placement_dump.py writes. A cell belongs to an eye by its name: the
left eye's datapath, register file and frame operands (core.eye_left.,
core.regs.eye[0]., core.setup.operands_left.) and the right eye's (the same
with right and [1]). A net ties the eyes together when its driver and sinks
include cells of both eyes. Nets of the clock networks are left out.

REASONS is a tab-separated file of a regular expression and the reason
that the net is shared, which names the section of the Display bridge
specification that shares it. An expression matches the net name, or with
the prefix driver: the name of the net's driving cell, or with the prefix
cone: every cell at the end of the driving LUT's fan-in cone (the first
cell that is not a LUT on each path back), so that logic built from
shared registers alone matches whichever eye synthesis named it after.
Each net takes the
first expression that it matches. The report lists every reason with its count of nets and
examples. A net that matches no expression is per-eye logic that synthesis
merged across the eyes or a shared signal without a stated reason, and
fails the check; so do a design without nets and a reason line that does
not parse.
"""
import collections
import json
import re
import sys

CLOCK_DRIVERS = {"DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF"}
COMBINATIONAL = {"LUT4", "TRELLIS_COMB"}
LEFT = ("core.eye_left.", "core.regs.eye[0].", "core.setup.operands_left.")
RIGHT = ("core.eye_right.", "core.regs.eye[1].", "core.setup.operands_right.")


def eye_of(cell):
    if cell.startswith(LEFT):
        return "left"
    if cell.startswith(RIGHT):
        return "right"
    return None


def load(path):
    """Nets as name -> (driver cell, [sink cells]) and cell types."""
    with open(path) as handle:
        data = json.load(handle)
    if "cells" in data and "nets" in data:
        types = {name: value[2] for name, value in data["cells"].items()}
        return {name: (value[0], value[1]) for name, value in data["nets"].items()}, types

    modules = data["modules"]
    tops = [m for m in modules.values() if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
    top = tops[0] if len(tops) == 1 else max(modules.values(), key=lambda m: len(m.get("cells", {})))
    names = {}
    for name, net in top.get("netnames", {}).items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                # the shortest public name of a bit names its net
                index = net["bits"].index(bit)
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if bit not in names or (names[bit].startswith("$") and not label.startswith("$")) or (
                        names[bit].startswith("$") == label.startswith("$") and len(label) < len(names[bit])):
                    names[bit] = label
    types, driver, sinks = {}, {}, collections.defaultdict(list)
    for name, cell in top["cells"].items():
        types[name] = cell["type"]
        for port, bits in cell.get("connections", {}).items():
            direction = cell.get("port_directions", {}).get(port, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = name
                else:
                    sinks[bit].append(name)
    nets = {}
    for bit in set(driver) | set(sinks):
        nets[names.get(bit, f"$bit{bit}")] = (driver.get(bit, ""), sinks.get(bit, []))
    return nets, types


def read_reasons(path):
    reasons = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                sys.exit(f"FAIL: {path} line {number} is not a pattern and a reason separated by one tab")
            kind = next((k for k in ("driver", "cone") if fields[0].startswith(k + ":")), "net")
            try:
                reasons.append((re.compile(fields[0][len(kind) + 1:] if kind != "net" else fields[0]), kind,
                                fields[1]))
            except re.error as error:
                sys.exit(f"FAIL: {path} line {number}: {error}")
    if not reasons:
        sys.exit(f"FAIL: {path} holds no reason")
    return reasons


def cone_leaves(cell, inputs, types, limit=64):
    """Cells at the end of the LUT4 fan-in cone of cell, or None past the limit."""
    leaves, seen, stack = set(), set(), [cell]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            return None
        if types.get(current) in COMBINATIONAL:
            stack.extend(inputs.get(current, []))
        else:
            leaves.add(current)
    return leaves


def family(net):
    """A net's name without its bit index, for the examples."""
    return re.sub(r"\[\d+\]$", "", net)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reasons = read_reasons(sys.argv[1])
    nets, types = load(sys.argv[2])
    if not nets:
        sys.exit(f"FAIL: {sys.argv[2]} has no nets")
    for side, prefixes in (("left", LEFT), ("right", RIGHT)):
        if not any(cell.startswith(prefixes) for cell in types):
            sys.exit(f"FAIL: {sys.argv[2]} has no cell of the {side} eye")

    inputs = collections.defaultdict(list)
    for driver, sinks in nets.values():
        if driver:
            for sink in sinks:
                inputs[sink].append(driver)

    def matches(pattern, kind, name, driver):
        if kind == "net":
            return pattern.search(name)
        if kind == "driver":
            return pattern.search(driver)
        leaves = cone_leaves(driver, inputs, types) if types.get(driver) in COMBINATIONAL else None
        return bool(leaves) and all(pattern.search(leaf) for leaf in leaves)

    matched = collections.defaultdict(list)
    unmatched = []
    for name, (driver, sinks) in sorted(nets.items()):
        if driver and types.get(driver) in CLOCK_DRIVERS:
            continue
        eyes = {eye_of(cell) for cell in [driver] + list(sinks) if cell}
        if not {"left", "right"} <= eyes:
            continue
        for pattern, kind, reason in reasons:
            if matches(pattern, kind, name, driver):
                matched[reason].append(name)
                break
        else:
            unmatched.append((name, driver, len(sinks)))

    total = sum(len(v) for v in matched.values()) + len(unmatched)
    print(f"{total} nets with cells of both eyes in {sys.argv[2]}")
    print()
    for reason in dict.fromkeys(reason for _, _, reason in reasons):
        found = matched.get(reason, [])
        if not found:
            continue
        families = sorted({family(n) for n in found})
        print(f"{len(found):5d}  {reason}")
        print("       " + ", ".join(families[:6]) + (f", and {len(families) - 6} more" if len(families) > 6 else ""))
    if unmatched:
        print()
        print(f"FAIL: {len(unmatched)} nets tie the eyes together without a reason:")
        for name, driver, count in unmatched[:60]:
            print(f"  {name}  (driver {driver or 'none'}, {count} sinks)")
        if len(unmatched) > 60:
            print(f"  and {len(unmatched) - 60} more")
        sys.exit(1)
    print()
    print("PASS: every net that ties the eyes together has its reason")


if __name__ == "__main__":
    main()

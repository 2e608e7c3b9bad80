#!/usr/bin/env python3
"""Check a placed or routed nextpnr design against the floorplan.

Usage: check_regions.py FLOORPLAN DESIGN.json

The floorplan script (flow/floorplan.py) is run against the design's own
cell names with a stand-in for nextpnr's context, so the regions and the
cell-to-region rules are read from the committed script itself. Every cell
that the script constrains must sit on a bel (NEXTPNR_BEL attribute,
"X<x>/Y<y>/<bel>") inside its region's rectangle. A cell without a bel, a
bel name that does not parse, a region that the script never made or a
script that constrains no cell fails the check. The stand-in has no nets,
so the carry-chain heads that the script constrains by following their
chains are not checked; every named cell is.
"""
import json
import re
import sys


class Region:
    def __init__(self, name, x0, y0, x1, y1):
        self.name, self.x0, self.y0, self.x1, self.y1 = name, x0, y0, x1, y1

    def holds(self, x, y):
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1


class StandInContext:
    """The part of nextpnr's context that the floorplan script uses."""

    def __init__(self, cell_names):
        self.cells = [(name, None) for name in cell_names]
        self.regions = {}
        self.rule = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = Region(name, x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        self.rule[cell] = region


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    floorplan, design = sys.argv[1:]
    with open(design) as f:
        top = json.load(f)["modules"]
    if len(top) != 1:
        sys.exit(f"FAIL: expected one module in {design}, found {len(top)}")
    cells = next(iter(top.values()))["cells"]
    ctx = StandInContext(sorted(cells))
    with open(floorplan) as f:
        exec(compile(f.read(), floorplan, "exec"), {"ctx": ctx})
    if not ctx.rule:
        sys.exit("FAIL: the floorplan constrains no cell")

    bel = re.compile(r"^X(\d+)/Y(\d+)/\S+$")
    failures = []
    count = {}
    for name, region_name in sorted(ctx.rule.items()):
        region = ctx.regions.get(region_name)
        if region is None:
            failures.append(f"{name}: region {region_name} was never made")
            continue
        where = cells[name].get("attributes", {}).get("NEXTPNR_BEL")
        if where is None:
            failures.append(f"{name}: not placed")
            continue
        m = bel.match(where)
        if m is None:
            failures.append(f"{name}: bel {where} does not parse")
            continue
        x, y = int(m.group(1)), int(m.group(2))
        if not region.holds(x, y):
            failures.append(f"{name}: at X{x}/Y{y}, outside {region_name} "
                            f"(X{region.x0}..{region.x1}, Y{region.y0}..{region.y1})")
        count[region_name] = count.get(region_name, 0) + 1

    for region_name in sorted(count):
        print(f"  {region_name:10s} {count[region_name]:6d} cells checked")
    for line in failures[:20]:
        print("  " + line)
    if failures:
        print(f"FAIL: {len(failures)} of {len(ctx.rule)} constrained cells break the floorplan")
        sys.exit(1)
    print(f"PASS: all {len(ctx.rule)} constrained cells inside their regions")


if __name__ == "__main__":
    main()

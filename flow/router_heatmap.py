#!/usr/bin/env python3
"""Overuse of nextpnr's router2 after one iteration, by unit, net and region.

Usage: router_heatmap.py FLOORPLAN ITERATION DIR [DIR ...] [--top N]

Each DIR holds one seed's run of nextpnr with --router router2
--router2-heatmap DIR/heat and the placement that flow/placement_dump.py
wrote before routing (DIR/placement.json), with its log in DIR/pnr.log.
router2 writes, after every iteration, the overused wires by tile
(heat_congestion_by_coordinate_N.csv, one line per column x, one field per
row y) and by net (heat_congestion_by_net_N.csv, net name and the count of
overused wires that it holds). The tables give, for every DIR side by side:
the iteration's overused wires and overuse from the log, the overuse of
each part of the floorplan (named by the overlapping regions that hold it), the overuse by driving unit (the sum of the per-net
counts), the nets that hold the most overused wires with their driving
unit, fanout and bounding box, and for every pair of DIRs the share of
each one's busiest 1% of tiles and of its 50 most congested nets that the
other shares. A missing file, a net without a driver in the placement, a
line that does not parse or an iteration missing from the log fails.
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from congestion_map import eye_of, regions_of  # noqa: E402
from route_usage import unit_of  # noqa: E402

ITERATION = re.compile(r"iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)")


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_run(directory, iteration):
    directory = Path(directory)
    for name in ("pnr.log", "placement.json", f"heat_congestion_by_coordinate_{iteration}.csv",
                 f"heat_congestion_by_net_{iteration}.csv"):
        if not (directory / name).is_file():
            fail(f"{directory}: {name} is missing")

    figures = None
    for line in (directory / "pnr.log").read_text().splitlines():
        match = ITERATION.search(line)
        if match and int(match.group(1)) == iteration:
            figures = tuple(int(value) for value in match.groups()[1:])
    if figures is None:
        fail(f"{directory}: iteration {iteration} is not in pnr.log")

    tiles = {}
    lines = (directory / f"heat_congestion_by_coordinate_{iteration}.csv").read_text().splitlines()
    for x, line in enumerate(lines):
        fields = line.rstrip(",").split(",")
        for y, field in enumerate(fields):
            if not field.lstrip("-").isdigit():
                fail(f"{directory}: coordinate map line {x + 1} field {y + 1} '{field}' does not parse")
            if int(field) > 0:
                tiles[(x, y)] = int(field)

    by_net = {}
    for number, line in enumerate((directory / f"heat_congestion_by_net_{iteration}.csv").read_text().splitlines()):
        name, _, count = line.rpartition(",")
        if not name or not count.isdigit():
            fail(f"{directory}: net map line {number + 1} does not parse")
        by_net[name] = int(count)

    with open(directory / "placement.json") as handle:
        placement = json.load(handle)
    return figures, tiles, by_net, placement


def region_of(regions, x, y):
    """The regions that hold a tile, joined by '+', as the regions overlap."""
    inside = [name for name in ("left_eye", "right_eye", "shared")
              if regions[name][0] <= x <= regions[name][2] and regions[name][1] <= y <= regions[name][3]]
    return "+".join(inside) or "outside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("iteration", type=int)
    parser.add_argument("dirs", nargs="+")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    regions = regions_of(args.floorplan)
    names = [Path(d).name for d in args.dirs]
    runs = [read_run(d, args.iteration) for d in args.dirs]

    print(f"router2 overuse after iteration {args.iteration}")
    print()
    print("%-24s" % "" + "".join("%14s" % n for n in names))
    for label, index in (("overused wires", 2), ("overuse", 3), ("wires", 1)):
        print("%-24s" % label + "".join("%14d" % run[0][index - 1] for run in runs))
    print()

    # overuse of each part of the floorplan, named by the regions that hold it
    print("overuse by floorplan part (sum over tiles; the regions overlap)")
    parts = sorted({region_of(regions, x, y) for x in range(128) for y in range(96)})
    for region in parts:
        sums = []
        for _, tiles, _, _ in runs:
            sums.append(sum(v for (x, y), v in tiles.items() if region_of(regions, x, y) == region))
        print("%-24s" % region + "".join("%14d" % s for s in sums))
    print()

    # overuse by driving unit, and the nets with the most overused wires
    unit_rows = []
    tops = []
    for directory, (_, _, by_net, placement) in zip(args.dirs, runs):
        nets, cells = placement["nets"], placement["cells"]
        units = collections.Counter()
        for name, count in by_net.items():
            if name not in nets:
                fail(f"{directory}: net {name} of the heatmap is not in the placement")
            driver = nets[name][0]
            units[unit_of(driver) if driver else "undriven"] += count
        unit_rows.append(units)
        tops.append(sorted(by_net.items(), key=lambda item: -item[1]))

    total = [sum(u.values()) for u in unit_rows]
    every_unit = sorted(set().union(*unit_rows), key=lambda u: -sum(r[u] for r in unit_rows))
    print("overuse by driving unit (sum over nets of the overused wires each holds; share of the seed's sum)")
    for unit in every_unit:
        print("%-32s" % unit + "".join("%9d %5.1f%%" % (r[unit], 100.0 * r[unit] / max(t, 1))
                                        for r, t in zip(unit_rows, total)))
    print()

    for directory, name, top, (_, _, _, placement) in zip(args.dirs, names, tops, runs):
        nets, cells = placement["nets"], placement["cells"]
        print(f"{name}: nets holding the most overused wires")
        print("%-64s %-24s %6s %6s  %-17s %s" % ("net", "driver unit", "wires", "sinks", "box x0,y0-x1,y1", "eyes"))
        for net, count in top[:args.top]:
            driver, sinks = nets[net]
            points = [cells[c][:2] for c in [driver] + sinks if c in cells]
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            eyes = sorted({e for e in [eye_of(driver)] + [eye_of(s) for s in sinks] if e})
            print("%-64s %-24s %6d %6d  %3d,%2d-%3d,%2d  %s" % (
                net[:64], unit_of(driver) if driver else "undriven", count, len(sinks),
                min(xs), min(ys), max(xs), max(ys), "+".join(eyes) or "-"))
        print()

    # agreement between the seeds: busiest 1% of tiles and 50 most congested nets
    hot_sets, net_sets = [], []
    for _, tiles, by_net, _ in runs:
        ranked = sorted(tiles.items(), key=lambda item: -item[1])
        count = max(1, len(ranked) // 100)
        hot_sets.append({tile for tile, _ in ranked[:count]})
        net_sets.append({net for net, _ in sorted(by_net.items(), key=lambda item: -item[1])[:50]})
    print("share of the row seed's busiest 1% of overused tiles / 50 most congested nets found in the column seed's")
    print("%-14s" % "" + "".join("%16s" % n for n in names))
    for i, name in enumerate(names):
        cells_out = []
        for j in range(len(names)):
            tiles_share = 100.0 * len(hot_sets[i] & hot_sets[j]) / max(len(hot_sets[i]), 1)
            nets_share = 100.0 * len(net_sets[i] & net_sets[j]) / max(len(net_sets[i]), 1)
            cells_out.append("%7.0f%% /%4.0f%%" % (tiles_share, nets_share))
        print("%-14s" % name + "".join("%16s" % c for c in cells_out))
    for i, name in enumerate(names):
        region_count = collections.Counter(region_of(regions, x, y) for x, y in hot_sets[i])
        print(f"{name}: busiest 1% tiles ({len(hot_sets[i])}) by region: "
              + ", ".join(f"{r} {c}" for r, c in sorted(region_count.items())))


if __name__ == "__main__":
    main()

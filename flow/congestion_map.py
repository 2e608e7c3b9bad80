#!/usr/bin/env python3
"""Wire demand of placed nextpnr designs, by unit and by region.

Usage: congestion_map.py FLOORPLAN DESIGN [DESIGN ...] [--box X0 Y0 X1 Y1]

A design is either the file that flow/placement_dump.py writes before
routing or a JSON that nextpnr wrote after placement or routing. For every
net the half-perimeter of its pins' bounding box (HPWL, in tiles) is charged
to the unit of its driver, and its rectangular uniform wire density (RUDY,
(w + h) / (w * h) over a box of w by h tiles) is spread over the box. The
tables give, for each design side by side: the HPWL of every driving unit,
the RUDY demand inside the box by driving unit, the demand of each region
of the floorplan, the tiles whose demand exceeds --hot (150) with the share
of each driving unit in their demand, the cells of every unit inside the
box, and the nets with pins in both eyes by driving unit. Nets of the clock
networks (driven by a DCCA, PLL, divider or edge clock buffer) and
nets with fewer than two placed pins are left out. Without --box the box is
the shared region. A cell without a location, a design without nets or a
floorplan without its three regions fails.
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from route_usage import StandInContext, unit_of  # noqa: E402

BEL = re.compile(r"^X(\d+)/Y(\d+)/")
CLOCK_DRIVERS = {"DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF"}
WIDTH, HEIGHT = 128, 96


def load(path):
    with open(path) as handle:
        data = json.load(handle)
    if "cells" in data and "nets" in data:
        cells = {name: (value[0], value[1], value[2]) for name, value in data["cells"].items()}
        nets = {name: (value[0], value[1]) for name, value in data["nets"].items()}
        return cells, nets

    top = next(iter(data["modules"].values()))
    cells, driver, sinks = {}, {}, collections.defaultdict(list)
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel or "")
        if match is None:
            sys.exit(f"FAIL: {path}: cell {name} has no location")
        cells[name] = (int(match.group(1)), int(match.group(2)), cell["type"])
        for port, bits in cell.get("connections", {}).items():
            direction = cell.get("port_directions", {}).get(port, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = name
                else:
                    sinks[bit].append(name)
    nets = {str(bit): (name, sinks[bit]) for bit, name in driver.items()}
    return cells, nets


def regions_of(floorplan):
    ctx = StandInContext()
    with open(floorplan) as handle:
        exec(compile(handle.read(), floorplan, "exec"), {"ctx": ctx})
    for name in ("left_eye", "right_eye", "shared"):
        if name not in ctx.regions:
            sys.exit(f"FAIL: {floorplan} has no region {name}")
    return ctx.regions


def eye_of(cell):
    if cell.startswith(("core.eye_left.", "core.regs.eye[0].", "core.setup.operands_left.")):
        return "left"
    if cell.startswith(("core.eye_right.", "core.regs.eye[1].", "core.setup.operands_right.")):
        return "right"
    return None


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def measure(path, box, hot):
    cells, nets = load(path)
    if not nets:
        sys.exit(f"FAIL: {path} has no nets")

    hpwl = collections.Counter()
    hpwl_total = 0
    box_demand = collections.Counter()
    boxes = []
    both_eyes = collections.Counter()
    # difference array of the RUDY map
    density = [[0.0] * (WIDTH + 1) for _ in range(HEIGHT + 1)]
    for driver, sinks in nets.values():
        if driver not in cells or cells[driver][2] in CLOCK_DRIVERS:
            continue
        points = [cells[driver][:2]] + [cells[sink][:2] for sink in sinks if sink in cells]
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        length = (x1 - x0) + (y1 - y0)
        unit = unit_of(driver)
        if {eye_of(driver)} | {eye_of(sink) for sink in sinks} >= {"left", "right"}:
            both_eyes[unit] += 1
        hpwl[unit] += length
        hpwl_total += length

        width, height = x1 - x0 + 1, y1 - y0 + 1
        demand = (width + height) / (width * height)
        boxes.append((unit, demand, x0, y0, x1, y1))
        density[y0][x0] += demand
        density[y0][x1 + 1] -= demand
        density[y1 + 1][x0] -= demand
        density[y1 + 1][x1 + 1] += demand
        overlap_x = min(x1, box[2]) - max(x0, box[0]) + 1
        overlap_y = min(y1, box[3]) - max(y0, box[1]) + 1
        if overlap_x > 0 and overlap_y > 0:
            box_demand[unit] += demand * overlap_x * overlap_y

    for y in range(HEIGHT + 1):
        for x in range(1, WIDTH + 1):
            density[y][x] += density[y][x - 1]
    for y in range(1, HEIGHT + 1):
        for x in range(WIDTH + 1):
            density[y][x] += density[y - 1][x]

    # count of hot tiles in any rectangle, from a summed-area table
    hot_sum = [[0] * (WIDTH + 1) for _ in range(HEIGHT + 1)]
    for y in range(HEIGHT):
        for x in range(WIDTH):
            hot_sum[y + 1][x + 1] = (hot_sum[y][x + 1] + hot_sum[y + 1][x] - hot_sum[y][x]
                                     + (density[y][x] > hot))
    hot_demand = collections.Counter()
    for unit, demand, x0, y0, x1, y1 in boxes:
        count = hot_sum[y1 + 1][x1 + 1] - hot_sum[y0][x1 + 1] - hot_sum[y1 + 1][x0] + hot_sum[y0][x0]
        if count:
            hot_demand[unit] += demand * count
    hot_tiles = hot_sum[HEIGHT][WIDTH]

    box_cells = collections.Counter()
    for name, (x, y, kind) in cells.items():
        if inside(box, x, y) and kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            box_cells[unit_of(name)] += 1
    return hpwl, hpwl_total, box_demand, density, box_cells, hot_tiles, hot_demand, both_eyes


def region_summary(density, area):
    values = sorted(density[y][x] for y in range(area[1], area[3] + 1) for x in range(area[0], area[2] + 1))
    return sum(values) / len(values), values[int(0.99 * (len(values) - 1))], values[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("designs", nargs="+")
    parser.add_argument("--box", type=int, nargs=4)
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--hot", type=float, default=150.0)
    args = parser.parse_args()

    regions = regions_of(args.floorplan)
    box = tuple(args.box) if args.box else regions["shared"]
    left, right, shared = regions["left_eye"], regions["right_eye"], regions["shared"]
    areas = {
        "left eye only": (left[0], left[1], right[0] - 1, left[3]),
        "eye overlap": (right[0], max(left[1], shared[3] + 1), left[2], left[3]),
        "shared": shared,
        "right eye only": (left[2] + 1, right[1], right[2], right[3]),
        "box": box,
    }

    results = [measure(path, box, args.hot) for path in args.designs]
    names = [Path(path).parent.name or path for path in args.designs]
    column = "".join(f" {name[:12]:>12s}" for name in names)

    print(f"HPWL by driving unit (tiles){'':4s}{column}")
    units = sorted({unit for result in results for unit in result[0]}, key=lambda unit: -results[0][0][unit])
    for unit in units[:args.top]:
        print(f"{unit:32s}" + "".join(f" {result[0][unit]:12d}" for result in results))
    print(f"{'total':32s}" + "".join(f" {result[1]:12d}" for result in results))

    print()
    print(f"RUDY demand in X{box[0]}..{box[2]} Y{box[1]}..{box[3]} by driving unit{column}")
    units = sorted({unit for result in results for unit in result[2]}, key=lambda unit: -results[0][2][unit])
    for unit in units[:args.top]:
        print(f"{unit:32s}" + "".join(f" {result[2][unit]:12.0f}" for result in results))
    print(f"{'total':32s}" + "".join(f" {sum(result[2].values()):12.0f}" for result in results))

    print()
    print(f"RUDY per tile, mean / 99th percentile / peak{column}")
    for label, area in areas.items():
        row = ""
        for result in results:
            mean, high, peak = region_summary(result[3], area)
            row += f" {mean:4.1f}/{high:3.1f}/{peak:3.0f}".rjust(13)
        print(f"{label + ' X%d..%d Y%d..%d' % (area[0], area[2], area[1], area[3]):32s}{row}")

    print()
    print(f"tiles over {args.hot:g}{'':18s}" + "".join(f" {result[5]:12d}" for result in results))
    print(f"share of their demand by driving unit{column}")
    units = sorted({unit for result in results for unit in result[6]}, key=lambda unit: -results[0][6][unit])
    for unit in units[:args.top]:
        row = ""
        for result in results:
            total = sum(result[6].values())
            row += f" {100.0 * result[6][unit] / total if total else 0.0:11.1f}%"
        print(f"{unit:32s}{row}")

    print()
    print(f"logic cells in X{box[0]}..{box[2]} Y{box[1]}..{box[3]} by unit{column}")
    units = sorted({unit for result in results for unit in result[4]}, key=lambda unit: -results[0][4][unit])
    for unit in units[:args.top]:
        print(f"{unit:32s}" + "".join(f" {result[4][unit]:12d}" for result in results))


    print()
    print(f"nets with pins in both eyes by driving unit{column}")
    units = sorted({unit for result in results for unit in result[7]}, key=lambda unit: -results[0][7][unit])
    for unit in units[:args.top]:
        print(f"{unit:32s}" + "".join(f" {result[7][unit]:12d}" for result in results))
    print(f"{'total':32s}" + "".join(f" {sum(result[7].values()):12d}" for result in results))


if __name__ == "__main__":
    main()

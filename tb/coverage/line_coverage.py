#!/usr/bin/env python3
"""Line coverage per RTL file from an lcov file written by verilator_coverage."""

import argparse
import os
import sys


def read_info(path):
    files = {}
    current = None
    with open(path) as info:
        for number, line in enumerate(info, 1):
            line = line.strip()
            if line.startswith("SF:"):
                current = files.setdefault(os.path.realpath(line[3:]), {})
            elif line.startswith("DA:"):
                fields = line[3:].split(",")
                if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise ValueError(f"{path}:{number}: cannot parse '{line}'")
                row = int(fields[0])
                current[row] = max(current.get(row, 0), int(fields[1]))
            elif line == "end_of_record":
                current = None
            elif line and not line.startswith(("TN:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN", "FNDA:")):
                raise ValueError(f"{path}:{number}: unknown record '{line}'")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", help="lcov file from verilator_coverage --write-info")
    parser.add_argument("--sources", required=True, help="folder whose files are counted")
    parser.add_argument("--bar", type=float, default=90.0, help="minimum total line coverage in percent")
    parser.add_argument("--uncovered", help="file to list the uncovered lines in")
    arguments = parser.parse_args()

    try:
        files = read_info(arguments.info)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2

    folder = os.path.realpath(arguments.sources) + os.sep
    selected = {path: rows for path, rows in files.items() if path.startswith(folder) and rows}
    if not selected:
        print(f"FAIL: no line of {arguments.sources} in {arguments.info}")
        return 2

    total_lines = 0
    total_hit = 0
    missed = []
    print(f"{'file':<40} {'lines':>6} {'hit':>6} {'cover':>7}")
    for path in sorted(selected):
        rows = selected[path]
        # a line counts as covered when its DA count is above zero
        hit = sum(1 for count in rows.values() if count > 0)
        total_lines += len(rows)
        total_hit += hit
        name = os.path.relpath(path, os.path.dirname(folder.rstrip(os.sep)))
        print(f"{name:<40} {len(rows):>6} {hit:>6} {100.0 * hit / len(rows):>6.1f}%")
        missed += [f"{name}:{row}" for row in sorted(rows) if rows[row] == 0]

    percent = 100.0 * total_hit / total_lines
    print(f"{'total':<40} {total_lines:>6} {total_hit:>6} {percent:>6.1f}%")

    if arguments.uncovered:
        with open(arguments.uncovered, "w") as listing:
            listing.write("\n".join(missed) + "\n")

    if percent < arguments.bar:
        print(f"FAIL: line coverage {percent:.1f}% is below {arguments.bar:.0f}%")
        return 1
    print(f"pass: line coverage {percent:.1f}%, bar {arguments.bar:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

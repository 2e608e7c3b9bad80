#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import subprocess
import sys
import tempfile
from decimal import Decimal

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEVICE = "--85k --package CABGA756 --speed 8"

# clock constraints that the specification's clock table fixes, in MHz: the
# fastest rates, oscillator tolerance included, rounded up in the fourth
# decimal. A constraint must carry the same four-decimal figure.
CLOCKS = {
    "osc_clk": "25.0013",
    "cascade_clk": "10.6170",
    "rx_l_clk_p": "69.7170",
    "rx_r_clk_p": "69.7170",
    "rx_l_clk": "69.7170",
    "rx_r_clk": "69.7170",
    "rx_l_eclk": "244.0092",
    "rx_r_eclk": "244.0092",
    "tx_eclk": "249.4988",
    "pix_clk": "71.2854",
    "spi_sck": "25.0000",
}

FREQUENCY = re.compile(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ')


def frequency_problems(text):
    """Each clock of the table must be constrained exactly once, to its figure."""
    problems = []
    found = {}
    for _, name, value in FREQUENCY.findall(text):
        found.setdefault(name, []).append(value)
    for name, wanted in CLOCKS.items():
        values = found.get(name, [])
        if not values:
            problems.append("no FREQUENCY constraint for %s" % name)
        elif len(values) > 1:
            problems.append("%s has %d FREQUENCY constraints" % (name, len(values)))
        elif Decimal(values[0]) != Decimal(wanted):
            problems.append("%s constrained to %s MHz, specification %s MHz" % (name, values[0], wanted))
    return problems


def main():
    parser = argparse.ArgumentParser(description="holds the constraints and device flags to the specification")
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "bridge.lpf"),
                        help="constraint file to check (default: the committed one)")
    args = parser.parse_args()
    problems = []

    # the committed constraints are exactly what the pin plan generator writes
    with tempfile.TemporaryDirectory() as scratch:
        lpf = os.path.join(scratch, "bridge.lpf")
        rst = os.path.join(scratch, "pin_plan.rst")
        result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "pinplan.py"),
                                 "--lpf", lpf, "--rst", rst], cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            problems.append("pinplan.py failed: " + result.stderr.strip())
        else:
            if not filecmp.cmp(lpf, args.lpf, shallow=False):
                shown = os.path.relpath(args.lpf, ROOT)
                problems.append("%s differs from the generator's output" % (args.lpf if shown.startswith("..") else shown))
            if not filecmp.cmp(rst, os.path.join(ROOT, "doc", "pin_plan.rst"), shallow=False):
                problems.append("doc/pin_plan.rst differs from the generator's output")

    # clock frequencies
    with open(args.lpf) as handle:
        problems += frequency_problems(handle.read())

    # device flags of the flow
    with open(os.path.join(ROOT, "Makefile")) as handle:
        makefile = handle.read()
    match = re.search(r"^DEVICE := (.*)$", makefile, re.M)
    if not match:
        problems.append("Makefile has no DEVICE setting")
    elif match.group(1).strip() != DEVICE:
        problems.append("Makefile DEVICE is '%s', expected '%s'" % (match.group(1).strip(), DEVICE))

    for problem in problems:
        print("check_setup: " + problem)
    print("check_setup: %s" % ("failed" if problems else "constraints and device settings agree"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

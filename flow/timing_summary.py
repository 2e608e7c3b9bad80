#!/usr/bin/env python3
"""Summarize nextpnr-ecp5 timing, hold and utilization from its report JSON, SDF and log.

Each RUN is a directory holding pnr.log, report.json (written with
--detailed-timing-report) and routed.sdf. With several runs, the first is the
committed seed: the exit status is 0 only when it passes and at least one of
the others passes too.
"""

import argparse
import json
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

UTILIZATION = ["TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL"]

MAX_FREQUENCY = re.compile(
    r"^(?:Info|ERROR): Max frequency for clock\s+'(?P<clock>[^']+)': (?P<achieved>[0-9.]+) MHz "
    r"\((?P<status>PASS|FAIL) at (?P<constraint>[0-9.]+) MHz\)$")
CLOCK_PATH = re.compile(r"^Info: Critical path report for clock '(?P<clock>[^']+)' \((?:posedge|negedge) -> (?:posedge|negedge)\):$")
CROSS_PATH = re.compile(r"^Info: Critical path report for cross-domain path '(?P<start>[^']+)' -> '(?P<end>[^']+)':$")
PATH_HEADER = re.compile(r"^Info:\s+type\s+curr\s+total\s+name$")
PATH_ARC = re.compile(r"^Info:\s+(?P<type>[a-z-]+)\s+(?P<curr>-?[0-9.]+)\s+(?P<total>-?[0-9.]+) (?:Source|Net) \S.*$")
PATH_SINK = re.compile(r"^Info:\s+Sink \S+$")
PATH_DEFINED = re.compile(r"^Info:\s+Defined in:$")
PATH_SOURCE = re.compile(r"^Info:\s{20,}\S+$")
PATH_TOTAL = re.compile(r"^Info: (?P<logic>[0-9.]+) ns logic, (?P<routing>[0-9.]+) ns routing$")
HOLD_COUNT = re.compile(r"^Info: (?P<count>[0-9]+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_VIOLATION = re.compile(
    r"^(?:ERROR|Warning): Hold/min time violation for (?:clock '(?P<clock>[^']+)'|path '(?P<start>[^']+)' -> '(?P<end>[^']+)'):$")
LUT_TOTAL = re.compile(r"^Info:\s+Total LUT4s:\s+(?P<used>[0-9]+)/\s*(?P<available>[0-9]+)\s+[0-9]+%$")
DEVICE_HEADER = "Info: Device utilisation:"
DEVICE_LINE = re.compile(r"^Info:\s+(?P<type>[A-Z0-9_]+):\s+(?P<used>[0-9]+)/\s*(?P<available>[0-9]+)\s+[0-9]+%$")
OVERRIDE = re.compile(r"^Warning:\s+Overriding derived constraint")
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(?P<name>\S*)\)\s*$")
SDF_HOLD = re.compile(r"^\s*\(SETUPHOLD \((?:posedge|negedge) (?P<port>\S+)\) \((?:posedge|negedge) \S+\) "
                      r"\((?P<setup>[-0-9:]+)\) \((?P<hold>[-0-9:]+)\)\)\s*$")


class SummaryError(Exception):
    pass


@dataclass
class Run:
    name: str
    clocks: dict = field(default_factory=dict)
    cross: list = field(default_factory=list)
    hold_count: int = 0
    hold_clocks: set = field(default_factory=set)
    hold_slack: dict = field(default_factory=dict)
    utilization: dict = field(default_factory=dict)
    errors: list = field(default_factory=list)
    warnings: list = field(default_factory=list)

    @property
    def passed(self):
        return (not self.errors and not self.warnings and self.hold_count == 0
                and all(clock["status"] == "PASS" for clock in self.clocks.values())
                and all(slack >= 0.0 for slack in self.hold_slack.values()))


def read_path(lines, index, where):
    """Consume one path report starting after its title line; return the next index."""
    in_definition = False
    while index < len(lines):
        line = lines[index]
        index += 1
        if PATH_TOTAL.match(line):
            return index
        if PATH_HEADER.match(line) or PATH_ARC.match(line) or PATH_SINK.match(line):
            in_definition = False
            continue
        if PATH_DEFINED.match(line):
            in_definition = True
            continue
        if in_definition and PATH_SOURCE.match(line):
            continue
        raise SummaryError(f"{where}: unparsed line {index} in a path report: {line!r}")
    raise SummaryError(f"{where}: path report ends without its logic and routing total")


def parse_log(run, path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SummaryError(f"cannot read {path}: {error}")

    route_end = max((i for i, line in enumerate(lines) if line == "Info: Routing complete."), default=None)
    if route_end is None:
        raise SummaryError(f"{path}: no completed routing")
    lut_lines = [line for line in lines if "Total LUT4s:" in line]
    if len(lut_lines) != 1 or not LUT_TOTAL.match(lut_lines[0]):
        raise SummaryError(f"{path}: missing or unparsed LUT4 total")
    match = LUT_TOTAL.match(lut_lines[0])
    run.utilization["LUT4"] = (int(match["used"]), int(match["available"]))

    if DEVICE_HEADER not in lines:
        raise SummaryError(f"{path}: no device utilisation section")
    index = lines.index(DEVICE_HEADER) + 1
    device = {}
    while index < len(lines) and lines[index].strip():
        match = DEVICE_LINE.match(lines[index])
        if not match:
            raise SummaryError(f"{path}: unparsed utilisation line {index + 1}: {lines[index]!r}")
        device[match["type"]] = (int(match["used"]), int(match["available"]))
        index += 1
    for kind in UTILIZATION:
        if kind not in device:
            raise SummaryError(f"{path}: utilisation has no {kind}")
        run.utilization[kind] = device[kind]

    for line in lines:
        if OVERRIDE.match(line):
            run.warnings.append(line.strip())
        if line.startswith("ERROR:") and not MAX_FREQUENCY.match(line) and not HOLD_VIOLATION.match(line):
            run.errors.append(line.strip())

    index = route_end + 1
    titles = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if "Max frequency for clock" in line:
            match = MAX_FREQUENCY.match(line)
            if not match:
                raise SummaryError(f"{path}: unparsed line {index}: {line!r}")
            run.clocks[match["clock"]] = {
                "achieved": float(match["achieved"]),
                "constraint": float(match["constraint"]),
                "status": match["status"],
            }
        elif "Critical path report for" in line:
            clock_match = CLOCK_PATH.match(line)
            cross_match = CROSS_PATH.match(line)
            if not clock_match and not cross_match:
                raise SummaryError(f"{path}: unparsed line {index}: {line!r}")
            titles += 1
            index = read_path(lines, index, path)
            if cross_match:
                total = PATH_TOTAL.match(lines[index - 1])
                delay = float(total["logic"]) + float(total["routing"])
                run.cross.append((cross_match["start"], cross_match["end"], delay))
        elif "Hold/min time violation" in line:
            count = HOLD_COUNT.match(line)
            violation = HOLD_VIOLATION.match(line)
            if count:
                run.hold_count = int(count["count"])
            elif violation:
                run.hold_clocks.add(violation["clock"] or f"{violation['start']} -> {violation['end']}")
                index = read_path(lines, index, path)
            else:
                raise SummaryError(f"{path}: unparsed line {index}: {line!r}")
    if titles == 0:
        raise SummaryError(f"{path}: no critical path reports after routing")
    if not run.clocks:
        raise SummaryError(f"{path}: no clock frequencies after routing")
    if "Info: Program finished normally." not in lines and not any(
            clock["status"] == "FAIL" for clock in run.clocks.values()) and run.hold_count == 0:
        raise SummaryError(f"{path}: nextpnr did not finish and reports no timing failure")


def parse_report(run, path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise SummaryError(f"cannot read {path}: {error}")
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            raise SummaryError(f"{path}: no {section} section")
    if set(report["fmax"]) != set(run.clocks):
        raise SummaryError(f"{path}: clocks {sorted(report['fmax'])} differ from the log's {sorted(run.clocks)}")
    for clock, figures in report["fmax"].items():
        if abs(figures["achieved"] - run.clocks[clock]["achieved"]) > 0.01:
            raise SummaryError(f"{path}: {clock} achieves {figures['achieved']:.2f} MHz, the log says "
                               f"{run.clocks[clock]['achieved']:.2f}")
        run.clocks[clock]["constraint"] = figures["constraint"]
    for kind in UTILIZATION:
        entry = report["utilization"].get(kind)
        if entry is None or (entry["used"], entry["available"]) != run.utilization[kind]:
            raise SummaryError(f"{path}: utilization of {kind} differs from the log")


def parse_sdf(path):
    """Hold values by (instance, port), in ns, as nextpnr's timing checks use them."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SummaryError(f"cannot read {path}: {error}")
    holds = {}
    instance = None
    for number, line in enumerate(lines, 1):
        match = SDF_INSTANCE.match(line)
        if match:
            instance = match["name"].replace("\\", "")
            continue
        if "SETUPHOLD" in line:
            match = SDF_HOLD.match(line)
            if not match or instance is None:
                raise SummaryError(f"{path}: unparsed line {number}: {line!r}")
            hold = max(int(value) for value in match["hold"].split(":")) / 1000.0
            key = (instance, match["port"])
            holds[key] = min(hold, holds.get(key, hold))
    if not holds:
        raise SummaryError(f"{path}: no timing checks")
    return holds


def parse_hold(run, report_path, sdf_path):
    """Worst hold slack of each clock over its own register-to-register paths.

    nextpnr takes the hold slack of an endpoint as its shortest arrival plus the
    cell's hold value, and prints it only when it is negative. The same sum is
    formed here from the arrivals of the detailed report and the SDF's values.
    """
    report = json.loads(Path(report_path).read_text())
    if "detailed_net_timings" not in report:
        raise SummaryError(f"{report_path}: no detailed_net_timings section (run with --detailed-timing-report)")
    holds = parse_sdf(sdf_path)
    missing = set()
    for net in report["detailed_net_timings"]:
        launch = net["event"]
        for endpoint in net["endpoints"]:
            if endpoint["event"] != launch or launch == "<async>":
                continue
            key = (endpoint["cell"], endpoint["port"])
            if key not in holds:
                missing.add(key)
                continue
            clock = launch.split(" ", 1)[1]
            slack = min(endpoint["delay"]) + holds[key]
            run.hold_slack[clock] = min(slack, run.hold_slack.get(clock, slack))
    if missing:
        example = ", ".join(f"{cell}.{port}" for cell, port in sorted(missing)[:3])
        raise SummaryError(f"{sdf_path}: {len(missing)} clocked endpoints have no hold value, e.g. {example}")
    for clock in run.clocks:
        if clock not in run.hold_slack:
            raise SummaryError(f"{report_path}: no register-to-register arrival for {clock}")


def summarize(directory):
    run = Run(str(directory))
    parse_log(run, Path(directory) / "pnr.log")
    parse_report(run, Path(directory) / "report.json")
    parse_hold(run, Path(directory) / "report.json", Path(directory) / "routed.sdf")
    return run


def show(run):
    print(f"run {run.name}")
    print(f"  {'clock':40} {'constraint':>12} {'achieved':>10} {'setup slack':>12} {'hold slack':>11}")
    for clock, figures in sorted(run.clocks.items()):
        slack = 1000.0 / figures["constraint"] - 1000.0 / figures["achieved"]
        print(f"  {clock:40} {figures['constraint']:8.4f} MHz {figures['achieved']:6.2f} MHz {slack:9.3f} ns "
              f"{run.hold_slack[clock]:8.3f} ns")
    print(f"  hold: {run.hold_count} violation(s) in the log, worst slack {min(run.hold_slack.values()):.3f} ns")
    used = ", ".join(f"{kind} {used}/{available}" for kind, (used, available) in run.utilization.items())
    print(f"  utilization: {used}")
    print("  cross-domain paths:")
    for start, end, delay in run.cross:
        print(f"    {start} -> {end}: {delay:.2f} ns")
    for message in run.warnings + run.errors:
        print(f"  {message}")
    print(f"  result: {'PASS' if run.passed else 'FAIL'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="directories holding report.json and pnr.log")
    args = parser.parse_args()
    runs = []
    for directory in args.runs:
        try:
            runs.append(summarize(directory))
        except SummaryError as error:
            print(f"timing_summary: {error}", file=sys.stderr)
            runs.append(None)
    for run in runs:
        if run is not None:
            show(run)
    if len(runs) > 1:
        print(f"{'run':40} result   worst setup slack  worst hold slack")
        for directory, run in zip(args.runs, runs):
            if run is None:
                print(f"{directory:40} unreadable")
                continue
            worst = min(1000.0 / clock["constraint"] - 1000.0 / clock["achieved"] for clock in run.clocks.values())
            hold = min(run.hold_slack.values())
            print(f"{directory:40} {'PASS' if run.passed else 'FAIL':8} {worst:8.3f} ns {hold:12.3f} ns")
    passes = [run is not None and run.passed for run in runs]
    if len(runs) == 1:
        return 0 if passes[0] else 1
    return 0 if passes[0] and any(passes[1:]) else 1


if __name__ == "__main__":
    sys.exit(main())

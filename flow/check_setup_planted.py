#!/usr/bin/env python3
import ast
import re
import subprocess
import sys
import tempfile
import types
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = ROOT / "flow" / "pinplan.py"
CHECK = ROOT / "flow" / "check_setup.py"
LPF = ROOT / "constraints" / "bridge.lpf"

BOARD_CLOCKS = ["osc_clk", "cascade_clk", "tx_eclk", "pix_clk"]
HOST_CLOCKS = ["rx_l_clk_p", "rx_l_eclk", "rx_l_clk", "rx_r_clk_p", "rx_r_eclk", "rx_r_clk"]

FREQUENCY = re.compile(r'^FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ;$', re.M)


def generator_figures(**tolerances):
    """Four-decimal FREQUENCY figures of the pin plan generator run with some of its constants replaced."""
    # The generator builds its clock list when it loads, so its source is run
    # again with the new values rather than patched after an import.
    tree = ast.parse(GENERATOR.read_text(), str(GENERATOR))
    replaced = set()
    for node in tree.body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            name = node.targets[0].id
            if name in tolerances:
                node.value = ast.copy_location(ast.Constant(tolerances[name]), node.value)
                replaced.add(name)
    if replaced != set(tolerances):
        raise RuntimeError("pinplan.py does not set %s" % ", ".join(sorted(set(tolerances) - replaced)))

    module = types.ModuleType("pinplan_planted")
    module.__file__ = str(GENERATOR)
    sys.modules[module.__name__] = module
    try:
        exec(compile(tree, str(GENERATOR), "exec"), module.__dict__)
    finally:
        del sys.modules[module.__name__]
    return {name: f"{frequency:.4f}" for _, name, frequency, _ in module.CLOCKS}


def with_figures(text, figures):
    return FREQUENCY.sub(lambda match: f'FREQUENCY {match[1]} "{match[2]}" {figures[match[2]]} MHZ;', text)


def constraints(text):
    found = {}
    for _, name, value in FREQUENCY.findall(text):
        found.setdefault(name, []).append(value)
    return found


def touched_clocks(text, committed):
    planted, kept = constraints(text), constraints(committed)
    return {name for name in set(planted) | set(kept) if planted.get(name) != kept.get(name)}


def main():
    committed = LPF.read_text()
    clocks = list(generator_figures())
    line_of = {match[2]: match[0] for match in FREQUENCY.finditer(committed)}

    # the generator's figures with the committed tolerances must give the committed file
    plants = [("committed tolerances", with_figures(committed, generator_figures()), set())]

    board = generator_figures(BOARD_TOLERANCE=0)
    plants.append(("board clocks at their nominal rates", with_figures(committed, board), set(BOARD_CLOCKS)))

    nominal = generator_figures(BOARD_TOLERANCE=0, HOST_TOLERANCE=0)
    plants.append(("every clock at its nominal rate", with_figures(committed, nominal),
                   set(BOARD_CLOCKS + HOST_CLOCKS)))

    figures = {name: value for _, name, value in FREQUENCY.findall(committed)}
    figures["pix_clk"] = str(Decimal(figures["pix_clk"]) - Decimal("0.0001"))
    plants.append(("pix_clk one unit low in the fourth decimal", with_figures(committed, figures), {"pix_clk"}))

    plants.append(("tx_eclk without a constraint", committed.replace(line_of["tx_eclk"] + "\n", ""), {"tx_eclk"}))

    twice = line_of["rx_r_eclk"]
    plants.append(("rx_r_eclk constrained twice", committed.replace(twice, twice + "\n" + twice), {"rx_r_eclk"}))

    missed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for number, (title, text, expected) in enumerate(plants):
            path = Path(scratch) / ("planted_%d.lpf" % number)
            path.write_text(text)
            result = subprocess.run([sys.executable, str(CHECK), "--lpf", str(path)],
                                    capture_output=True, text=True, timeout=120)
            reports = [line for line in result.stdout.splitlines() if line.startswith("check_setup: ")][:-1]
            named = {name for name in clocks for line in reports if re.search(r"(?<!\w)%s(?!\w)" % name, line)}

            # a plant that leaves its clocks as committed would test nothing
            planted = touched_clocks(text, committed)
            if result.returncode not in (0, 1) or result.stderr.strip():
                verdict = "check did not run (exit status %d) %s" % (result.returncode, result.stderr.strip())
            elif planted != expected:
                verdict = "plant changes %s, not %s" % (sorted(planted) or "nothing", sorted(expected) or "nothing")
            elif not expected:
                verdict = "accepted" if result.returncode == 0 and not reports else "rejected"
            elif result.returncode == 1 and named == expected:
                verdict = "caught"
            else:
                verdict = "missed, exit status %d, clocks named: %s" % (result.returncode, ", ".join(sorted(named)) or "none")

            good = verdict == ("caught" if expected else "accepted")
            missed += not good
            print("check_setup_planted: %-45s %s" % (title, verdict))
            for line in reports:
                print("check_setup_planted:     " + line)

    print("check_setup_planted: %s" % ("failed" if missed else "every planted constraint fault caught"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

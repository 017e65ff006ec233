#!/usr/bin/env python3
"""Runs check_eco_wiring.py on small layouts: a clean change must pass, each broken one fail."""

import os
import subprocess
import sys

BASE_NETS = {
    "a": "( u1 Y ) ( u2 A ) + ROUTED M2 ( 1000 1000 ) ( 3000 * ) VIA23 ( * 2000 ) + USE SIGNAL",
    "b": "( u3 Y ) ( u4 A ) + ROUTED M3 ( 5000 1000 ) ( * 4000 ) + USE SIGNAL",
    "c": "( u5 Y ) ( u6 A ) + ROUTED M5 ( 7000 1000 ) ( 9000 * ) + USE SIGNAL",
    "spare_1_tie_low": "( spare_1_tie L ) ( spare_1_nand A ) + ROUTED M2 ( 100 100 ) ( 400 * ) + USE SIGNAL",
}

CLEAN = dict(BASE_NETS)
CLEAN["a"] = ("( u1 Y ) ( u2 A ) ( spare_1_nand A ) + ROUTED M2 ( 1000 1000 ) ( 2000 * ) NEW M2 ( 2000 1000 ) "
              "( 3000 * ) VIA23 ( * 2000 ) NEW M3 ( 2000 1000 ) ( * 1500 ) + USE SIGNAL")
CLEAN["spare_1_tie_low"] = "( spare_1_tie L ) + ROUTED M2 ( 100 100 ) ( 200 * ) + USE SIGNAL"
CLEAN["eco_x"] = "( spare_1_nand Y ) ( u7 A ) + ROUTED M2 ( 600 100 ) ( 900 * ) + USE SIGNAL"

LISTED = {"a": "branch", "spare_1_tie_low": "tie", "eco_x": "new"}

CASES = []


def case(name, nets, listed=LISTED, passes=False):
    CASES.append((name, nets, listed, passes))


case("clean change", CLEAN, passes=True)

broken = dict(CLEAN)
broken["b"] = "( u3 Y ) ( u4 A ) + ROUTED M3 ( 5000 1000 ) ( * 3900 ) + USE SIGNAL"
case("an unlisted net rerouted", broken)

broken = dict(CLEAN)
broken["a"] = "( u1 Y ) ( u2 A ) ( spare_1_nand A ) + ROUTED M2 ( 1000 1000 ) ( 2000 * ) NEW M3 ( 2000 1000 ) ( * 1500 ) + USE SIGNAL"
case("a branch net losing wire", broken)

broken = dict(CLEAN)
broken["eco_x"] = "( spare_1_nand Y ) ( u7 A ) + ROUTED M5 ( 600 100 ) ( 900 * ) + USE SIGNAL"
case("a new net on M5", broken)

broken = dict(CLEAN)
broken["c"] = "( u5 Y ) ( u6 A ) + ROUTED M5 ( 7000 1000 ) ( 9100 * ) + USE SIGNAL"
listed = dict(LISTED, c="branch")
case("a listed net changed on M5", broken, listed)

listed = dict(LISTED, b="branch")
case("a listed net left unchanged", CLEAN, listed)

broken = dict(CLEAN)
broken["a"] = CLEAN["a"].replace("( 3000 * )", "( 3000 * ) FOO")
case("an unread token in the wiring", broken)


def write_def(path, nets):
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        handle.write(f"NETS {len(nets)} ;\n")
        for name, body in nets.items():
            handle.write(f"    - {name} {body} ;\n")
        handle.write("END NETS\nEND DESIGN\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_eco_wiring.py")
    base = os.path.join(folder, "base.def")
    write_def(base, BASE_NETS)
    wrong = 0
    for index, (name, nets, listed, passes) in enumerate(CASES):
        changed = os.path.join(folder, f"case{index}.def")
        nets_file = os.path.join(folder, f"case{index}.nets")
        write_def(changed, nets)
        with open(nets_file, "w") as handle:
            handle.write("# net kind\n")
            for net, kind in listed.items():
                handle.write(f"{net} {kind}\n")
        result = subprocess.run([sys.executable, script, "--base", base, "--changed", changed, "--nets", nets_file,
                                 "--report", os.path.join(folder, f"case{index}.txt")],
                                capture_output=True, text=True)
        ok = (result.returncode == 0) == passes
        verdict = "passes" if result.returncode == 0 else "fails"
        print(f"{'ok  ' if ok else 'WRONG'} {name}: {verdict}")
        if not ok:
            wrong += 1
            print(result.stdout + result.stderr)
    print(f"{len(CASES) - wrong} of {len(CASES)} cases as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())

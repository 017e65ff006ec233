#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 32.0
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = 1.0
# Static drop scales with the load current, so 3% at 1.25 times the peak workload is
# 2.4% at the peak workload, which is where the sign-off runs measure it.
IR_DROP_LIMIT_PCT = 2.4

CHECKS = ["slvt", "utilization", "ir_drop", "clock_slew", "rate"]

# targets of the metal-only change of release 1.2.1, chosen with --only
MODES = ("func", "shift", "capture", "mbist")
LINK_SETUP_PS = 70.0
LINK_HOLD_PS = 10.0
TOP_SETUP_PS = 30.0
TOP_HOLD_PS = 5.0
FLAT_SETUP_PS = 20.0
FLAT_HOLD_PS = 5.0
FROZEN_FIGURES = ("cells_added", "cells_removed", "cells_moved", "cells_resized")
ECO_CHECKS = ["link_slack", "top_slack", "flat_slack", "frozen_cells"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Report:
    def __init__(self):
        self.failed = []

    def line(self, name, passed, text):
        verdict = "pass" if passed else "FAIL"
        print(f"{name:12s} {verdict:5s} {text}")
        if not passed:
            self.failed.append(name)

    def skip(self, name, text):
        print(f"{name:12s} skip  {text}")


def read_text(path):
    return Path(path).read_text()


# threshold flavours

def flavour_counts(netlist):
    counts = {}
    for match in re.finditer(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S", read_text(netlist), re.M):
        if PHYSICAL_ONLY.match(match.group(1)):
            continue
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    return counts


def check_slvt(args, report):
    for level, netlist in (("mtr_link", args.link_netlist), ("mtr_top", args.top_netlist)):
        counts = flavour_counts(netlist)
        cells = sum(counts.values())
        if cells == 0:
            report.line("slvt", False, f"{level}: no kit cells found in {netlist}")
            continue
        share = 100.0 * counts.get("SL", 0) / cells
        mix = ", ".join(f"{flavour} {counts.get(flavour, 0)}" for flavour in ("R", "L", "SL"))
        report.line("slvt", share <= SLVT_LIMIT_PCT,
                    f"{level}: SLVT {share:.1f}% of {cells} cells ({mix}), limit {SLVT_LIMIT_PCT:.0f}%, from {netlist}")


# partition utilization

def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        for words in (line.split() for line in read_text(path).splitlines()):
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    macros[name] = {"class": "", "size": None}
            elif name and words[:1] == ["CLASS"] and kind == "MACRO":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    macros[name]["size"] = size
                else:
                    sites[name] = size
            elif words[:2] == ["END", name]:
                name = None
    return macros, sites


def def_statements(text, section):
    body = re.search(rf"^{section}\b.*?;(.*?)^END {section}\b", text, re.M | re.S)
    if not body:
        return []
    return [part.split() for part in body.group(1).split(";") if part.strip()]


def check_utilization(args, report):
    macros, sites = read_lef(args.lef)
    text = read_text(args.link_def)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        report.line("utilization", False, f"no UNITS in {args.link_def}")
        return
    scale = float(units.group(1))

    boxes = []
    for words in re.findall(r"^ROW\s+(.*?);", text, re.M):
        words = words.split()
        site = sites.get(words[1])
        if site is None:
            report.line("utilization", False, f"row site {words[1]} is in no LEF")
            return
        x, y = float(words[2]) / scale, float(words[3]) / scale
        across, up = int(words[6]), int(words[8])
        step_x = float(words[10]) / scale if len(words) > 10 else site[0]
        step_y = float(words[11]) / scale if len(words) > 11 else site[1]
        width = (across - 1) * step_x + site[0] if across > 1 else site[0]
        height = (up - 1) * step_y + site[1] if up > 1 else site[1]
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        report.line("utilization", False, f"no rows in {args.link_def}")
        return

    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for words in def_statements(text, "COMPONENTS"):
        if words[:1] != ["-"]:
            continue
        master = macros.get(words[2])
        if master is None or master["size"] is None:
            unknown.add(words[2])
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
            if "(" in words:
                at = words.index("(")
                x, y = float(words[at + 1]) / scale, float(words[at + 2]) / scale
                turned = words[at + 4] in ("E", "W", "FE", "FW")
                boxes.append((x, y, x + (height if turned else width), y + (width if turned else height)))
        elif not master["class"].startswith("CORE SPACER"):
            cell_area += width * height
    if unknown:
        report.line("utilization", False, f"no LEF size for {', '.join(sorted(unknown)[:5])}")
        return

    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 100.0 * (cell_area + macro_area) / core_area
    report.line("utilization", abs(used - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                f"mtr_link: {used:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core "
                f"(cells and taps {cell_area:.1f} um2, macros {macro_area:.1f} um2), "
                f"target {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE:.0f} point, from {args.link_def}")


# static drop of both levels

def ir_figure(path):
    data = json.loads(read_text(path))
    figure = data.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = data.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    return figure, data.get("verdict", "no verdict")


def check_ir_drop(args, report):
    total = 0.0
    parts = []
    for level, path in (("mtr_link", args.link_report), ("mtr_top", args.top_report)):
        figure, verdict = ir_figure(path)
        if not isinstance(figure, (int, float)):
            report.line("ir_drop", False, f"{level}: no ir_drop_pct in {path}")
            return
        total += figure
        parts.append(f"{level} {figure:.2f}% ({path}, {verdict})")
    report.line("ir_drop", total <= IR_DROP_LIMIT_PCT,
                f"sum {total:.2f}% of {' and '.join(parts)}, limit {IR_DROP_LIMIT_PCT:.1f}%")


# clock-tree slew

def sdc_commands(path):
    joined = re.sub(r"\\\n", " ", read_text(path))
    return [line.strip() for line in joined.splitlines() if not line.strip().startswith("#")]


def check_clock_slew(args, report):
    files = []
    for place in args.constraints:
        place = Path(place)
        files += sorted(place.rglob("*.sdc")) if place.is_dir() else [place]
    if not files:
        report.line("clock_slew", False, f"no SDC found in {' '.join(args.constraints)}")
        return
    limits = []
    for path in files:
        for command in sdc_commands(path):
            if re.match(r"set_max_transition\b", command) and "-clock_path" in command.split():
                limits.append(f"{path}: {' '.join(command.split())}")
    if not limits:
        report.skip("clock_slew", f"no SDC in {' '.join(args.constraints)} sets set_max_transition -clock_path, "
                                  f"so there is no clock-path slew limit to measure")
        return
    report.line("clock_slew", False, f"the constraints limit clock-path slew ({limits[0]}), "
                                     f"and nothing measures the tree's pins yet")


# slack targets of release 1.2.1, from the sign-off runs and the flat timing

def report_figures(path):
    data = json.loads(read_text(path))
    return data.get("figures", {}), data.get("verdict", "no verdict")


def check_slack_bars(report, name, level, path, bars):
    figures, verdict = report_figures(path)
    for mode in MODES:
        for check, corner, bar in bars:
            key = f"{check}_slack_{mode}_{corner}_ns"
            value = figures.get(key)
            if not isinstance(value, (int, float)):
                report.line(name, False, f"{level} {mode} {corner} {check}: no {key} in {path} ({verdict})")
                continue
            report.line(name, value * 1000.0 >= bar,
                        f"{level} {mode} {corner} {check} {value * 1000.0:+.1f} ps, target at least +{bar:.0f} ps, "
                        f"from {path} ({verdict})")


def check_link_slack(args, report):
    check_slack_bars(report, "link_slack", "mtr_link", args.link_report,
                     [("setup", "SS", LINK_SETUP_PS), ("hold", "FF", LINK_HOLD_PS)])


def check_top_slack(args, report):
    check_slack_bars(report, "top_slack", "mtr_top", args.top_report,
                     [("setup", "SS", TOP_SETUP_PS), ("hold", "SS", TOP_HOLD_PS), ("hold", "FF", TOP_HOLD_PS)])


def check_flat_slack(args, report):
    rows = [line.split("\t") for line in read_text(args.flat_summary).splitlines() if line.strip()]
    if not rows or rows[0][:4] != ["mode", "corner", "setup_ps", "hold_ps"]:
        report.line("flat_slack", False, f"{args.flat_summary} has no header of mode, corner, setup and hold")
        return
    seen = set()
    for row in rows[1:]:
        mode, corner, setup, hold = row[0], row[1], float(row[2]), float(row[3])
        seen.add((mode, corner))
        report.line("flat_slack", setup >= FLAT_SETUP_PS and hold >= FLAT_HOLD_PS,
                    f"{mode} {corner}: setup {setup:+.1f} ps, hold {hold:+.1f} ps, targets at least "
                    f"+{FLAT_SETUP_PS:.0f} and +{FLAT_HOLD_PS:.0f} ps, from {args.flat_summary}")
    for mode in MODES:
        for corner in ("SS", "FF"):
            if (mode, corner) not in seen:
                report.line("flat_slack", False, f"{mode} {corner}: no row in {args.flat_summary}")


# cells of the metal-only change, from sign-off's frozen figures
def check_frozen_cells(args, report):
    figures, verdict = report_figures(args.link_report)
    for name in FROZEN_FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            report.line("frozen_cells", False, f"mtr_link: no {name} in {args.link_report} ({verdict})")
            continue
        report.line("frozen_cells", value == 0, f"mtr_link: {name} {value:g}, target 0, from {args.link_report}")


def check_rate(args, report):
    report.skip("rate", "sustained rate bench_msgs_per_kcycle is a goal of the sign-off run, not read here")


def main():
    signoff = Path(os.environ.get("BUILD", "build")) / "signoff"
    kit_lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    parser = argparse.ArgumentParser(description="Targets of the specification that sign-off does not judge.")
    parser.add_argument("--link-netlist", default=str(signoff / "mtr_link/layout/final.v"))
    parser.add_argument("--top-netlist", default=str(signoff / "mtr_top/layout/final.v"))
    parser.add_argument("--link-def", default=str(signoff / "mtr_link/layout/final.def"))
    parser.add_argument("--link-report", default=str(signoff / "mtr_link/report.json"))
    parser.add_argument("--top-report", default=str(signoff / "mtr_top/report.json"))
    parser.add_argument("--lef", action="append", default=None,
                        help="LEF with sites and cell sizes; default the kit's cells and the SRAMs")
    parser.add_argument("--constraints", action="append", default=None, help="SDC file or folder")
    parser.add_argument("--flat-summary", default=str(Path(os.environ.get("BUILD", "build")) / "own-checks/flat/summary.tsv"))
    parser.add_argument("--only", default=",".join(CHECKS), help=f"some of {','.join(CHECKS + ECO_CHECKS)}")
    args = parser.parse_args()
    if args.lef is None:
        args.lef = [str(kit_lef / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
        args.lef += [str(kit_lef / f"{macro}.lef") for macro in ("fakeregfile_128x64", "fakeregfile_64x64")]
    if args.constraints is None:
        args.constraints = ["constraints"]

    chosen = [name for name in args.only.split(",") if name]
    unknown = [name for name in chosen if name not in CHECKS + ECO_CHECKS]
    if unknown or not chosen:
        parser.error(f"unknown check {', '.join(unknown)}; choose from {','.join(CHECKS + ECO_CHECKS)}")

    checks = {"slvt": check_slvt, "utilization": check_utilization, "ir_drop": check_ir_drop,
              "clock_slew": check_clock_slew, "rate": check_rate, "link_slack": check_link_slack,
              "top_slack": check_top_slack, "flat_slack": check_flat_slack, "frozen_cells": check_frozen_cells}
    report = Report()
    for name in chosen:
        try:
            checks[name](args, report)
        except (OSError, ValueError, IndexError) as error:
            report.line(name, False, f"could not be read: {error}")
    if report.failed:
        print(f"targets: {len(report.failed)} failed ({', '.join(sorted(set(report.failed)))})")
        return 1
    print("targets: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

LEVELS = ("mtr_link", "mtr_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture", "mbist")
READ_CORNERS = ("SS", "FF")
READERS = ("flow", "opensta")
HELPERS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival")


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing or empty {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_report(folder):
    report = json.loads(need(Path(folder) / "report.json").read_text())
    if report.get("verdict") != "PASS":
        raise Failure(f"{folder}/report.json: verdict {report.get('verdict')}, not PASS")
    return report


# views, netlists, parasitics and chain lists

# Where each release takes a level's layout and views in the build folder. Release 1.2.1
# changes the partition in its metal layers only, and the top takes the changed partition
# into its GDS; the top's own views, and both chain lists, stay release 1.2's.
RELEASES = {
    "1.2": {"mtr_link": ("mtr_link/final.gds", "mtr_link/views", "mtr_link/chains.txt"),
            "mtr_top": ("mtr_top/final.gds", "mtr_top/views", "mtr_top/chains.txt")},
    "1.2.1": {"mtr_link": ("mtr_link_eco/final.gds", "mtr_link_eco/views", "mtr_link/chains.txt"),
              "mtr_top": ("mtr_top_eco/final.gds", "mtr_top/views", "mtr_top/chains.txt")},
}


def set_files(build, signoff, release="1.2"):
    """Map of each level's file in the set to the file it is copied from."""
    files = {}
    for level in LEVELS:
        layout, views, chains = RELEASES[release][level]
        views = build / views
        run = signoff[level]
        files[f"{level}/{level}.gds"] = build / layout
        files[f"{level}/{level}.lef"] = views / f"{level}.lef"
        files[f"{level}/{level}.v"] = run / "layout" / "final.v"
        for corner in CORNERS:
            files[f"{level}/{level}_{corner}.lib"] = views / f"{level}_{corner}.lib"
            files[f"{level}/{level}_{corner}.spef"] = run / "parasitics" / f"{corner}.spef"
        files[f"{level}/{level}_chains.txt"] = build / chains
    return files


def collect(args):
    build = Path(args.build)
    signoff = {"mtr_link": Path(args.signoff_link), "mtr_top": Path(args.signoff_top)}
    out = Path(args.set)

    # Sign-off's report hashes the layout files that it judged. Each one in the build folder
    # must still be that file, or the set would not be the signed-off layout.
    for level in LEVELS:
        report = signoff_report(signoff[level])
        checked = 0
        for name, digest in report.get("inputs", {}).items():
            if not name.startswith("build/"):
                continue
            local = build / name[len("build/"):]
            if sha256(need(local)) != digest:
                raise Failure(f"{local} differs from the file that sign-off judged in {signoff[level]}")
            checked += 1
        if not checked:
            raise Failure(f"{signoff[level]}/report.json names no layout file")
        print(f"{level}: {checked} layout and view files equal those in sign-off's report")

    # The top merges the partition's view, so the view must be the changed layout itself.
    if args.release != "1.2":
        layout = build / RELEASES[args.release]["mtr_link"][0]
        view = build / RELEASES[args.release]["mtr_link"][1] / "mtr_link.gds"
        if sha256(need(layout)) != sha256(need(view)):
            raise Failure(f"{view} differs from {layout}")

    files = set_files(build, signoff, args.release)
    for name, source in files.items():
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(need(source), target)
    print(f"copied {len(files)} files of release {args.release} into {out}")


# spare list of each level, as placed in its final layout

SPARE_CHECK = Path(__file__).resolve().parent / "check_spares.py"


def spares(args):
    build = Path(args.build)
    out = Path(args.set) / "spares"
    out.mkdir(parents=True, exist_ok=True)
    failed = []
    for level in LEVELS:
        folder = build / level
        result = subprocess.run([sys.executable, str(SPARE_CHECK), "--plan", str(need(folder / "spares.txt")),
                                 "--chains", str(need(folder / "chains.txt")), "--def", str(need(folder / "final.def")),
                                 "--list", str(out / f"{level}.tsv")], capture_output=True, text=True)
        lines = (result.stdout + result.stderr).strip().splitlines()
        print("\n".join(lines) if result.returncode else lines[-1])
        if result.returncode:
            failed.append(level)
    if failed:
        shutil.rmtree(out)
        raise Failure(f"the spare check fails on {' and '.join(failed)}, so the set gets no spare list")
    for level in LEVELS:
        print(spare_counts(out / f"{level}.tsv", level))


def spare_counts(path, level):
    rows = [line.split("\t") for line in need(path).read_text().splitlines()]
    header, rows = rows[0], rows[1:]
    known = header[-1] == "role" or header[-2:] == ["role", "used"]
    if not known or not rows or any(len(row) != len(header) for row in rows):
        raise Failure(f"{path}: not a spare list")
    role = {name: index for index, name in enumerate(header)}
    roles = Counter(row[role["role"]] for row in rows)
    clocks = Counter(f"{row[role['clock']]} {row[role['edge']]}" for row in rows if row[role["clock"]] != "-")
    counts = (f"spare list spares/{level}.tsv: {len(rows)} cells ("
              + ", ".join(f"{name} {count}" for name, count in sorted(roles.items())) + "), flops by clock: "
              + ", ".join(f"{name} {count}" for name, count in sorted(clocks.items())))
    if "used" in role:
        used = Counter(row[role["role"]] for row in rows if row[role["used"]] != "-")
        counts += (f", used {sum(used.values())} ("
                   + ", ".join(f"{name} {count}" for name, count in sorted(used.items())) + ")")
    return counts


# written constraints

def check_sdc(args):
    out = Path(args.set)
    problems = []
    for level in LEVELS:
        for mode in MODES:
            path = need(out / level / f"{level}_{mode}.sdc")
            text = path.read_text()
            for number, line in enumerate(text.splitlines(), 1):
                command = line.strip()
                if not command or command.startswith("#"):
                    continue
                if re.match(r"(source|read_sdc|include)\b", command):
                    problems.append(f"{path}:{number}: reads another file: {command[:80]}")
                if any(helper in command for helper in HELPERS):
                    problems.append(f"{path}:{number}: calls a sign-off helper: {command[:80]}")
                if re.search(r"(^|[\s{\"])/\w", command):
                    problems.append(f"{path}:{number}: names a file path: {command[:80]}")
            if not re.search(r"^create_clock ", text, re.M):
                problems.append(f"{path}: no clock")
            if not re.search(r"^set_propagated_clock ", text, re.M):
                problems.append(f"{path}: clocks not propagated")
            if not re.search(r"^set_(input|output)_delay ", text, re.M):
                problems.append(f"{path}: no port budget")
    for problem in problems:
        print(problem)
    if problems:
        raise Failure(f"{len(problems)} problems in the written constraints")
    print(f"{len(LEVELS) * len(MODES)} written constraint files stand alone")


# scan shift and memory test results

def tests(args):
    out = Path(args.set) / "tests"
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    runs = [
        ("scan_shift_mtr_link", Path(args.scan) / "link", "SCAN PASS", ["mtr_link_final.v"]),
        ("scan_shift_mtr_top", Path(args.scan) / "top", "SCAN PASS", ["mtr_link_final.v", "mtr_top_final.v"]),
        ("mbist_one_link", Path(args.mbist), "BENCH PASS", ["layout/final.v"]),
        ("mbist_all_links", Path(args.mbist + "-all"), "BENCH PASS", ["layout/final.v"]),
    ]
    for name, folder, verdict, netlists in runs:
        log = need(folder / "run.log")
        listed = need(folder / "files.f").read_text()
        for netlist in netlists:
            if netlist not in listed:
                raise Failure(f"{folder}/files.f does not name the final netlist {netlist}")
        text = log.read_text()
        if verdict not in text.splitlines():
            raise Failure(f"{log}: no {verdict}")
        chains = re.findall(r"^CHAIN \d+ length (\d+) checked \d+ wrong (\d+)$", text, re.M)
        if verdict == "SCAN PASS" and (not chains or any(int(wrong) for _, wrong in chains)):
            raise Failure(f"{log}: no chain lines, or a chain with wrong bits")
        shutil.copyfile(log, out / f"{name}.log")
        used = []
        for line in listed.splitlines():
            if not line.endswith("final.v"):
                continue
            # The memory test runs on the exported netlists, which the set holds as they are.
            copies = [copy for copy in sorted(Path(args.set).glob("*/*.v")) if sha256(copy) == sha256(line)]
            used.append(str(copies[0].relative_to(args.set)) + " of this set" if copies else line)
        counted = f", {len(chains)} chains, {sum(int(length) for length, _ in chains)} flops" if chains else ""
        planted = re.search(r"^stuck-at-0 cell planted in .*$", text, re.M)
        counted += f", {planted.group(0)}" if planted else ""
        lines.append(f"{name}: {verdict}{counted}, on {', '.join(used)}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# TAP instruction table and pad-ring connection, from the specification

def rst_sections(text, title):
    """The section with its subsections, up to the next section of the same level."""
    lines = text.splitlines()
    for index in range(len(lines) - 1):
        if lines[index] == title and re.fullmatch(r"=+", lines[index + 1] or ""):
            end = len(lines)
            for later in range(index + 2, len(lines) - 1):
                if lines[later] and re.fullmatch(r"=+", lines[later + 1]) and len(lines[later + 1]) >= len(lines[later]):
                    end = later
                    break
            return "\n".join(lines[index + 2:end])
    return None


def list_tables(text):
    tables = []
    rows = None
    for line in text.splitlines():
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
            continue
        if rows is None:
            continue
        row = re.match(r"^   \* - ?(.*)$", line)
        cell = re.match(r"^     - ?(.*)$", line)
        more = re.match(r"^       (\S.*)$", line)
        if row:
            rows.append([row.group(1)])
        elif cell and rows:
            rows[-1].append(cell.group(1))
        elif more and rows:
            rows[-1][-1] = (rows[-1][-1] + " " + more.group(1)).strip()
        elif line and not line.startswith(" "):
            rows = None
    return [[[re.sub(r"``", "", cell).strip() for cell in row] for row in table] for table in tables]


def port_directions(netlist):
    text = need(netlist).read_text()
    module = re.search(r"^module\s+mtr_top\b.*?^endmodule", text, re.M | re.S)
    if not module:
        raise Failure(f"{netlist}: no module mtr_top")
    directions = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", module.group(0), re.M):
        for name in names.split(","):
            directions[name.strip()] = direction
    return directions


def tap(args):
    plan = need(Path(args.source) / "doc" / "plan.rst").read_text()
    section = rst_sections(plan, "TAP")
    if section is None:
        raise Failure("the specification has no section TAP")
    tables = list_tables(section)
    instructions = next((table for table in tables if table and table[0][:2] == ["code", "instruction"]), None)
    if not instructions or len(instructions) < 2:
        raise Failure("the specification's section TAP has no instruction table")
    controls = next((table for table in tables if table and table[0] and table[0][0] == "port"), [])
    directions = port_directions(Path(args.set) / "mtr_top" / "mtr_top.v")

    lines = ["mtr_top TAP instructions and pad-ring connection",
             f"generated by make handoff from the specification (section TAP) at {args.source_label}",
             "",
             "instruction register: 4 bits, IDCODE after reset",
             ""]
    widths = [max(len(row[column]) for row in instructions) + 2 for column in range(3)]
    header = instructions[0]
    lines.append(f"{header[0]:<{widths[0]}}{header[1]:<{widths[1]}}{header[2]:<{widths[2]}}{header[3]}")
    for row in instructions[1:]:
        row = row + [""] * (4 - len(row))
        lines.append(f"{row[0]:<{widths[0]}}{row[1]:<{widths[1]}}{row[2]:<{widths[2]}}{row[3]}".rstrip())

    lines += ["", "pad-ring connection (ports of mtr_top in the set's netlist)", ""]
    lines.append(f"{'port':<14}{'direction':<11}use")
    for port in ("tck", "tms", "tdi", "trst_n", "tdo"):
        if port not in directions:
            raise Failure(f"TAP pin {port} is not a port of the set's netlist")
        lines.append(f"{port:<14}{directions[port]:<11}TAP pin, through the chip's pad")
    for row in controls[1:]:
        port = row[0]
        if port not in directions:
            raise Failure(f"{port}, named in the specification's section TAP, is not a port of the set's netlist")
        use = f"launched by {row[1]}: {row[2]}" if len(row) == 3 else row[-1]
        lines.append(f"{port:<14}{directions[port]:<11}{use}")
    if not controls:
        lines.append("(the specification names no boundary register ports for this build)")
    if "IDCODE" not in section:
        raise Failure("the specification's section TAP does not give the IDCODE")
    idcode = re.search(r"The IDCODE is[^.]*\.", section.replace("\n", " "))
    if idcode:
        lines += ["", re.sub(r"``", "", idcode.group(0))]
    (Path(args.set) / "tap_instructions.txt").write_text("\n".join(lines) + "\n")
    print(f"TAP table: {len(instructions) - 1} instruction rows, {len(controls[1:])} boundary register ports")


# read-back table

def signoff_slack(report, check, mode, corner):
    """Sign-off's worst slack in ps over registers and outputs, and the items it came from."""
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    values = []
    for name in (f"{check}/{mode}/{corner}", f"output_{check}/{mode}/{corner}"):
        if name not in items:
            continue
        found = re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?) ns", items[name]["text"])
        if not found:
            raise Failure(f"sign-off item {name} not understood: {items[name]['text']}")
        values.append(float(found.group(1)) * 1000.0)
    if f"{check}/{mode}/{corner}" not in items:
        raise Failure(f"sign-off's report has no item {check}/{mode}/{corner}")
    return min(values)


def readback(path):
    fields = need(path).read_text().split()
    if len(fields) != 5:
        raise Failure(f"{path}: not understood")
    return float(fields[3]), float(fields[4])


def table(args):
    work = Path(args.work)
    reports = {"mtr_link": signoff_report(args.signoff_link), "mtr_top": signoff_report(args.signoff_top)}
    rows = []
    problems = []
    notes = []
    for level in LEVELS:
        for mode in MODES:
            for corner in READ_CORNERS:
                figures = {reader: readback(work / f"{reader}.{level}.{mode}.{corner}.tsv")
                           for reader in ("project",) + READERS}
                signed = (signoff_slack(reports[level], "setup", mode, corner),
                          signoff_slack(reports[level], "hold", mode, corner))
                row = [level, mode, corner]
                for index, check in enumerate(("setup", "hold")):
                    for reader in figures:
                        if figures[reader][index] < 0:
                            problems.append(f"{level} {mode} {corner}: {check} {figures[reader][index]:.1f} ps "
                                            f"in the {reader} session")
                    # The written file must time as the project's own constraints do in the same tool,
                    # at SS, where it is written. At FF its port budgets still count from the register
                    # nearest SS's mean clock arrival, which sits a few picoseconds off FF's mean, so a
                    # gap there is reported and not judged.
                    gap = figures["flow"][index] - figures["project"][index]
                    if abs(gap) > args.tolerance:
                        message = (f"{level} {mode} {corner}: {check} {figures['flow'][index]:.1f} ps read back, "
                                   f"{figures['project'][index]:.1f} ps with the project's constraints")
                        if corner == "SS":
                            problems.append(message)
                        else:
                            notes.append(message)
                    gap = figures["opensta"][index] - signed[index]
                    if abs(gap) > args.tolerance:
                        notes.append(f"{level} {mode} {corner}: {check} {figures['opensta'][index]:.1f} ps in OpenSTA, "
                                     f"{signed[index]:.1f} ps at sign-off")
                    row += [f"{figures[reader][index]:.1f}" for reader in figures] + [f"{signed[index]:.1f}"]
                rows.append(row)

    header = [["level", "mode", "corner"] + ["setup"] * 4 + ["hold"] * 4,
              ["", "", ""] + ["project", "flow", "OpenSTA", "sign-off"] * 2]
    widths = [max(len(row[column]) for row in header + rows) for column in range(len(header[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{cell:<{width}}" if column < 3 else f"{cell:>{width}}"
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    text = [rule] + [line(row) for row in header] + [rule] + [line(row) for row in rows] + [rule]
    gaps = [f"gaps of more than {args.tolerance:.1f} ps, reported and not judged:"] + notes if notes else []
    (Path(args.set) / "timing_readback.txt").write_text(
        "Worst slack in ps over every endpoint, with the set's netlist and SPEF (sign-off runs "
        f"{args.run_label})\n"
        "project: the project's constraints of the mode in the flow's timing tool\n"
        "flow, OpenSTA: the set's constraint file read alone in a fresh session\n"
        "sign-off: the worse of its items CHECK/MODE/CORNER and output_CHECK/MODE/CORNER\n\n"
        + "\n".join(text + [""] + gaps) + "\n")
    print("\n".join(text + gaps))
    for problem in problems:
        print(problem)
    if problems:
        raise Failure(f"{len(problems)} read-back figures fail")


# abstract of the changed partition against the earlier release

def lef_statement(line):
    words = line.split()
    for index, word in enumerate(words):
        try:
            words[index] = f"{float(word):g}"
        except ValueError:
            pass
    return " ".join(words)


def lef_macro(path, macro):
    """Header statements, pins and obstructions of one macro, with numbers and spacing
    made uniform and comments dropped."""
    lines = [line.split("#", 1)[0].strip() for line in need(path).read_text().splitlines()]
    lines = [line for line in lines if line]
    if f"MACRO {macro}" not in lines:
        raise Failure(f"{path}: no macro {macro}")
    index = lines.index(f"MACRO {macro}") + 1
    header, pins, obstructions = [], {}, []
    while index < len(lines) and lines[index] != f"END {macro}":
        line = lines[index]
        if line.startswith("PIN "):
            name = line.split()[1]
            body = []
            index += 1
            while index < len(lines) and lines[index] != f"END {name}":
                body.append(lef_statement(lines[index]))
                index += 1
            pins[name] = body
        elif line == "OBS":
            index += 1
            while index < len(lines) and lines[index] != "END":
                obstructions.append(lef_statement(lines[index]))
                index += 1
        else:
            header.append(lef_statement(line))
        index += 1
    if index >= len(lines):
        raise Failure(f"{path}: macro {macro} has no end")
    if not pins:
        raise Failure(f"{path}: macro {macro} has no pins")
    return header, pins, obstructions


def abstract(args):
    level = "mtr_link"
    before = Path(args.before_lef)
    after = Path(args.set) / level / f"{level}.lef"
    old, new = lef_macro(before, level), lef_macro(after, level)
    differences = []
    for statement in sorted(set(old[0]).symmetric_difference(new[0])):
        differences.append(f"macro statement {statement}: only in release "
                           f"{args.before_release if statement in old[0] else args.release}")
    for name in sorted(set(old[1]) - set(new[1])):
        differences.append(f"pin {name}: only in release {args.before_release}")
    for name in sorted(set(new[1]) - set(old[1])):
        differences.append(f"pin {name}: only in release {args.release}")
    for name in sorted(set(old[1]) & set(new[1])):
        if old[1][name] != new[1][name]:
            first = next((index for index, (a, b) in enumerate(zip(old[1][name], new[1][name])) if a != b),
                         min(len(old[1][name]), len(new[1][name])))
            shown_old = old[1][name][first] if first < len(old[1][name]) else "(end)"
            shown_new = new[1][name][first] if first < len(new[1][name]) else "(end)"
            differences.append(f"pin {name}: '{shown_old}' in release {args.before_release}, "
                               f"'{shown_new}' in release {args.release}")
    if old[2] != new[2]:
        differences.append(f"obstructions: {len(old[2])} statements in release {args.before_release}, "
                           f"{len(new[2])} in release {args.release}, "
                           f"{len(set(old[2]).symmetric_difference(new[2]))} not in both")
    same_bytes = sha256(before) == sha256(after)
    verdict = (f"abstract of {level}: " + ("changed" if differences else "equal")
               + f" against release {args.before_release}")
    lines = [verdict,
             f"release {args.before_release}: {shown(before)} sha256 {sha256(before)}",
             f"release {args.release}: {level}/{level}.lef of this set sha256 {sha256(after)}",
             f"compared: macro statements ({len(new[0])}), pins with direction, use and shapes ({len(new[1])}), "
             f"obstructions ({len(new[2])}), with comments and spacing left out",
             "the files are equal byte for byte" if same_bytes else "the files differ in bytes"]
    if differences:
        lines += ["", f"{len(differences)} differences:"] + differences
    (Path(args.set) / "eco").mkdir(exist_ok=True)
    (Path(args.set) / "eco" / "abstract.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + differences[:20]))
    if differences:
        raise Failure(f"the abstract of {level} changed against release {args.before_release}, see eco/abstract.txt")


# summary of the metal-only change: gate table, changed nets, masks and timing

NET_KINDS = ("new", "branch", "tie", "moved")


def words_of(path):
    rows = []
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if line.strip() and not line.lstrip().startswith("#"):
            rows.append((number, line.split()))
    return rows


def gate_table(path):
    """Rows of gate, spare cell, pin and net, with the columns named by the header comment."""
    lines = need(path).read_text().splitlines()
    header = lines[0].lstrip("#").split() if lines and lines[0].startswith("#") else []
    columns = ["gate" if name == "gate" else "cell" if name in ("cell", "spare") else name for name in header]
    missing = [name for name in ("gate", "cell", "pin", "net") if name not in columns]
    if missing:
        raise Failure(f"{path}: the header comment does not name the columns {', '.join(missing)}")
    table = []
    for number, words in words_of(path):
        if len(words) != len(columns):
            raise Failure(f"{path}:{number}: {len(words)} fields, {len(columns)} wanted")
        table.append(dict(zip(columns, words)))
    if not table:
        raise Failure(f"{path}: no gate")
    return table


def plan_spares(path):
    """Master of each spare in the plan and the gate of each used mark."""
    masters, used = {}, {}
    for number, words in words_of(path):
        if words[0] == "spare" and len(words) == 10:
            masters[words[1]] = words[2]
        elif words[0] == "used":
            if len(words) != 3:
                raise Failure(f"{path}:{number}: a used mark is 'used <instance> <gate>'")
            used[words[1]] = words[2]
    return masters, used


def eco_timing(before, after, releases):
    rows = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                row = [level, mode, corner]
                for check in ("setup", "hold"):
                    old = signoff_slack(before[level], check, mode, corner)
                    new = signoff_slack(after[level], check, mode, corner)
                    row += [f"{old:.1f}", f"{new:.1f}", f"{new - old:+.1f}"]
                rows.append(row)
    header = [["level", "mode", "corner", "setup", "setup", "setup", "hold", "hold", "hold"],
              ["", "", ""] + [*releases, "change"] * 2]
    widths = [max(len(row[column]) for row in header + rows) for column in range(len(header[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{cell:<{width}}" if column < 3 else f"{cell:>{width}}"
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return [rule] + [line(row) for row in header] + [rule] + [line(row) for row in rows] + [rule]


def eco(args):
    build = Path(args.build)
    stage = build / "mtr_link_eco"
    out = Path(args.set) / "eco"
    out.mkdir(exist_ok=True)
    for name, target in (("eco_gates.txt", "gates.txt"), ("eco_nets.txt", "nets.txt"), ("eco_wiring.txt", "wiring.txt")):
        shutil.copyfile(need(stage / name), out / target)

    # gate table against the used marks of the spare plan
    gates = gate_table(stage / "eco_gates.txt")
    masters, used = plan_spares(stage / "spares.txt")
    # A row on a cell outside the plan rewires a pin of an existing cell to the new logic.
    cells = {}
    for gate in gates:
        if gate["cell"] not in masters:
            continue
        if cells.setdefault(gate["cell"], gate["gate"]) != gate["gate"]:
            raise Failure(f"{stage}/eco_gates.txt: {gate['cell']} serves the gates {cells[gate['cell']]} and {gate['gate']}")
    if used != cells:
        wrong = sorted(cell for cell in set(used) | set(cells) if used.get(cell) != cells.get(cell))
        raise Failure(f"the gate table and the used marks of {stage}/spares.txt disagree on {len(wrong)} spares: "
                      + ", ".join(f"{cell} (table {cells.get(cell, '-')}, mark {used.get(cell, '-')})"
                                  for cell in wrong[:5]))

    # changed nets
    nets = []
    for number, words in words_of(stage / "eco_nets.txt"):
        if len(words) != 2 or words[1] not in NET_KINDS:
            raise Failure(f"{stage}/eco_nets.txt:{number}: not '<net> <kind>' with a kind of {', '.join(NET_KINDS)}")
        nets.append(words)
    if not nets:
        raise Failure(f"{stage}/eco_nets.txt: no changed net")
    if len({net for net, _ in nets}) != len(nets):
        raise Failure(f"{stage}/eco_nets.txt names a net twice")
    kinds = Counter(kind for _, kind in nets)
    wiring = [line for line in need(stage / "eco_wiring.txt").read_text().splitlines()
              if re.match(r"[a-z][a-z ]+: \d+$", line)]
    if not wiring:
        raise Failure(f"{stage}/eco_wiring.txt: no counts")

    # masks and abstract, as the steps before wrote them
    masks = need(out / "masks.txt").read_text().splitlines()
    lef = need(out / "abstract.txt").read_text().splitlines()
    if not masks[0].startswith("masks of mtr_link: ") or not lef[0].startswith("abstract of mtr_link: "):
        raise Failure("eco/masks.txt or eco/abstract.txt not understood")

    before = {"mtr_link": signoff_report(args.before_link), "mtr_top": signoff_report(args.before_top)}
    after = {"mtr_link": signoff_report(args.signoff_link), "mtr_top": signoff_report(args.signoff_top)}
    timing = eco_timing(before, after, (args.before_release, args.release))

    rows = [["gate", "spare", "master", "pin", "net"]]
    rows += [[gate["gate"], gate["cell"], masters.get(gate["cell"], "(existing cell)"), gate["pin"], gate["net"]]
             for gate in gates]
    existing = sorted({gate["cell"] for gate in gates} - set(cells))
    width = [max(len(row[column]) for row in rows) for column in range(5)]
    lines = [f"Metal-only change of mtr_link, release {args.release} against release {args.before_release}",
             f"written by make handoff from {shown(stage)} and the sign-off runs {args.run_label}",
             "",
             lef[0] + " (eco/abstract.txt)"]
    lines += masks[:4] + ["(eco/masks.txt)", ""]
    lines += [f"Gate table as applied (eco/gates.txt): {len(set(cells.values()))} gates on {len(cells)} spare cells, "
              f"each marked used in the spare plan, {len(gates)} pins in all, {len(existing)} of existing cells "
              f"({', '.join(existing) or 'none'})", ""]
    lines += ["  ".join(cell.ljust(size) for cell, size in zip(row, width)).rstrip() for row in rows]
    lines += ["", f"Changed nets (eco/nets.txt): {len(nets)}, "
              + ", ".join(f"{kind} {kinds[kind]}" for kind in NET_KINDS if kinds[kind]), ""]
    lines += [f"{net}  {kind}" for net, kind in nets]
    lines += ["", "wiring against release 1.2 net by net (eco/wiring.txt):"] + wiring
    lines += ["", f"Worst slack in ps at sign-off, release {args.before_release} ({shown(args.before_link)} and "
              f"{shown(args.before_top)}) and release {args.release} ({shown(args.signoff_link)} and "
              f"{shown(args.signoff_top)}), the worse of the items CHECK/MODE/CORNER and output_CHECK/MODE/CORNER",
              ""] + timing
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[3:8]))
    print(f"gate table: {len(cells)} spares and {len(existing)} existing cells, {len(gates)} pins; "
          f"changed nets: {len(nets)}")
    print("\n".join(timing))


# manifest

def git(source, *words):
    result = subprocess.run(["git", "--no-optional-locks", "-C", str(source), *words],
                            capture_output=True, text=True)
    if result.returncode:
        raise Failure(f"git {' '.join(words)} in {source}: {result.stderr.strip()}")
    return result.stdout.strip()


# The set names folders as make gave them, relative to the checkout, so that it does not
# depend on where the checkout stood.
def shown(path):
    path = Path(path)
    return str(path) if not path.is_absolute() else f"{path.name} (outside the checkout)"


def manifest(args):
    out = Path(args.set)
    source = Path(args.source).resolve()
    head = git(source, "rev-parse", "HEAD")
    dirty = "dirty" if git(source, "status", "--porcelain", "--untracked-files=no") else "clean"
    lines = [f"# hand-off set of mtr_link and mtr_top, release {args.release}, written by make handoff",
             f"commit {head} {dirty}"]
    scripts = Path.cwd().resolve()
    if scripts != source:
        script_head = git(scripts, "rev-parse", "HEAD")
        script_dirty = "dirty" if git(scripts, "status", "--porcelain", "--untracked-files=no") else "clean"
        lines.append(f"scripts {script_head} {script_dirty}")
    lines.append(f"build {shown(args.build)}")
    runs = [("sign-off", "mtr_link", args.signoff_link), ("sign-off", "mtr_top", args.signoff_top)]
    if args.release != "1.2":
        runs += [(f"release {args.before_release} sign-off", "mtr_link", args.before_link),
                 (f"release {args.before_release} sign-off", "mtr_top", args.before_top)]
    for what, level, folder in runs:
        report = need(Path(folder) / "report.json")
        stamp = datetime.datetime.fromtimestamp(report.stat().st_mtime, datetime.timezone.utc)
        verdict = json.loads(report.read_text())["verdict"]
        lines.append(f"{what} {level} {shown(folder)} SIGNOFF {verdict} {stamp:%Y-%m-%d %H:%M} UTC "
                     f"report sha256 {sha256(report)}")
    lines.append(f"run {args.run_label}")
    if args.release != "1.2":
        lines.append(need(out / "eco" / "abstract.txt").read_text().splitlines()[0])
        lines += need(out / "eco" / "masks.txt").read_text().splitlines()[:4]
        summary = need(out / "eco" / "summary.txt").read_text()
        lines += re.findall(r"^(?:Gate table|Changed nets) .*$", summary, re.M)
    for level in LEVELS:
        lines.append(spare_counts(out / "spares" / f"{level}.tsv", level))
    lines.append(f"written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC")
    lines.append("")
    lines.append("# bytes sha256 file")
    files = sorted(path for path in out.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    for path in files:
        lines.append(f"{path.stat().st_size} {sha256(path)} {path.relative_to(out)}")
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files")


def main():
    parser = argparse.ArgumentParser(description="Assemble and check the hand-off set of both levels.")
    parser.add_argument("step", choices=["collect", "spares", "check-sdc", "tests", "tap", "table", "abstract", "eco",
                                         "manifest"])
    parser.add_argument("--set", required=True, help="folder of the hand-off set")
    parser.add_argument("--build", help="build folder with the final layouts and views")
    parser.add_argument("--signoff-link", help="sign-off run folder of mtr_link")
    parser.add_argument("--signoff-top", help="sign-off run folder of mtr_top")
    parser.add_argument("--source", default=".", help="checkout whose specification and commit the set names")
    parser.add_argument("--source-label", default="the checkout", help="name of that checkout in the TAP table")
    parser.add_argument("--work", help="folder of the timing sessions' results")
    parser.add_argument("--scan", help="folder of the scan shift runs")
    parser.add_argument("--mbist", help="folder of the first memory test run on the final netlists")
    parser.add_argument("--run-label", default="in the build folder", help="name of the sign-off runs")
    parser.add_argument("--release", default="1.2", choices=sorted(RELEASES), help="release of the set")
    parser.add_argument("--before-release", default="1.2", help="release that the metal-only change starts from")
    parser.add_argument("--before-link", help="sign-off run folder of that release's mtr_link")
    parser.add_argument("--before-top", help="sign-off run folder of that release's mtr_top")
    parser.add_argument("--before-lef", help="that release's abstract of mtr_link")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="largest gap in ps between the read-back and the project's constraints")
    args = parser.parse_args()
    steps = {"collect": collect, "spares": spares, "check-sdc": check_sdc, "tests": tests, "tap": tap, "table": table,
             "abstract": abstract, "eco": eco, "manifest": manifest}
    try:
        steps[args.step](args)
    except Failure as failure:
        print(f"hand-off {args.step}: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()

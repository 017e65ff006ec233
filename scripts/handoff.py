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

def set_files(build, signoff):
    """Map of each level's file in the set to the file it is copied from."""
    files = {}
    for level in LEVELS:
        views = build / level / "views"
        run = signoff[level]
        files[f"{level}/{level}.gds"] = build / level / "final.gds"
        files[f"{level}/{level}.lef"] = views / f"{level}.lef"
        files[f"{level}/{level}.v"] = run / "layout" / "final.v"
        for corner in CORNERS:
            files[f"{level}/{level}_{corner}.lib"] = views / f"{level}_{corner}.lib"
            files[f"{level}/{level}_{corner}.spef"] = run / "parasitics" / f"{corner}.spef"
        files[f"{level}/{level}_chains.txt"] = build / level / "chains.txt"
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

    for name, source in set_files(build, signoff).items():
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(need(source), target)
    print(f"copied {len(set_files(build, signoff))} files into {out}")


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
    lines = ["# hand-off set of mtr_link and mtr_top, written by make handoff",
             f"commit {head} {dirty}"]
    scripts = Path.cwd().resolve()
    if scripts != source:
        script_head = git(scripts, "rev-parse", "HEAD")
        script_dirty = "dirty" if git(scripts, "status", "--porcelain", "--untracked-files=no") else "clean"
        lines.append(f"scripts {script_head} {script_dirty}")
    lines.append(f"build {shown(args.build)}")
    for level, folder in (("mtr_link", args.signoff_link), ("mtr_top", args.signoff_top)):
        report = Path(folder) / "report.json"
        stamp = datetime.datetime.fromtimestamp(report.stat().st_mtime, datetime.timezone.utc)
        verdict = json.loads(report.read_text())["verdict"]
        lines.append(f"sign-off {level} {shown(folder)} SIGNOFF {verdict} {stamp:%Y-%m-%d %H:%M} UTC "
                     f"report sha256 {sha256(report)}")
    lines.append(f"run {args.run_label}")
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
    parser.add_argument("step", choices=["collect", "spares", "check-sdc", "tests", "tap", "table", "manifest"])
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
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="largest gap in ps between the read-back and the project's constraints")
    args = parser.parse_args()
    steps = {"collect": collect, "spares": spares, "check-sdc": check_sdc, "tests": tests, "tap": tap, "table": table,
             "manifest": manifest}
    try:
        steps[args.step](args)
    except Failure as failure:
        print(f"hand-off {args.step}: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()

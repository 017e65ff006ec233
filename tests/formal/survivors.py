#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent


def rename_module(text, name, new_name):
    text, count = re.subn(r"^module %s\b" % name, "module %s" % new_name, text, flags=re.M)
    if count != 1:
        raise SystemExit("module %s not found" % name)
    return text


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise SystemExit("%s: expected the text once, found it %d times:\n%s" % (where, count, old))
    return text.replace(old, new)


# check_unit.sv:101, bit 1 (or 31) of the limit difference of response lane 0
def change_late(text, bit):
    old = "    assign late       = !difference[31] && signed'(oldest - chk_entry[S][61:30]) >= 0;\n"
    new = ("    logic [31:0] margin;\n"
           "    logic [31:0] margin_changed;\n"
           "    assign margin         = oldest - chk_entry[S][61:30];\n"
           "    assign margin_changed = l == 0 ? margin & ~(32'd1 << %d) : margin;\n"
           "    assign late       = !difference[31] && signed'(margin_changed) >= 0;\n" % bit)
    return replace_once(text, old, new, "check_unit.sv:101")


# timeout_sweep.sv:66, the increment of bank 2's pointer no longer waits for reset
def change_pointer(text, broken):
    old = ("      if (!rst_n) begin\n"
           "        pointer[b] <= 7'd0;\n"
           "      end else if (sweep_read[b]) begin\n")
    if broken:
        new = ("      if (!rst_n && b != 2) begin\n"
               "        pointer[b] <= 7'd0;\n"
               "      end else if (sweep_read[b]) begin\n")
    else:
        new = ("      if (!rst_n) begin\n"
               "        pointer[b] <= 7'd0;\n"
               "      end\n"
               "      if (sweep_read[b] && (rst_n || b == 2)) begin\n")
    return replace_once(text, old, new, "timeout_sweep.sv:66")


# table_bank.sv:50, one compare of the age check at one or both call sites
def change_aged(text, site, compare):
    old_function = ("  function automatic logic aged(input logic [33:0] head, input logic [31:0] now, input logic [31:0] oldest);\n"
                    "    aged = head[33] && !head[32] && signed'(now - head[31:0]) >= 0 && signed'(oldest - head[31:0]) >= 0;\n"
                    "  endfunction\n")
    if compare == "now":
        changed_body = "    aged_changed = head[33] && !head[32] && signed'(now - head[31:0]) >= 1 && signed'(oldest - head[31:0]) >= 0;\n"
    else:
        changed_body = "    aged_changed = head[33] && !head[32] && signed'(now - head[31:0]) >= 0 && signed'(oldest - head[31:0]) >= 1;\n"
    changed_function = ("  function automatic logic aged_changed(input logic [33:0] head, input logic [31:0] now, input logic [31:0] oldest);\n"
                        + changed_body + "  endfunction\n")
    text = replace_once(text, old_function, old_function + "\n" + changed_function, "table_bank.sv:50")
    old_call = "  assign expire = forward ? aged(last_data[63:30], time_late, threshold) : aged(rdata[63:30], time_late, threshold);\n"
    forward_call = "aged_changed" if site in ("both", "forward") else "aged"
    read_call = "aged_changed" if site in ("both", "read") else "aged"
    new_call = ("  assign expire = forward ? %s(last_data[63:30], time_late, threshold) : %s(rdata[63:30], time_late, threshold);\n"
                % (forward_call, read_call))
    return replace_once(text, old_call, new_call, "table_bank.sv:100")


# sram_128x64.sv:59, the macro's read enable stuck at 1
def change_ren(text, broken):
    old = "    .ren_in    (mem_ren),\n"
    new = "    .ren_in    (1'b0),\n" if broken else "    .ren_in    (1'b1),\n"
    return replace_once(text, old, new, "sram_128x64.sv:59")


# name: (kind, rtl file, module, change, broken change, harness files, top)
PROOFS = {
    "late": dict(
        kind="equiv", rtl="rtl/link/check_unit.sv", module="check_unit",
        change=lambda text: change_late(text, 1),
        broken=lambda text: change_late(text, 31)),
    "pointer": dict(
        kind="sby", rtl="rtl/link/timeout_sweep.sv", module="timeout_sweep",
        change=lambda text: change_pointer(text, False),
        broken=lambda text: change_pointer(text, True),
        files=["rtl/link/timeout_sweep.sv"], harness="sweep_pointer"),
    "aged_both": dict(
        kind="sby", rtl="rtl/link/table_bank.sv", module="table_bank",
        change=lambda text: change_aged(text, "both", "now"),
        broken=lambda text: change_aged(text, "both", "oldest"),
        files=["rtl/link/table_bank.sv", "rtl/link/timeout_sweep.sv"], harness="table_bank_aged",
        extra=["sram_128x64_cut.sv"]),
    "aged_read": dict(
        kind="sby", rtl="rtl/link/table_bank.sv", module="table_bank",
        change=lambda text: change_aged(text, "read", "now"),
        broken=lambda text: change_aged(text, "read", "oldest"),
        files=["rtl/link/table_bank.sv", "rtl/link/timeout_sweep.sv"], harness="table_bank_aged",
        extra=["sram_128x64_cut.sv"]),
    "aged_forward": dict(
        kind="sby", rtl="rtl/link/table_bank.sv", module="table_bank",
        change=lambda text: change_aged(text, "forward", "now"),
        broken=lambda text: change_aged(text, "forward", "oldest"),
        files=["rtl/link/table_bank.sv", "rtl/link/timeout_sweep.sv"], harness="table_bank_aged",
        extra=["sram_128x64_cut.sv"]),
}


def prepare(name, proof, broken, work):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    text = (ROOT / proof["rtl"]).read_text()
    change = proof["broken"] if broken else proof["change"]
    changed = rename_module(change(text), proof["module"], proof["module"] + "_changed")
    (work / (proof["module"] + "_changed.sv")).write_text(changed)
    for path in proof.get("files", [proof["rtl"]]):
        shutil.copy(ROOT / path, work / pathlib.Path(path).name)


def run_equiv(proof, work):
    module = proof["module"]
    script = work / "equiv.ys"
    script.write_text(
        "read_slang %s.sv --top %s\n"
        "read_slang %s_changed.sv --top %s_changed\n"
        "proc\n"
        "memory\n"
        "opt_clean\n"
        "equiv_make %s %s_changed equiv\n"
        "hierarchy -top equiv\n"
        "equiv_simple -undef\n"
        "equiv_status\n"
        "equiv_status -assert\n" % (module, module, module, module, module, module))
    log = work / "equiv.log"
    with log.open("w") as handle:
        code = subprocess.call(["yosys", "-s", "equiv.ys"], cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not counts:
        return "ERROR", "no result in %s" % log
    proven, unproven = counts[-1]
    if code == 0 and unproven == "0" and "Equivalence successfully proven!" in text:
        return "PASS", "%s signals equal" % proven
    names = sorted(set(re.findall(r"Unproven \$equiv \S+ (\S+)_gold ", text)))
    return "FAIL", "%s of %d signals unproven: %s" % (unproven, int(proven) + int(unproven), " ".join(names))


def run_sby(proof, work, task):
    shutil.copy(HERE / (proof["harness"] + ".sv"), work)
    for extra in proof.get("extra", []):
        shutil.copy(HERE / extra, work)
    shutil.copy(HERE / (proof["harness"] + ".sby"), work / "proof.sby")
    log = work / "sby.log"
    with log.open("w") as handle:
        subprocess.call(["sby", "-f", "-d", "proof_" + task, "proof.sby"], cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    status = work / ("proof_" + task) / "status"
    if not status.exists():
        return "ERROR", "no status, see %s" % log
    words = status.read_text().split()
    lines = [line.split("summary:", 1)[1].strip() for line in log.read_text().splitlines()
             if "summary:" in line and ("successful proof" in line or "failed assertion" in line or "returned" in line)]
    return (words[0] if words else "ERROR"), "; ".join(lines[-2:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--broken", action="store_true",
                        help="apply a change that is not equivalent and expect every proof to fail")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    names = args.names or list(PROOFS)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = []
    failed = False
    for name in names:
        proof = PROOFS[name]
        tasks = proof.get("tasks", ["prove"])
        for task in tasks:
            label = name if task == "prove" else name + "_" + task
            work = out / (label + ("_broken" if args.broken else ""))
            start = time.time()
            prepare(name, proof, args.broken, work)
            if proof["kind"] == "equiv":
                result, detail = run_equiv(proof, work)
            else:
                result, detail = run_sby(proof, work, task)
            seconds = time.time() - start
            expected = "FAIL" if args.broken else "PASS"
            ok = result == expected
            failed |= not ok
            summary.append((label, "broken" if args.broken else "mutant", result, expected,
                            "ok" if ok else "MISS", "%.1f" % seconds, detail))
            print("%-16s %-7s %-6s expected %-5s %-4s %7s s  %s" % summary[-1], flush=True)

    table = out / ("selftest.tsv" if args.broken else "summary.tsv")
    with table.open("w") as handle:
        handle.write("proof\tinput\tresult\texpected\tjudged\tseconds\tdetail\n")
        for row in summary:
            handle.write("\t".join(row) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Generates a small level with spare clusters in every kind of region, writes it and broken
# copies of it under the folder given, and runs scripts/check_spares.py on each: the clean
# level and a copy with a fix on used spares must pass, and each broken one must fail on its
# own fault.
import argparse
import re
import subprocess
import sys
from pathlib import Path

SUFFIX = "_ASAP7_75t_R"
ROW = 0.27
SITE = 0.054
UNITS = 1000
CHECK = Path(__file__).resolve().parent / "check_spares.py"
PASSING = ("clean", "used_with_mark")

REGIONS = [
    ("rows", "rows", (4, 4, 60, 116), 20),
    ("channel_0", "channel", (62, 4, 68, 116), None),
    ("hub", "hub", (70, 64, 110, 116), 20),
    ("spine", "spine", (70, 40, 196, 60), 20),
    ("notch", "notch", (120, 64, 196, 116), 20),
    ("strip_south", "strip", (70, 4, 196, 20), 28),
]

# index, region, lower left, flops
CLUSTERS = [
    (0, "rows", (20.0, 29.97), "core"),
    (1, "rows", (20.0, 89.91), "core"),
    (2, "hub", (75.0, 70.2), "cfg"),
    (3, "hub", (92.0, 104.22), "tck"),
    (4, "spine", (100.0, 49.95), "core"),
    (5, "notch", (150.0, 89.91), "core"),
    (6, "strip_south", (130.0, 11.88), None),
]

COMBINATIONAL = [("inv0", "INVx2", "A"), ("inv1", "INVx2", "A"), ("nand0", "NAND2xp5", "A B"),
                 ("nand1", "NAND2xp5", "A B"), ("nor0", "NOR2xp33", "A B"), ("nor1", "NOR2xp33", "A B"),
                 ("aoi22", "AOI22xp5", "A1 A2 B1 B2"), ("oai22", "OAI22xp5", "A1 A2 B1 B2"),
                 ("ao22", "AO22x1", "A1 A2 B1 B2"), ("xor", "XOR2xp5", "A B"), ("buf", "BUFx4", "A")]
WIDTHS = {"TIELOx1": 0.162, "INVx2": 0.216, "NAND2xp5": 0.216, "NOR2xp33": 0.216, "AOI22xp5": 0.324,
          "OAI22xp5": 0.324, "AO22x1": 0.486, "XOR2xp5": 0.486, "BUFx4": 0.378, "SDFHx1": 1.35, "DFFHQNx1": 1.08}
CLOCKS = {"core": ("core_clk", "rise", "core_leaf"), "cfg": ("cfg_clk", "rise", "cfg_gated"),
          "tck_rise": ("tck", "rise", "tck"), "tck_fall": ("tck", "fall", "tck_n")}
NEAR = [(-4.0, 2.7), (10.0, 4.05), (3.0, 9.18), (6.0, -4.05)]
NEAR_STRIP = [(-4.0, 2.7), (10.0, -3.78), (27.5, 0.27)]


def snap(value, step):
    return round(round(value / step) * step, 3)


class Level:
    def __init__(self):
        self.components = {}
        self.nets = {}
        self.ports = {"scan_in[0]": "INPUT", "scan_out[0]": "OUTPUT", "scan_en": "INPUT", "core_clk": "INPUT",
                      "cfg_clk": "INPUT", "tck": "INPUT"}
        self.plan = []
        self.chain = []

    def place(self, name, master, x, y, status="PLACED"):
        x, y = snap(x, SITE), snap(y, ROW)
        orient = "N" if round(y / ROW) % 2 == 0 else "FS"
        self.components[name] = [master, status, x, y, orient]
        return x, y, orient

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))

    def disconnect(self, inst, pin):
        for net, terms in self.nets.items():
            if (inst, pin) in terms:
                terms.remove((inst, pin))
                return net
        return None

    def near(self, cluster, dx, dy):
        x, y = CLUSTERS[cluster][2]
        return x + dx, y + dy


def build(omit=None, off_chain=(), clock_of=None):
    level = Level()
    clock_of = clock_of or {}
    for name, kind, box, bar in REGIONS:
        level.plan.append(f"region {name} {kind} {' '.join(f'{value:.3f}' for value in box)} "
                          + ("-" if bar is None else f"{bar:.2f}"))

    # spare clusters
    flops = {}
    for index, region, (x0, y0), flop_kind in CLUSTERS:
        if index == omit:
            continue
        cells = [("tie", "TIELOx1", "tie", "")] + [(suffix, master, "comb", pins) for suffix, master, pins in COMBINATIONAL]
        if flop_kind in ("core", "cfg"):
            cells.append(("flop", "SDFHx1", "flop", "D"))
        elif flop_kind == "tck":
            cells += [("tck_rise", "DFFHQNx1", "flop_unscanned", "D"), ("tck_fall", "DFFHQNx1", "flop_unscanned", "D")]
        x = snap(x0, SITE)
        y = snap(y0, ROW)
        lines = []
        for suffix, master, role, pins in cells:
            name = f"spare_{index}_{suffix}"
            _, _, orient = level.place(name, master + SUFFIX, x, y, "FIXED")
            clock, edge = "-", "-"
            if role.startswith("flop"):
                clock, edge, net = CLOCKS[flop_kind if flop_kind != "tck" else suffix]
                level.connect(clock_of.get(name, net), name, "CLK")
                if role == "flop":
                    flops[name] = clock_of.get(name + "_clock", clock)
            lines.append(f"spare {name} {master}{SUFFIX} {index} {role} {clock} {edge} {x:.3f} {y:.3f} {orient}")
            for pin in pins.split():
                level.connect(f"spare_{index}_tie_low", name, pin)
            x = round(x + WIDTHS[master], 3)
        level.connect(f"spare_{index}_tie_low", f"spare_{index}_tie", "L")
        level.plan.append(f"cluster {index} {region} {snap(x0, SITE):.3f} {y:.3f} {x:.3f} {y + ROW:.3f}")
        level.plan += lines

    # function cells around every cluster place, and repeaters in the channel
    for index, region, _, _ in CLUSTERS:
        for number, (dx, dy) in enumerate(NEAR_STRIP if region.startswith("strip") else NEAR):
            level.place(f"logic_{index}_{number}", ("INVx2" if number % 2 else "NAND2xp5") + SUFFIX,
                        *level.near(index, dx, dy))
    level.place("channel_repeater_0", "BUFx4" + SUFFIX, 64.0, 60.21)
    level.place("channel_repeater_1", "BUFx4" + SUFFIX, 64.5, 100.17)
    level.place("tap_0", "TAPCELL" + SUFFIX, 190.0, 118.8, "FIXED")
    level.place("filler_0", "FILLER" + SUFFIX, 190.0, 1.08)
    level.place("u_macro", "fakeregfile_64x64", 150.0, 125.0, "FIXED")

    # clock trees
    level.place("clkbuf_core", "BUFx4" + SUFFIX, *level.near(0, 6.0, -1.35))
    level.connect("core_clk", "PIN", "core_clk")
    level.connect("core_clk", "clkbuf_core", "A")
    level.connect("core_leaf", "clkbuf_core", "Y")
    level.place("cfg_gate", "ICGx1" + SUFFIX, *level.near(2, 6.0, 1.35))
    level.connect("cfg_clk", "PIN", "cfg_clk")
    level.connect("cfg_clk", "cfg_gate", "CLK")
    level.connect("cfg_gated", "cfg_gate", "GCLK")
    level.place("tck_inverter", "INVx2" + SUFFIX, *level.near(3, 6.0, -1.35))
    level.connect("tck", "PIN", "tck")
    level.connect("tck", "tck_inverter", "A")
    level.connect("tck_n", "tck_inverter", "Y")
    level.place("u_tap.state_0", "DFFHQNx1" + SUFFIX, *level.near(3, 2.0, -2.7))
    level.connect("tck", "u_tap.state_0", "CLK")
    level.place("u_tap.tdo_stage", "DFFHQNx1" + SUFFIX, *level.near(3, 2.0, 6.75))
    level.connect("tck_n", "u_tap.tdo_stage", "CLK")

    # scan enable
    level.place("scan_en_buffer", "BUFx2" + SUFFIX, *level.near(4, 6.0, 1.35))
    level.connect("scan_en", "PIN", "scan_en")
    level.connect("scan_en", "scan_en_buffer", "A")
    level.connect("scan_en_buffered", "scan_en_buffer", "Y")
    level.connect("scan_en_buffered", "cfg_gate", "SE")

    # function flops
    function_flops = {"u_core.q[0]": (0, "core"), "u_core.q[1]": (1, "core"), "u_core.q[2]": (4, "core"),
                      "u_core.q[3]": (5, "core"), "u_regs.data[0]": (2, "cfg"), "u_regs.data[1]": (2, "cfg")}
    for number, (name, (cluster, domain)) in enumerate(function_flops.items()):
        level.place(name, "SDFHx1" + SUFFIX, *level.near(cluster, 2.0 + number % 2 * 4, -2.7))
        level.connect(CLOCKS[domain][2], name, "CLK")
        flops[name] = CLOCKS[domain][0]

    # chain by clock, a lockup latch where it changes
    order = ["spare_0_flop", "u_core.q[0]", "spare_1_flop", "u_core.q[1]", "spare_4_flop", "u_core.q[2]",
             "spare_5_flop", "u_core.q[3]", "u_regs.data[0]", "u_regs.data[1]", "spare_2_flop"]
    order = [name for name in order if name in flops and name not in off_chain]
    order.sort(key=lambda name: flops[name] != "core_clk")
    buffered = {"u_core.q[0]": "BUFx2", "spare_1_flop": "HB1xp67"}
    source = ("PIN", "scan_in[0]")
    level.connect("scan_in_0", *source)
    net = "scan_in_0"
    previous = None
    inverted = 0
    for name in order:
        if previous and flops[previous] != flops[name]:
            latch = f"scan_lockup_0_{len(level.chain)}"
            level.place(latch, "DLLx1" + SUFFIX, *level.near(5, 8.0, 2.7))
            level.connect(CLOCKS["core" if flops[previous] == "core_clk" else "cfg"][2], latch, "CLK")
            level.connect(net, latch, "D")
            net = f"{latch}_q"
            level.connect(net, latch, "Q")
            level.chain.append(("lockup", latch, flops[previous], inverted))
        level.connect(net, name, "SI")
        level.connect("scan_en_buffered", name, "SE")
        inverted = 1 - inverted
        level.chain.append(("flop", name, flops[name], inverted))
        net = f"{name}_scan_out"
        level.connect(net, name, "QN")
        if name in buffered:
            repair = f"repair_{len(level.chain)}"
            level.place(repair, buffered[name] + SUFFIX, *level.near(4, 14.0, -3.0 + len(level.chain) * 0.27))
            level.connect(net, repair, "A")
            net = f"{repair}_y"
            level.connect(net, repair, "Y")
        previous = name
    level.place("scan_out_buffer_0", "BUFx2" + SUFFIX, *level.near(2, 10.0, -1.35))
    level.connect(net, "scan_out_buffer_0", "A")
    level.connect("scan_out_0", "scan_out_buffer_0", "Y")
    level.connect("scan_out_0", "PIN", "scan_out[0]")
    for name in off_chain:
        level.connect(f"spare_{name.split('_')[1]}_tie_low", name, "SI")
        level.connect("scan_en_buffered", name, "SE")
    return level


def write(level, folder, chains=True, base=None):
    folder.mkdir(parents=True, exist_ok=True)
    stamp = "# generated by scripts/spares_selftest.py"
    (folder / "spares.txt").write_text("\n".join([stamp] + level.plan) + "\n")
    if base is not None:
        (folder / "base_spares.txt").write_text("\n".join([stamp] + base) + "\n")

    if chains:
        flops = sum(kind == "flop" for kind, *_ in level.chain)
        lines = [stamp, f"chain 0 scan_in[0] scan_out[0] {flops} {len(level.chain) - flops} {flops % 2}"]
        lines += [f"{position} {kind} {name} {clock} {inverted}"
                  for position, (kind, name, clock, inverted) in enumerate(level.chain)]
        (folder / "chains.txt").write_text("\n".join(lines) + "\n")

    def escaped(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    lines = [stamp, "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_selftest ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {200 * UNITS} {130 * UNITS} ) ;",
             f"COMPONENTS {len(level.components)} ;"]
    for name, (master, status, x, y, orient) in level.components.items():
        lines.append(f"    - {escaped(name)} {master} + {status} ( {round(x * UNITS)} {round(y * UNITS)} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(level.ports)} ;"]
    for port, direction in level.ports.items():
        lines += [f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", "        + LAYER M4 ( -18 -18 ) ( 18 18 )", "        + PLACED ( 100 100 ) N ;"]
    lines += ["END PINS", "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
              "      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 200000 * ) ;", "END SPECIALNETS",
              f"NETS {len(level.nets)} ;"]
    for net, terms in level.nets.items():
        connections = [f"( {'PIN' if inst == 'PIN' else escaped(inst)} {pin} )" for inst, pin in terms]
        # long nets continue on further lines, and routing follows, as the router writes them
        lines.append(f"    - {escaped(net)} " + " ".join(connections[:3]))
        for start in range(3, len(connections), 3):
            lines.append("      " + " ".join(connections[start:start + 3]))
        lines += ["      + USE SIGNAL", "      + ROUTED M2 ( 1000 2000 ) ( 3000 * )",
                  "      NEW M3 ( 3000 2000 ) ( * 4000 ) VIA23 ;"]
    lines += ["END NETS", "END DESIGN"]
    (folder / "layout.def").write_text("\n".join(lines) + "\n")


def cases():
    def move(level):
        level.components["spare_6_buf"][2] = round(level.components["spare_6_buf"][2] + SITE, 3)

    def load_output(level):
        level.connect("spare_4_nand0_y", "spare_4_nand0", "Y")
        level.connect("spare_4_nand0_y", "logic_4_1", "A")

    def untie(level):
        level.disconnect("spare_5_nor1", "B")

    def foreign_tie(level):
        level.disconnect("spare_5_aoi22", "A1")
        level.connect("spare_4_tie_low", "spare_5_aoi22", "A1")

    def wrong_edge(level):
        level.disconnect("spare_3_tck_fall", "CLK")
        level.connect("tck", "spare_3_tck_fall", "CLK")

    def invert_enable(level):
        level.disconnect("spare_0_flop", "SE")
        level.place("scan_en_inverter", "INVx2" + SUFFIX, *level.near(0, 8.0, 1.35))
        level.connect("scan_en_buffered", "scan_en_inverter", "A")
        level.connect("scan_en_inverted", "scan_en_inverter", "Y")
        level.connect("scan_en_inverted", "spare_0_flop", "SE")

    def load_chain_output(level):
        net = level.disconnect("spare_5_flop", "QN")
        level.connect(net, "spare_5_flop", "QN")
        level.connect(net, "logic_5_0", "A")

    def unplanned(level):
        level.place("spare_9_inv0", "INVx2" + SUFFIX, 40.0, 60.21, "FIXED")

    def outside(level):
        level.place("stray_buffer", "BUFx2" + SUFFIX, 190.0, 30.24)

    def swap_in_chain(level):
        level.chain[2], level.chain[3] = level.chain[3], level.chain[2]

    def unparsed(level):
        level.plan.append("spare spare_0_extra INVx2_ASAP7_75t_R 0 comb")

    # a fix in cluster 2: a NAND of two register outputs, stored in the spare flop
    def rewire_nand(level):
        level.disconnect("spare_2_nand0", "A")
        level.connect("u_regs.data[0]_scan_out", "spare_2_nand0", "A")
        level.disconnect("spare_2_nand0", "B")
        level.connect("u_regs.data[1]_scan_out", "spare_2_nand0", "B")
        level.connect("fix_nand", "spare_2_nand0", "Y")
        level.connect("fix_nand", "logic_2_0", "A")

    def rewire_flop(level):
        level.disconnect("spare_2_flop", "D")
        level.connect("fix_nand", "spare_2_flop", "D")
        level.connect("spare_2_flop_scan_out", "logic_2_1", "A")

    def used_fix(level):
        rewire_nand(level)
        rewire_flop(level)
        level.plan += ["used spare_2_nand0 read_nand", "used spare_2_flop sticky"]

    def used_flop_unmarked(level):
        rewire_nand(level)
        rewire_flop(level)
        level.plan.append("used spare_2_nand0 read_nand")

    def used_moved(level):
        used_fix(level)
        level.components["spare_2_nand0"][2] = round(level.components["spare_2_nand0"][2] + SITE, 3)

    def used_resized(level):
        used_fix(level)
        level.components["spare_2_nand0"][0] = "NAND2xp33" + SUFFIX

    def used_off_chain(level):
        used_fix(level)
        level.disconnect("spare_2_flop", "QN")
        level.connect("fix_sticky", "spare_2_flop", "QN")
        level.connect("fix_sticky", "logic_2_1", "A")

    def used_undriven(level):
        used_fix(level)
        level.disconnect("spare_2_nand0", "B")
        level.connect("fix_dangling", "spare_2_nand0", "B")

    def used_unknown(level):
        used_fix(level)
        level.plan.append("used spare_2_nand7 read_nand")

    def used_plan_follows_move(level):
        used_moved(level)
        x = level.components["spare_2_nand0"][2]
        level.plan = [re.sub(r"^(spare spare_2_nand0 \S+ 2 comb - - )\S+", rf"\g<1>{x:.3f}", line) for line in level.plan]

    def used_twice(level):
        used_fix(level)
        level.plan.append("used spare_2_nand0 read_nor")

    def used_stale(level):
        used_fix(level)
        level.plan.append("used spare_4_nor0 read_nor")

    # name, build arguments, change, chain list written, expected message
    yield "clean", {}, None, True, None
    # leaving out the used cluster gives the hub the reach of a level built without it
    yield "used_with_mark", {}, used_fix, True, \
        r"^reach after, with the used cluster 2 left out.*\n(?:.*\n)*?hub +hub +1/2 +15 +51\.70 +logic_2_0 +20\.00 +8$"
    for index, region, kind in ((1, "rows", "rows"), (2, "hub", "hub"), (4, "spine", "spine"), (5, "notch", "notch"),
                                (6, "strip_south", "strip")):
        yield f"no_cluster_{kind}", {"omit": index}, None, True, rf"^  reach in region {region} \({kind}\): "
    yield "loaded_output", {}, load_output, True, r"spare_4_nand0/Y: output loaded by logic_4_1/A"
    yield "untied_input", {}, untie, True, r"spare_5_nor1/B: not tied, on no net"
    yield "foreign_tie", {}, foreign_tie, True, r"spare_5_aoi22/A1: not on its cluster's tie cell"
    yield "off_chain", {"off_chain": ("spare_1_flop",)}, None, True, r"spare_1_flop: on no chain"
    yield "swapped_in_chain", {}, swap_in_chain, True, \
        r"spare_1_flop/SI: fed by u_core.q\[0\]/QN, the chain puts u_core.q\[1\] before it"
    yield "wrong_clock", {"clock_of": {"spare_4_flop": "cfg_gated", "spare_4_flop_clock": "cfg_clk"}}, None, True, \
        r"spare_4_flop/CLK: traces to port cfg_clk, planned core_clk"
    yield "wrong_edge", {}, wrong_edge, True, r"spare_3_tck_fall/CLK: 0 inversions from tck, planned edge fall"
    yield "inverted_scan_enable", {}, invert_enable, True, r"spare_0_flop/SE: scan_en arrives inverted"
    yield "loaded_chain_output", {}, load_chain_output, True, r"spare_5_flop/QN: loads .*logic_5_0/A"
    yield "moved_spare", {}, move, True, r"spare_6_buf: at \([0-9.]+, 11\.880\), planned \([0-9.]+, 11\.880\)"
    yield "unplanned_spare", {}, unplanned, True, r"spare_9_inv0: a spare in the layout that the plan lacks"
    yield "outside_regions", {}, outside, True, r"1 function cells lie outside every region: stray_buffer"
    yield "unparsed_plan", {}, unparsed, True, r"spares.txt:\d+: not understood: spare spare_0_extra"
    yield "missing_chains", {}, None, False, r"missing or empty chain list"
    yield "used_without_mark", {}, rewire_nand, True, r"spare_2_nand0/Y: output loaded by logic_2_0/A"
    yield "used_flop_without_mark", {}, used_flop_unmarked, True, r"spare_2_flop/D: not on its cluster's tie cell"
    yield "used_moved", {}, used_moved, True, \
        r"spare_2_nand0 \(used for read_nand\): at \([0-9.]+, 70\.200\), planned"
    yield "used_resized", {}, used_resized, True, \
        r"spare_2_nand0 \(used for read_nand\): master NAND2xp33_ASAP7_75t_R, planned NAND2xp5"
    yield "used_unknown", {}, used_unknown, True, r"used mark on spare_2_nand7, which the plan holds as no spare"
    yield "used_off_chain", {}, used_off_chain, True, \
        r"spare_2_flop \(used for sticky\)/QN: loads logic_2_1/A, the chain puts port scan_out\[0\] after it"
    yield "used_undriven_input", {}, used_undriven, True, r"spare_2_nand0 \(used for read_nand\)/B: net fix_dangling has no driver"
    yield "used_plan_follows_move", {}, used_plan_follows_move, True, \
        r"lines other than used marks differ from the base plan .*, first 'spare spare_2_nand0 \S+ 2 comb - - 75\.654"
    yield "used_twice", {}, used_twice, True, r"spares.txt:\d+: spare_2_nand0 marked used twice"
    yield "used_stale_mark", {}, used_stale, True, r"spare_4_nor0 \(used for read_nor\): marked used, but wired as a spare"


def main():
    parser = argparse.ArgumentParser(description="Self-test of the spare-cell check on generated levels.")
    parser.add_argument("folder", help="build folder for the generated levels and their reports")
    parser.add_argument("--lef", action="append", help="cell LEF, passed to the check")
    args = parser.parse_args()
    root = Path(args.folder)
    misses = []
    count = 0
    for name, arguments, change, chains, expected in cases():
        level = build(**arguments)
        base = list(level.plan)
        if change:
            change(level)
        folder = root / name

        # a changed level is held to the plan it was built with, as check-spares-eco holds it
        changed = name.startswith("used_")
        write(level, folder, chains, base if changed else None)
        command = [sys.executable, str(CHECK), "--plan", str(folder / "spares.txt"), "--def", str(folder / "layout.def"),
                   "--chains", str(folder / "chains.txt"), "--report", str(folder / "report.txt"),
                   "--list", str(folder / "spares.tsv")]
        if changed:
            command += ["--base-plan", str(folder / "base_spares.txt")]
        for lef in args.lef or []:
            command += ["--lef", lef]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        (folder / "output.txt").write_text(output)
        last = output.strip().splitlines()[-1] if output.strip() else "(no output)"
        count += 1
        found = re.search(expected, output, re.M) if expected else None
        if name in PASSING:
            marks = {words[1]: words[2] for words in (line.split() for line in level.plan) if words[0] == "used"}
            listed = {}
            if (folder / "spares.tsv").is_file():
                rows = [line.split("\t") for line in (folder / "spares.tsv").read_text().splitlines()]
                if rows and "used" in rows[0]:
                    listed = {row[0]: row[rows[0].index("used")] for row in rows[1:] if row[-1] != "-"}
            if result.returncode != 0 or last != "check-spares spare_selftest: PASS":
                misses.append(f"{name}: the level does not pass ({last}), see {folder / 'output.txt'}")
            elif expected and not found:
                misses.append(f"{name}: passes without '{expected}', see {folder / 'output.txt'}")
            elif listed != marks:
                misses.append(f"{name}: the spare list marks {sorted(listed.items())} used, the plan "
                              f"{sorted(marks.items())}")
            else:
                print(f"{name}: passes" + (f", {output[found.start():].splitlines()[0].strip()}" if found else ""))
            continue
        whole_region = name.startswith("no_cluster_")
        if result.returncode != 1 or not found:
            misses.append(f"{name}: no failure on '{expected}' ({last}), see {folder / 'output.txt'}")
        elif whole_region and last != "check-spares spare_selftest: FAIL (1 failures)":
            misses.append(f"{name}: more than the reach fails ({last}), see {folder / 'output.txt'}")
        else:
            line = output[found.start():].splitlines()[0].strip()
            print(f"{name}: fails, {line}")
    for miss in misses:
        print(miss)
    if misses:
        print(f"spare check self-test: {len(misses)} of {count} cases missed")
        sys.exit(1)
    print(f"spare check self-test: {len(PASSING)} good levels pass (clean, a fix with its used marks), "
          f"{count - len(PASSING)} broken ones fail on their fault")


if __name__ == "__main__":
    main()

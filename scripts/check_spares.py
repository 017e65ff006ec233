#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

KINDS = ("rows", "hub", "spine", "notch", "strip", "channel")
ROLES = ("tie", "comb", "flop", "flop_unscanned")
EDGES = ("rise", "fall")
NOT_FUNCTION = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
STATEMENT_END = re.compile(r"[+;]")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
KIT_LEFS = [f"platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]


class Failures:
    def __init__(self):
        self.items = []

    def add(self, message, region=None):
        self.items.append((message, region))

    def regions(self):
        return {region for _, region in self.items if region}


def clean(name):
    return name.replace("\\", "") if "\\" in name else name


def readable(path, failures, what):
    if not path or not Path(path).is_file() or Path(path).stat().st_size == 0:
        failures.add(f"missing or empty {what} {path}")
        return False
    return True


# lef

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lefs(paths, failures):
    masters = {}
    for path in paths:
        if not readable(path, failures, "LEF"):
            continue
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif words[0] == "CLASS" and pin is None and not master.kind:
                    master.kind = words[1].rstrip(";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    master.pins[pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1].rstrip(";")
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# plan

class Region:
    def __init__(self, name, kind, box, bar):
        self.name = name
        self.kind = kind
        self.box = box
        self.bar = bar
        self.clusters = []

    def holds(self, x, y):
        return self.box[0] <= x <= self.box[2] and self.box[1] <= y <= self.box[3]


class Cluster:
    def __init__(self, index, region, box):
        self.index = index
        self.region = region
        self.box = box
        self.spares = []
        self.whole = False


class Spare:
    def __init__(self, name, master, cluster, role, clock, edge, x, y, orient):
        self.name = name
        self.master = master
        self.cluster = cluster
        self.role = role
        self.clock = clock
        self.edge = edge
        self.x = x
        self.y = y
        self.orient = orient
        self.placed = None
        self.whole = False
        self.used = None
        self.rewired = False

    def label(self):
        return f"{self.name} (used for {self.used})" if self.used else self.name


def numbers(words, where, failures):
    try:
        return [float(word) for word in words]
    except ValueError:
        failures.add(f"{where}: not a number in {' '.join(words)}")
        return None


def read_plan(path, failures):
    regions = {}
    clusters = {}
    spares = {}
    marks = []
    if not readable(path, failures, "spare plan"):
        return regions, clusters, spares
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "region" and len(words) == 8:
                name, kind = words[1], words[2]
                box = numbers(words[3:7], where, failures)
                if kind not in KINDS:
                    failures.add(f"{where}: region {name} of unknown kind {kind}")
                    continue
                if name in regions:
                    failures.add(f"{where}: region {name} given twice")
                    continue
                if kind == "channel":
                    bar = None
                    if words[7] != "-":
                        failures.add(f"{where}: channel {name} has a bar, channels are reported without one")
                else:
                    bar = numbers(words[7:8], where, failures)
                    if bar is None:
                        continue
                    bar = bar[0]
                if box is not None:
                    regions[name] = Region(name, kind, box, bar)
            elif words[0] == "cluster" and len(words) == 7:
                index, region = words[1], words[2]
                box = numbers(words[3:7], where, failures)
                if region not in regions:
                    failures.add(f"{where}: cluster {index} in region {region}, which no earlier line names")
                elif regions[region].kind == "channel":
                    failures.add(f"{where}: cluster {index} in channel {region}, which holds no cluster", region)
                elif index in clusters:
                    failures.add(f"{where}: cluster {index} given twice", region)
                elif box is not None:
                    clusters[index] = Cluster(index, regions[region], box)
                    regions[region].clusters.append(clusters[index])
            elif words[0] == "spare" and len(words) == 10:
                name, master, cluster, role, clock, edge = words[1:7]
                place = numbers(words[7:9], where, failures)
                if cluster not in clusters:
                    failures.add(f"{where}: spare {name} in cluster {cluster}, which no earlier line names")
                    continue
                region = clusters[cluster].region.name
                if name in spares:
                    failures.add(f"{where}: spare {name} given twice", region)
                elif role not in ROLES:
                    failures.add(f"{where}: spare {name} of unknown role {role}", region)
                elif role.startswith("flop") and (clock == "-" or edge not in EDGES):
                    failures.add(f"{where}: flop {name} without a clock and edge", region)
                elif not role.startswith("flop") and (clock != "-" or edge != "-"):
                    failures.add(f"{where}: {role} cell {name} with a clock", region)
                elif not name.startswith(f"spare_{cluster}_"):
                    failures.add(f"{where}: spare {name} is not named after its cluster {cluster}", region)
                elif place is not None:
                    spare = Spare(name, master, clusters[cluster], role, clock, edge, place[0], place[1], words[9])
                    spares[name] = spare
                    clusters[cluster].spares.append(spare)
            elif words[0] == "used" and len(words) == 3:
                marks.append((where, words[1], words[2]))
            else:
                failures.add(f"{where}: not understood: {line.strip()[:100]}")
    if not regions:
        failures.add(f"{path}: no region lines")
    if not clusters:
        failures.add(f"{path}: no cluster lines")
    if not spares:
        failures.add(f"{path}: no spare lines")

    # used marks follow the spare lines, but are read in any order
    for where, name, gate in marks:
        spare = spares.get(name)
        if spare is None:
            failures.add(f"{where}: used mark on {name}, which the plan holds as no spare")
        elif spare.used:
            failures.add(f"{where}: {name} marked used twice", spare.cluster.region.name)
        else:
            spare.used = gate
    return regions, clusters, spares


# A changed level's plan must be its base plan with used marks added, so that a spare moved
# by the change cannot pass against a plan written from the changed layout.
def check_base_plan(path, base, failures):
    def statements(name):
        with open(name) as stream:
            return [" ".join(words) for words in (line.split() for line in stream)
                    if words and not words[0].startswith("#") and words[0] != "used"]

    if not readable(path, failures, "spare plan") or not readable(base, failures, "base spare plan"):
        return
    ours, theirs = statements(path), statements(base)
    if ours == theirs:
        return
    differing = [index for index in range(max(len(ours), len(theirs)))
                 if index >= len(ours) or index >= len(theirs) or ours[index] != theirs[index]]
    first = differing[0]
    shown = ours[first] if first < len(ours) else "(nothing)"
    expected = theirs[first] if first < len(theirs) else "(nothing)"
    failures.add(f"{path}: {len(differing)} lines other than used marks differ from the base plan {base}, "
                 f"first '{shown}' where the base plan has '{expected}'")


# chains

def read_chains(path, failures):
    chains = {}
    where_is = {}
    if not readable(path, failures, "chain list"):
        return chains, where_is
    chain = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 7 and all(word.isdigit() for word in words[4:7]):
                chain = {"index": words[1], "input": words[2], "output": words[3], "flops": int(words[4]),
                         "lockups": int(words[5]), "elements": []}
                chains[words[1]] = chain
            elif chain is not None and len(words) == 5 and words[0].isdigit() and words[1] in ("flop", "lockup"):
                if int(words[0]) != len(chain["elements"]):
                    failures.add(f"{where}: position {words[0]} out of order in chain {chain['index']}")
                element = {"kind": words[1], "name": words[2], "clock": words[3]}
                if words[2] in where_is:
                    failures.add(f"{where}: {words[2]} stands twice in the chains")
                where_is[words[2]] = (chain, len(chain["elements"]))
                chain["elements"].append(element)
            else:
                failures.add(f"{where}: not understood: {line.strip()[:100]}")
    for chain in chains.values():
        counted = Counter(element["kind"] for element in chain["elements"])
        if counted["flop"] != chain["flops"] or counted["lockup"] != chain["lockups"]:
            failures.add(f"{path}: chain {chain['index']} lists {counted['flop']} flops and {counted['lockup']} "
                         f"lockup latches, its header {chain['flops']} and {chain['lockups']}")
    if not chains:
        failures.add(f"{path}: no chain lines")
    return chains, where_is


# def

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}


def read_def(path, failures):
    layout = Layout()
    if not readable(path, failures, "DEF"):
        return layout
    components = layout.components
    nets = layout.nets
    pin_net = layout.pin_net
    counts = {}
    ended = set()
    section = None
    statement = ""
    net = None
    connecting = False
    # Only the connections ahead of a net's first + or ; are read. Routing points look like
    # connections, so a line that starts with + or NEW ends the net's connections.
    with open(path) as stream:
        for line in stream:
            if section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = clean(words[1])
                    nets[net] = []
                    body = words[2] if len(words) > 2 else ""
                    connecting = True
                elif connecting and stripped.startswith("("):
                    body = stripped
                else:
                    connecting = False
                    if stripped.startswith("END NETS"):
                        section = None
                        ended.add("NETS")
                    continue
                end = STATEMENT_END.search(body)
                if end:
                    body = body[:end.start()]
                    connecting = False
                for inst, pin in CONNECTION.findall(body):
                    if inst == "PIN":
                        pin = clean(pin)
                    else:
                        inst = clean(inst)
                        pin_net[(inst, pin)] = net
                    nets[net].append((inst, pin))
                continue
            if section == "SKIP":
                if line.startswith("END "):
                    section = None
                continue
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    ended.add("COMPONENTS")
                    continue
                statement += line
                if ";" not in line:
                    continue
                words = statement.split(None, 3)
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    failures.add(f"{path}: component not understood: {' '.join(words)[:100]}")
                    continue
                placed = PLACEMENT.search(words[3]) if len(words) > 3 else None
                if placed:
                    components[clean(words[1])] = (words[2], placed.group(1), int(placed.group(2)),
                                                   int(placed.group(3)), placed.group(4))
                else:
                    components[clean(words[1])] = (words[2], "UNPLACED", 0, 0, "N")
                continue
            if section == "PINS":
                if line.startswith("END PINS"):
                    section = None
                    ended.add("PINS")
                    continue
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", stripped)
                    layout.ports[clean(stripped.split()[1])] = direction.group(1) if direction else ""
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                layout.design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
                section = words[0]
                counts[section] = int(words[1])
            elif words[0] in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS",
                              "PROPERTYDEFINITIONS", "FILLS", "PINPROPERTIES", "SLOTS", "STYLES"):
                section = "SKIP"
            elif words[:2] == ["END", "DESIGN"]:
                ended.add("DESIGN")
    for name, count in (("COMPONENTS", len(components)), ("PINS", len(layout.ports)), ("NETS", len(nets))):
        if name not in counts or name not in ended:
            failures.add(f"{path}: no whole {name} section")
        elif counts[name] != count:
            failures.add(f"{path}: {name} gives {counts[name]} and holds {count}")
    if "DESIGN" not in ended or layout.design is None:
        failures.add(f"{path}: no DESIGN line or END DESIGN")
    if layout.units is None:
        failures.add(f"{path}: no UNITS DISTANCE MICRONS")
        layout.units = 1000
    return layout


# connectivity

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters

    def master(self, inst):
        component = self.layout.components.get(inst)
        return self.masters.get(component[0]) if component else None

    def master_name(self, inst):
        component = self.layout.components.get(inst)
        return component[0] if component else ""

    def direction(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout.ports.get(pin, ""), "")
        master = self.master(inst)
        return master.pins.get(pin, "") if master else ""

    # A block's pins have no direction without its LEF, so they count as loads, never as drivers.
    def drivers(self, net):
        return [term for term in self.layout.nets.get(net, []) if self.direction(*term) == "OUTPUT"]

    def loads(self, net):
        return [term for term in self.layout.nets.get(net, []) if self.direction(*term) != "OUTPUT"]

    def trace_back(self, inst, pin, through):
        """Driver behind buffers, inverters or clock gates that `through` lets pass, and the inversions on the way."""
        inversions = 0
        for _ in range(256):
            net = self.layout.pin_net.get((inst, pin))
            if net is None:
                return None, inversions, f"{inst}/{pin} has no net"
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, inversions, f"net {net} has {len(drivers)} drivers"
            inst, pin = drivers[0]
            if inst == "PIN":
                return drivers[0], inversions, None
            master = self.master_name(inst)
            if "buffer" in through and BUFFER.match(master):
                pin = "A"
            elif "inverter" in through and INVERTER.match(master):
                pin = "A"
                inversions += 1
            elif "gate" in through and CLOCK_GATE.match(master):
                pin = "CLK"
            else:
                return drivers[0], inversions, None
        return None, inversions, f"no end to the path behind {inst}/{pin}"

    def trace_forward(self, inst, pin):
        """Loads behind buffers that repair may add."""
        ends = []
        queue = [(inst, pin)]
        for _ in range(4096):
            if not queue:
                return ends
            inst, pin = queue.pop()
            net = self.layout.pin_net.get((inst, pin))
            if net is None:
                continue
            for load in self.loads(net):
                if load[0] != "PIN" and load[1] == "A" and BUFFER.match(self.master_name(load[0])):
                    queue.append((load[0], "Y"))
                else:
                    ends.append(load)
        return ends + [("...", "more")]


def shown_term(term):
    return f"port {term[1]}" if term[0] == "PIN" else f"{term[0]}/{term[1]}"


# checks

def check_plan_masters(spares, masters, failures):
    for spare in spares.values():
        region = spare.cluster.region.name
        master = masters.get(spare.master)
        if master is None:
            failures.add(f"{spare.name}: master {spare.master} is in no LEF", region)
            continue
        pins = set(master.pins)
        fitting = {
            "tie": not master.inputs() and len(master.outputs()) == 1,
            "comb": "CLK" not in pins and master.outputs() == ["Y"],
            "flop": {"CLK", "D", "SI", "SE", "QN"} <= pins,
            "flop_unscanned": {"CLK", "D", "QN"} <= pins and "SI" not in pins,
        }
        if not fitting[spare.role]:
            failures.add(f"{spare.name}: master {spare.master} does not fit the role {spare.role}", region)
    for cluster in {spare.cluster for spare in spares.values()}:
        ties = [spare for spare in cluster.spares if spare.role == "tie"]
        if len(ties) != 1:
            failures.add(f"cluster {cluster.index}: {len(ties)} tie cells in the plan", cluster.region.name)
        if cluster.region.kind == "strip" and any(spare.role.startswith("flop") for spare in cluster.spares):
            failures.add(f"cluster {cluster.index}: a flop in strip {cluster.region.name}", cluster.region.name)


def box_of(master, x, y, orient):
    width, height = master.width, master.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_places(spares, clusters, regions, layout, masters, failures):
    unit = layout.units
    tolerance = 1.0 / unit + 1e-9
    for spare in spares.values():
        region = spare.cluster.region.name
        component = layout.components.get(spare.name)
        if component is None:
            failures.add(f"{spare.label()}: not in the layout", region)
            continue
        master, status, x, y, orient = component
        spare.placed = (master, x / unit, y / unit, orient)
        wrong = []
        if master != spare.master:
            wrong.append(f"master {master}, planned {spare.master}")
        if abs(x / unit - spare.x) > tolerance or abs(y / unit - spare.y) > tolerance:
            wrong.append(f"at ({x / unit:.3f}, {y / unit:.3f}), planned ({spare.x:.3f}, {spare.y:.3f})")
        if orient != spare.orient:
            wrong.append(f"orientation {orient}, planned {spare.orient}")
        if status != "FIXED":
            wrong.append(f"{status}, not FIXED")
        if wrong:
            failures.add(f"{spare.label()}: {', '.join(wrong)}", region)
        else:
            spare.whole = True

    for name in layout.components:
        if name.startswith("spare_") and name not in spares:
            failures.add(f"{name}: a spare in the layout that the plan lacks")

    ordered = list(regions.values())
    for cluster in clusters.values():
        region = cluster.region.name
        if not cluster.spares:
            failures.add(f"cluster {cluster.index}: no spares in the plan", region)
            continue
        cluster.whole = all(spare.whole for spare in cluster.spares)
        if not cluster.whole:
            failures.add(f"cluster {cluster.index} in {region} is not whole", region)
            continue
        boxes = [box_of(masters[spare.master], *spare.placed[1:]) for spare in cluster.spares
                 if spare.master in masters]
        if len(boxes) == len(cluster.spares):
            placed = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                      max(box[2] for box in boxes), max(box[3] for box in boxes))
            if any(abs(placed[side] - cluster.box[side]) > tolerance for side in range(4)):
                failures.add(f"cluster {cluster.index}: its cells span ({placed[0]:.3f}, {placed[1]:.3f}) "
                             f"({placed[2]:.3f}, {placed[3]:.3f}), the plan gives "
                             f"({cluster.box[0]:.3f}, {cluster.box[1]:.3f}) ({cluster.box[2]:.3f}, {cluster.box[3]:.3f})",
                             region)
        x = (cluster.box[0] + cluster.box[2]) / 2
        y = (cluster.box[1] + cluster.box[3]) / 2
        first = next((candidate for candidate in ordered if candidate.holds(x, y)), None)
        if first is not cluster.region:
            failures.add(f"cluster {cluster.index}: its centre lies in {first.name if first else 'no region'}, "
                         f"the plan puts it in {region}", region)


def check_ties_and_loads(spares, clusters, netlist, failures):
    layout = netlist.layout
    for cluster in clusters.values():
        region = cluster.region.name
        ties = [spare for spare in cluster.spares if spare.role == "tie"]
        members = {spare.name for spare in cluster.spares}
        tie_net = None
        if len(ties) == 1 and ties[0].name in layout.components:
            tie = ties[0]
            master = netlist.master(tie.name)
            output = master.outputs()[0] if master and master.outputs() else "L"
            tie_net = layout.pin_net.get((tie.name, output))
            if tie_net is None:
                failures.add(f"{tie.name}: its output drives no net", region)
            else:
                for inst, pin in layout.nets[tie_net]:
                    if (inst, pin) == (tie.name, output):
                        continue
                    if inst not in members or netlist.direction(inst, pin) != "INPUT":
                        tie.rewired = True
                        if not tie.used:
                            failures.add(f"{tie.name}: drives {shown_term((inst, pin))}, which is no spare input "
                                         f"of its cluster", region)

        for spare in cluster.spares:
            master = netlist.master(spare.name)
            if master is None or spare.name not in layout.components:
                continue
            exempt = {"flop": {"SI", "SE", "CLK"}, "flop_unscanned": {"CLK"}}.get(spare.role, set())
            for pin in master.inputs():
                if pin in exempt:
                    continue
                net = layout.pin_net.get((spare.name, pin))
                if net is None:
                    failures.add(f"{spare.name}/{pin}: not tied, on no net", region)
                elif tie_net is None or net != tie_net:
                    spare.rewired = True
                    drivers = netlist.drivers(net)
                    if not spare.used:
                        listed = ", ".join(shown_term(term) for term in drivers) or "nothing"
                        failures.add(f"{spare.name}/{pin}: not on its cluster's tie cell, net {net} driven by {listed}",
                                     region)
                    elif not drivers and all(netlist.direction(*term) == "INPUT" for term in layout.nets[net]):
                        failures.add(f"{spare.label()}/{pin}: net {net} has no driver", region)

            if spare.role in ("comb", "flop_unscanned"):
                for pin in master.outputs():
                    net = layout.pin_net.get((spare.name, pin))
                    others = [term for term in layout.nets.get(net, []) if term != (spare.name, pin)]
                    if others:
                        spare.rewired = True
                        if not spare.used:
                            listed = ", ".join(shown_term(term) for term in others[:4])
                            failures.add(f"{spare.name}/{pin}: output loaded by {listed}", region)


def scan_input(netlist, name):
    master = netlist.master(name)
    return "SI" if master and "SI" in master.pins else "D"


def check_flops(spares, chains, where_is, netlist, scan_enable, failures):
    clock_path = ("buffer", "inverter", "gate")
    for spare in spares.values():
        if not spare.role.startswith("flop") or spare.name not in netlist.layout.components:
            continue
        region = spare.cluster.region.name

        driver, inversions, problem = netlist.trace_back(spare.name, "CLK", clock_path)
        if problem:
            failures.add(f"{spare.name}/CLK: {problem}", region)
        elif driver != ("PIN", spare.clock):
            failures.add(f"{spare.name}/CLK: traces to {shown_term(driver)}, planned {spare.clock}", region)
        elif ("fall" if inversions % 2 else "rise") != spare.edge:
            failures.add(f"{spare.name}/CLK: {inversions} inversions from {spare.clock}, planned edge {spare.edge}",
                         region)

        if spare.role == "flop_unscanned":
            if spare.name in where_is:
                failures.add(f"{spare.name}: unscanned flop stands in chain {where_is[spare.name][0]['index']}", region)
            continue

        if spare.name not in where_is:
            failures.add(f"{spare.label()}: on no chain", region)
            ends = netlist.trace_forward(spare.name, "QN")
            if ends and not spare.used:
                failures.add(f"{spare.name}/QN: output loaded by {', '.join(shown_term(term) for term in ends[:4])}",
                             region)
            continue
        chain, position = where_is[spare.name]
        elements = chain["elements"]
        if elements[position]["clock"] != spare.clock:
            failures.add(f"{spare.name}: on chain {chain['index']} at {elements[position]['clock']}, "
                         f"planned {spare.clock}", region)

        before = elements[position - 1]["name"] if position else None
        driver, _, problem = netlist.trace_back(spare.name, "SI", ("buffer",))
        if problem:
            failures.add(f"{spare.name}/SI: {problem}", region)
        elif (driver[0] != before) if before else (driver != ("PIN", chain["input"])):
            failures.add(f"{spare.name}/SI: fed by {shown_term(driver)}, the chain puts "
                         f"{before or 'port ' + chain['input']} before it", region)

        if position == len(elements) - 1:
            expected = [("PIN", chain["output"])]
        else:
            following = elements[position + 1]["name"]
            expected = [(following, scan_input(netlist, following))]
        ends = netlist.trace_forward(spare.name, "QN")
        if ends != expected:
            spare.rewired = True
        listed = ", ".join(shown_term(term) for term in ends[:4]) or "nothing"
        if spare.used and expected[0] not in ends:
            failures.add(f"{spare.label()}/QN: loads {listed}, the chain puts {shown_term(expected[0])} after it",
                         region)
        elif ends != expected and not spare.used:
            failures.add(f"{spare.name}/QN: loads {listed}, the chain puts only {shown_term(expected[0])} after it",
                         region)

        driver, inversions, problem = netlist.trace_back(spare.name, "SE", ("buffer", "inverter"))
        if problem:
            failures.add(f"{spare.name}/SE: {problem}", region)
        elif driver != ("PIN", scan_enable):
            failures.add(f"{spare.name}/SE: traces to {shown_term(driver)}, not to {scan_enable}", region)
        elif inversions % 2:
            failures.add(f"{spare.name}/SE: {scan_enable} arrives inverted", region)


# A used mark on a spare that the layout still wires as a spare would hide a free spare
# from the reach after and from the list.
def check_used(spares, failures):
    for spare in spares.values():
        if spare.used and spare.placed is not None and not spare.rewired:
            failures.add(f"{spare.label()}: marked used, but wired as a spare (inputs on its tie, output unloaded)",
                         spare.cluster.region.name)


# A cell may reach a cluster of a neighbouring region; the bar is that of its own region.
def function_cells(regions, layout, masters, spares, failures):
    unit = layout.units
    ordered = list(regions.values())
    cells = []
    outside = []
    unknown = set()
    for name, (master_name, status, x, y, orient) in layout.components.items():
        if name in spares or NOT_FUNCTION.match(master_name):
            continue
        master = masters.get(master_name)
        if master is None:
            if KIT_CELL.search(master_name):
                unknown.add(master_name)
            continue
        if master.kind and master.kind != "CORE":
            continue
        box = box_of(master, x / unit, y / unit, orient)
        cx = (box[0] + box[2]) / 2
        cy = (box[1] + box[3]) / 2
        region = next((candidate for candidate in ordered if candidate.holds(cx, cy)), None)
        if region is None:
            outside.append((name, cx, cy))
            continue
        cells.append((name, region, cx, cy))
    for master_name in sorted(unknown):
        failures.add(f"master {master_name} is in no LEF")
    if outside:
        listed = ", ".join(f"{name} at ({x:.2f}, {y:.2f})" for name, x, y in outside[:5])
        failures.add(f"{len(outside)} function cells lie outside every region: {listed}"
                     + (" and more" if len(outside) > 5 else ""))
    return cells


def reach(regions, cells, boxes):
    figures = {name: {"cells": 0, "worst": None, "cell": "", "over": 0} for name in regions}
    for name, region, cx, cy in cells:
        distance = min((max(x0 - cx, 0.0, cx - x1) + max(y0 - cy, 0.0, cy - y1) for x0, y0, x1, y1 in boxes),
                       default=float("inf"))
        figure = figures[region.name]
        figure["cells"] += 1
        if figure["worst"] is None or distance > figure["worst"]:
            figure["worst"] = distance
            figure["cell"] = name
        if region.bar is not None and distance > region.bar + 1e-9:
            figure["over"] += 1
    return figures


def check_reach(regions, figures, failures):
    for region in regions.values():
        figure = figures[region.name]
        if region.bar is None or not figure["over"]:
            continue
        worst = "no whole cluster" if figure["worst"] == float("inf") else f"{figure['worst']:.2f} um"
        failures.add(f"reach in region {region.name} ({region.kind}): {figure['over']} cells beyond the "
                     f"{region.bar:.2f} um bar, worst {figure['cell']} at {worst}", region.name)


# report

def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


def shown_worst(figure):
    if figure["worst"] is None:
        return "-"
    return "none" if figure["worst"] == float("inf") else f"{figure['worst']:.2f}"


def cluster_list(clusters):
    indices = [cluster.index for cluster in sorted(clusters, key=lambda cluster: int(cluster.index))]
    return ("cluster " if len(indices) == 1 else "clusters ") + ", ".join(indices)


def report_lines(level, paths, regions, spares, masters, figures, after, failures):
    lines = [f"check-spares {level}: plan {paths['plan']}, layout {paths['def']}, chains {paths['chains']}", ""]
    used = [spare for spare in spares.values() if spare.used]
    left_out = {spare.cluster for spare in used}
    if used:
        lines.append("reach before, with every cluster:")
    header = ["region", "kind", "clusters", "spares", "area um2", "cells", "worst um", "worst cell", "bar um", "verdict"]
    rows = []
    failed = failures.regions()
    for region in regions.values():
        members = [spare for cluster in region.clusters for spare in cluster.spares]
        area = sum(masters[spare.master].width * masters[spare.master].height for spare in members
                   if spare.master in masters)
        figure = figures.get(region.name, {"cells": 0, "worst": None, "cell": ""})
        whole = sum(cluster.whole for cluster in region.clusters)
        if region.bar is None:
            verdict = "no bar"
        else:
            verdict = "FAIL" if region.name in failed else "PASS"
        rows.append([region.name, region.kind, f"{whole}/{len(region.clusters)}", str(len(members)), f"{area:.2f}",
                     str(figure["cells"]), shown_worst(figure), figure["cell"] or "-",
                     "-" if region.bar is None else f"{region.bar:.2f}", verdict])
    lines += table(header, rows)

    # The bar is judged before only: a used cluster is spent by the fix that took it.
    if used:
        lines += ["", f"reach after, with the used {cluster_list(left_out)} left out "
                      "(reported, not judged against the bar):"]
        header = ["region", "kind", "clusters", "cells", "worst um", "worst cell", "bar um", "beyond bar"]
        rows = []
        for region in regions.values():
            figure = after.get(region.name, {"cells": 0, "worst": None, "cell": "", "over": 0})
            kept = sum(cluster.whole and cluster not in left_out for cluster in region.clusters)
            rows.append([region.name, region.kind, f"{kept}/{len(region.clusters)}", str(figure["cells"]),
                         shown_worst(figure), figure["cell"] or "-",
                         "-" if region.bar is None else f"{region.bar:.2f}",
                         "-" if region.bar is None else str(figure["over"])])
        lines += table(header, rows)

    roles = Counter(spare.role for spare in spares.values())
    clocks = Counter(f"{spare.clock} {spare.edge}" for spare in spares.values() if spare.role.startswith("flop"))
    lines += ["",
              f"{level} spares: {len(spares)} in {len({spare.cluster for spare in spares.values()})} clusters",
              "by role: " + (", ".join(f"{role} {roles[role]}" for role in ROLES if roles[role]) or "none"),
              "flops by clock: " + (", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items())) or "none")]
    if used:
        lines.append(f"used: {len(used)} in {cluster_list(left_out)}")
        lines += table(["  instance", "cell", "role", "gate"],
                       [[f"  {spare.name}", spare.master, spare.role, spare.used] for spare in used])
    else:
        lines.append("used: none")
    if failures.items:
        lines += ["", "failures:"]
        lines += [f"  {message}" for message, _ in failures.items]
    lines += ["", f"check-spares {level}: " + (f"FAIL ({len(failures.items)} failures)" if failures.items else "PASS")]
    return lines


# The used column is written only for a plan with used marks, so that the lists of
# release 1.2 keep their columns.
def write_list(path, level, spares):
    marked = any(spare.used for spare in spares.values())
    lines = ["\t".join(["name", "cell", "clock", "edge", "x", "y", "orientation", "level", "cluster", "region",
                        "role"] + (["used"] if marked else []))]
    for spare in spares.values():
        if spare.placed is None:
            continue
        master, x, y, orient = spare.placed
        lines.append("\t".join([spare.name, master, spare.clock, spare.edge, f"{x:.3f}", f"{y:.3f}", orient, level,
                                spare.cluster.index, spare.cluster.region.name, spare.role]
                               + ([spare.used or "-"] if marked else [])))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed level's spare cells to their plan.")
    parser.add_argument("--plan", required=True, help="spare plan (spares.txt)")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--chains", required=True, help="chain list (chains.txt)")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the kit's three libraries)")
    parser.add_argument("--base-plan", help="plan that the given one must equal but for used marks")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
    parser.add_argument("--report", help="copy of the report")
    parser.add_argument("--list", dest="spare_list", help="spare list for the hand-off set (TSV)")
    args = parser.parse_args()

    failures = Failures()
    lefs = args.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            failures.add("FLOW_HOME is not set and no --lef is given")
        lefs = [os.path.join(flow_home or "", path) for path in KIT_LEFS]
    masters = read_lefs(lefs, failures)
    regions, clusters, spares = read_plan(args.plan, failures)
    if args.base_plan:
        check_base_plan(args.plan, args.base_plan, failures)
    chains, where_is = read_chains(args.chains, failures)
    started = time.monotonic()
    layout = read_def(args.layout, failures)
    parsed = time.monotonic() - started
    print(f"read {args.layout}: {len(layout.components)} components, {len(layout.nets)} nets in {parsed:.1f} s")
    level = layout.design or Path(args.layout).parent.name

    netlist = Netlist(layout, masters)
    check_plan_masters(spares, masters, failures)
    check_places(spares, clusters, regions, layout, masters, failures)
    check_ties_and_loads(spares, clusters, netlist, failures)
    check_flops(spares, chains, where_is, netlist, args.scan_enable, failures)
    check_used(spares, failures)

    cells = function_cells(regions, layout, masters, spares, failures)
    whole = [cluster for cluster in clusters.values() if cluster.whole]
    figures = reach(regions, cells, [cluster.box for cluster in whole])
    check_reach(regions, figures, failures)
    left_out = {spare.cluster for spare in spares.values() if spare.used}
    after = reach(regions, cells, [cluster.box for cluster in whole if cluster not in left_out]) if left_out else figures

    paths = {"plan": args.plan + (f" (base {args.base_plan})" if args.base_plan else ""), "def": args.layout,
             "chains": args.chains}
    lines = report_lines(level, paths, regions, spares, masters, figures, after, failures)
    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    if args.spare_list:
        write_list(args.spare_list, level, spares)
    sys.exit(1 if failures.items else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

TARGETS = {
    "link": {
        "utilization": 53.0,
        "utilization_tolerance": 1.0,
        "chains": 16,
        "unscanned_clocks": [],
        "top_layer": "M6",
        "supply_pin_layer": "M6",
    },
    "top": {
        "chains": 8,
        "unscanned_clocks": ["tck"],
        "partitions": 8,
        "top_layer": "M7",
        "grid_layers": ["M8", "M9"],
        "channel": 12.0,
    },
}

CHECKS = ["utilization", "keepouts", "pin_sides", "pin_counts", "orientation", "grid", "scan", "layers"]

BANK_MACRO = "fakeregfile_128x64"
SIDE_MACRO = "fakeregfile_64x64"
PARTITION = "mtr_link"
NORTH_ROW = [0, 1]
SOUTH_ROW = [2, 3, 4, 5, 6, 7]


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def clean(name):
    return name.replace("\\", "")


# lef

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_boxes = defaultdict(list)


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key in ("MACRO", "SITE") and macro is None:
                    macro = Macro(words[1])
                    macro.kind = "SITE" if key == "SITE" else ""
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                elif key == "CLASS" and pin is None and macro.kind != "SITE":
                    macro.kind = " ".join(words[1:])
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = {"direction": "", "use": "SIGNAL"}
                elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and key == "DIRECTION":
                    macro.pins[pin]["direction"] = words[1]
                elif pin is not None and key == "USE":
                    macro.pins[pin]["use"] = words[1]
                elif pin is not None and key == "LAYER":
                    layer = words[1]
                elif pin is not None and key == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    macro.pin_boxes[pin].append((layer, box))
    return macros


# def

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = set()
        self.special_layers = defaultdict(set)
        self.sections = set()


def statements(lines):
    words = []
    for line in lines:
        if line.lstrip().startswith("#"):
            continue
        if line.lstrip().startswith("END ") and not words:
            yield line.split()
            continue
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def points(words):
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            found.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return found


def read_def(path):
    design = Design()
    section = None
    with open(path) as text:
        for words in statements(text):
            if not words:
                continue
            key = words[0]
            if section is None:
                if key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = key
                    design.sections.add(key)
                elif key == "UNITS":
                    design.units = float(words[3])
                elif key == "DIEAREA":
                    design.die = [(float(x), float(y)) for x, y in points(words)]
                elif key == "ROW":
                    design.rows.append(read_row(words))
                continue
            if key == "END":
                section = None
                continue
            if key != "-":
                continue
            if section == "COMPONENTS":
                read_component(design, words)
            elif section == "PINS":
                read_pin(design, words)
            elif section == "NETS":
                read_net(design, words)
            elif section == "SPECIALNETS":
                read_special_net(design, words)
    scale = design.units
    design.die = [(x / scale, y / scale) for x, y in design.die]
    if len(design.die) == 2:
        (x0, y0), (x1, y1) = design.die
        design.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    for row in design.rows:
        row["box"] = tuple(value / scale for value in row["box"])
    for component in design.components.values():
        if component["location"]:
            component["location"] = tuple(value / scale for value in component["location"])
        component["halo"] = tuple(value / scale for value in component["halo"]) if component["halo"] else None
    for pin in design.pins.values():
        if pin["location"]:
            pin["location"] = tuple(value / scale for value in pin["location"])
    return design


def read_row(words):
    x, y = float(words[3]), float(words[4])
    count_x = count_y = 1
    step_x = step_y = 0.0
    if "DO" in words:
        at = words.index("DO")
        count_x, count_y = int(words[at + 1]), int(words[at + 3])
    if "STEP" in words:
        at = words.index("STEP")
        step_x, step_y = float(words[at + 1]), float(words[at + 2])
    return {"site": words[2], "origin": (x, y), "count": (count_x, count_y), "step": (step_x, step_y),
            "box": (x, y, x + max(count_x - 1, 0) * step_x, y + max(count_y - 1, 0) * step_y)}


def read_component(design, words):
    name, master = clean(words[1]), words[2]
    component = {"master": master, "status": None, "location": None, "orient": None, "halo": None}
    index = 3
    while index < len(words):
        word = words[index]
        if word in ("PLACED", "FIXED", "COVER"):
            component["status"] = word
            component["location"] = (float(words[index + 2]), float(words[index + 3]))
            component["orient"] = words[index + 5]
            index += 6
            continue
        if word == "HALO":
            values = words[index + 1:index + 6]
            if values and values[0] == "SOFT":
                values = values[1:]
            component["halo"] = tuple(float(value) for value in values[:4])
        index += 1
    design.components[name] = component


def read_pin(design, words):
    name = clean(words[1])
    pin = {"net": None, "direction": "", "use": "SIGNAL", "layers": [], "location": None, "orient": None}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = clean(words[index + 1])
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            pin["layers"].append(words[index + 1])
        elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            if pin["location"] is None:
                pin["location"] = (float(words[index + 2]), float(words[index + 3]))
                pin["orient"] = words[index + 5]
        index += 1
    design.pins[name] = pin


def read_net(design, words):
    name = clean(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            connections.append((clean(words[index + 1]), clean(words[index + 2])))
            index += 4
        else:
            index += 1
    design.nets[name] = connections
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and layer_index(words[index + 1]):
            design.net_layers.add(words[index + 1])


def read_special_net(design, words):
    name = clean(words[1])
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and layer_index(words[index + 1]):
            design.special_layers[name].add(words[index + 1])


# settings

def read_settings(paths):
    script = "proc unknown args {}\n"
    for path in paths:
        script += f"source {{{path}}}\n"
    script += ("foreach name [lsort [info globals]] {\n"
               "  if {[array exists ::$name]} continue\n"
               "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
               "}\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as dump:
        dump.write(script)
        dump.flush()
        result = subprocess.run(["tclsh", dump.name], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"the settings could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


# geometry

def bounding_box(polygon):
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    return min(xs), min(ys), max(xs), max(ys)


def edges(polygon):
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]))
    turn = 1 if area > 0 else -1
    box = bounding_box(polygon)
    found = []
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        normal = (turn * (y1 - y0), -turn * (x1 - x0))
        if normal[1] < 0:
            side = "south"
        elif normal[1] > 0:
            side = "north"
        elif normal[0] < 0:
            side = "west"
        else:
            side = "east"
        outer = (x0 == x1 and x0 in (box[0], box[2])) or (y0 == y1 and y0 in (box[1], box[3]))
        found.append({"side": side if outer else "notch", "facing": side, "ends": ((x0, y0), (x1, y1))})
    return found


def nearest_edge(polygon_edges, point):
    px, py = point
    best = None
    for edge in polygon_edges:
        (x0, y0), (x1, y1) = edge["ends"]
        cx = min(max(px, min(x0, x1)), max(x0, x1))
        cy = min(max(py, min(y0, y1)), max(y0, y1))
        distance = abs(px - cx) + abs(py - cy)
        if best is None or distance < best[0]:
            best = (distance, edge)
    return best


def footprint(component, macro):
    x, y = component["location"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        return x, y, x + macro.height, y + macro.width
    return x, y, x + macro.width, y + macro.height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def row_box(row, macros):
    site = macros.get(row["site"])
    x0, y0, x1, y1 = row["box"]
    if site:
        x1 += site.width
        y1 += site.height
    return x0, y0, x1, y1


# report

class Report:
    def __init__(self):
        self.failed = False
        self.lines = []

    def result(self, check, good, summary, details=()):
        self.failed |= not good
        self.lines.append(f"{'PASS' if good else 'FAIL'} {check}: {summary}")
        details = list(details)
        for detail in details[:20]:
            self.lines.append(f"    {detail}")
        if len(details) > 20:
            self.lines.append(f"    ... and {len(details) - 20} more")

    def note(self, check, text):
        self.lines.append(f"NOTE {check}: {text}")


# checks

def is_block(component, macros):
    macro = macros.get(component["master"])
    return macro is not None and macro.kind.startswith("BLOCK")


def placed(design):
    return {name: c for name, c in design.components.items() if c["location"] is not None}


def check_utilization(design, macros, settings, level, report):
    targets = TARGETS[level]
    missing = sorted({c["master"] for c in design.components.values() if c["master"] not in macros})
    if missing:
        report.result("utilization", False, f"no LEF for {', '.join(missing[:5])}")
        return
    if not design.rows:
        report.result("utilization", False, "the DEF has no rows")
        return
    boxes = [row_box(row, macros) for row in design.rows]
    cell_area = 0.0
    macro_area = 0.0
    for name, component in placed(design).items():
        macro = macros[component["master"]]
        if macro.kind.startswith("BLOCK"):
            macro_area += macro.width * macro.height
            boxes.append(footprint(component, macro))
        elif not re.match(r"(FILLER|DECAP)", component["master"]):
            cell_area += macro.width * macro.height
    if level != "link":
        rows = sum(area(row_box(row, macros)) for row in design.rows)
        report.note("utilization", f"cells {cell_area:.0f} um2 on {rows:.0f} um2 of rows "
                                   f"({100.0 * cell_area / rows:.1f}%), partitions {macro_area:.0f} um2")
        return
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    used = 100.0 * (cell_area + macro_area) / area(core)
    summary = (f"{used:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core "
               f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
    problems = []
    low = targets["utilization"] - targets["utilization_tolerance"]
    high = targets["utilization"] + targets["utilization_tolerance"]
    if not low <= used <= high:
        problems.append(f"{used:.1f}% is outside {low:.0f}% to {high:.0f}%")
    setting = settings.get("utilization")
    if setting is None:
        problems.append("the flow sets no utilization")
    elif abs(float(setting) * (100 if float(setting) <= 1 else 1) - targets["utilization"]) > 1e-6:
        problems.append(f"the flow sets utilization {setting}, the target is {targets['utilization']:.0f}%")
    report.result("utilization", not problems, summary, problems)


def check_keepouts(design, macros, settings, level, report):
    halo = settings.get("macro_halo")
    if halo is None:
        report.result("keepouts", False, "the flow sets no macro_halo")
        return
    halo = float(halo.split()[0])
    blocks = {name: c for name, c in placed(design).items() if is_block(c, macros)}
    if not blocks:
        report.result("keepouts", False, "the DEF has no placed macros")
        return
    if halo <= 0:
        report.result("keepouts", False, f"the flow's macro_halo is {halo} um")
        return
    rows = [row_box(row, macros) for row in design.rows]
    cells = [(name, footprint(c, macros[c["master"]])) for name, c in placed(design).items()
             if c["master"] in macros and not is_block(c, macros)]
    problems = []
    for name, component in sorted(blocks.items()):
        zone = grow(footprint(component, macros[component["master"]]), halo - 0.001)
        declared = component["halo"] and min(component["halo"]) >= halo - 0.001
        if not declared and any(overlaps(zone, row) for row in rows):
            problems.append(f"{name}: rows reach into its {halo} um keep-out")
        intruders = [cell for cell, box in cells if overlaps(zone, box)]
        if intruders:
            problems.append(f"{name}: {len(intruders)} cells inside its keep-out, such as {intruders[0]}")
    report.result("keepouts", not problems, f"{len(blocks)} macros, keep-out {halo} um", problems)


def pin_groups(level):
    if level == "link":
        return [
            ("messages", r"(req|rsp)_(valid|data)\[\d+\]", {"south"}, 292),
            ("record, time, register, memory test and clock",
             r"(rec_valid|rec_ready|rec_data\[\d+\]|time_now\[\d+\]|viol_inc\[\d+\]|rb_\w+(\[\d+\])?"
             r"|bist_\w+(\[\d+\])?|link_hold|link_id\[\d+\]|core_clk|core_rst_n)", {"north"}, 206),
            ("scan", r"(scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode)", {"north", "south"}, 34),
        ]
    groups = []
    for link in range(8):
        side = "west" if link in NORTH_ROW else "south"
        groups.append((f"link {link} messages", rf"msg{link}_(req|rsp)_(valid|data)\[\d+\]", {side}, 388))
    groups += [
        ("time base", r"time_in\[\d+\]", {"notch"}, 48),
        ("record stream", r"(rec_valid|rec_ready|rec_data\[\d+\])", {"notch"}, 130),
        ("register port", r"(reg_req|reg_we|reg_ack|reg_addr\[\d+\]|reg_wdata\[\d+\]|reg_rdata\[\d+\])", {"notch"}, 83),
        ("clocks and resets", r"(core_clk|cfg_clk|core_rst_n|cfg_rst_n)", {"notch"}, 4),
        ("tap and boundary register", r"(tck|tms|tdi|tdo|tdo_en|trst_n|bsr_capture|bsr_shift|bsr_update|bsr_extest|bsr_tdo)",
         {"west"}, 11),
        ("scan", r"(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])", {"north", "east"}, 18),
        ("link scan", r"link_scan_(in|out)\[\d+\]", {"beside"}, 256),
    ]
    return groups


def signal_pins(design):
    return {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}


def group_of(groups, name):
    for group in groups:
        if re.fullmatch(group[1], name):
            return group
    return None


def partition_boxes(design, macros):
    boxes = {}
    for name, component in placed(design).items():
        match = re.fullmatch(r"u_link(\d)", name)
        if match and component["master"] in macros:
            boxes[int(match.group(1))] = footprint(component, macros[component["master"]])
    return boxes


def partition_rows(partitions, die):
    middle = (die[1] + die[3]) / 2
    rows = {"north": [], "south": []}
    for link, (x0, y0, x1, y1) in sorted(partitions.items(), key=lambda item: item[1][0]):
        rows["north" if (y0 + y1) / 2 > middle else "south"].append(link)
    return rows


def spine_span(partitions, rows):
    south_top = max(partitions[link][3] for link in rows["south"])
    north_bottom = min(partitions[link][1] for link in rows["north"])
    return south_top, north_bottom


def pin_spans(partitions, die):
    _, low, _, high = partitions[0]
    spans = {"link 0 messages": (1, low, high, "level with u_link0")}
    spine = spine_span(partitions, partition_rows(partitions, die))
    for group in ("link 1 messages", "tap and boundary register"):
        spans[group] = (1, *spine, "level with the spine")
    for link in SOUTH_ROW:
        low, _, high, _ = partitions[link]
        spans[f"link {link} messages"] = (0, low, high, f"under u_link{link}")
    return spans


def check_pin_sides(design, macros, settings, level, report):
    if len(design.die) < 4:
        report.result("pin_sides", False, "the DEF has no die area")
        return
    groups = pin_groups(level)
    polygon_edges = edges(design.die)
    box = bounding_box(design.die)
    partitions = partition_boxes(design, macros) if level == "top" else {}
    channel = TARGETS["top"]["channel"]
    faults = defaultdict(list)
    spans = {}
    if level == "top":
        if sorted(partitions) != list(range(8)):
            faults[("partitions", "placed")].append(f"placed partitions {sorted(partitions)}, so pin levels "
                                                     f"and spans cannot be judged")
        elif not all(partition_rows(partitions, box).values()):
            faults[("partitions", "rows")].append("the partitions do not stand in two rows, so pin levels "
                                                  "and spans cannot be judged")
        else:
            spans = pin_spans(partitions, box)
    found = defaultdict(list)
    checked = 0
    for name, pin in sorted(signal_pins(design).items()):
        group = group_of(groups, name)
        if group is None:
            faults[("pins without a rule", "rule")].append(f"{name}: no rule for this pin")
            continue
        label = group[0]
        if pin["location"] is None:
            faults[(label, "placed")].append(f"{name}: not placed")
            continue
        distance, edge = nearest_edge(polygon_edges, pin["location"])
        side = edge["side"]
        checked += 1
        if distance > 1.0:
            faults[(label, "edge")].append(f"{name}: {distance:.2f} um inside the die edge")
            continue
        allowed = group[2]
        if allowed == {"beside"}:
            link = int(re.search(r"\[(\d+)\]", name).group(1)) // 16
            if link not in partitions:
                faults[(label, "partition")].append(f"{name}: partition u_link{link} is not placed")
                continue
            x0, y0, x1, y1 = partitions[link]
            wanted = "south" if (y0 + y1) / 2 < (box[1] + box[3]) / 2 else "north"
            x = pin["location"][0]
            if side != wanted or not x0 - channel <= x <= x1 + channel:
                faults[(label, "beside")].append(f"{name}: on the {side} edge at x {x:.1f}, wanted the {wanted} "
                                                 f"edge beside u_link{link} ({x0:.1f} to {x1:.1f})")
            continue
        if side not in allowed:
            faults[(label, "side")].append(f"{name}: on the {side} edge, wanted {' or '.join(sorted(allowed))}")
            continue
        found[label].append(pin["location"])
        if label in spans:
            axis, low, high, where = spans[label]
            value = pin["location"][axis]
            if not low <= value <= high:
                faults[(label, "span")].append(f"{name}: at {'xy'[axis]} {value:.1f}, not {where} "
                                               f"({low:.1f} to {high:.1f})")

    # link order around the southwest corner
    if level == "top":
        upper = [y for _, y in found["link 0 messages"]]
        lower = [y for _, y in found["link 1 messages"]]
        if upper and lower and min(upper) <= max(lower):
            relation = "under" if min(upper) < max(lower) else "level with"
            faults[("link order", "west")].append(f"link 0 messages: lowest pin at y {min(upper):.1f}, {relation} "
                                                  f"link 1's highest at {max(lower):.1f}")
        for west, east in zip(SOUTH_ROW, SOUTH_ROW[1:]):
            west_x = [x for x, _ in found[f"link {west} messages"]]
            east_x = [x for x, _ in found[f"link {east} messages"]]
            if west_x and east_x and max(west_x) >= min(east_x):
                faults[("link order", "south")].append(f"link {west} messages reach x {max(west_x):.1f}, east of "
                                                       f"link {east}'s first pin at {min(east_x):.1f}")

    problems = []
    for (label, rule), texts in faults.items():
        if label == "link order":
            problems += texts
        elif len(texts) > 1:
            problems.append(f"{texts[0]}, and {len(texts) - 1} more of the {label}")
        else:
            problems.append(texts[0])
    report.result("pin_sides", not problems, f"{checked} signal pins on their edges", problems)


def check_pin_counts(design, macros, settings, level, report):
    groups = pin_groups(level)
    counts = defaultdict(int)
    for name in signal_pins(design):
        group = group_of(groups, name)
        if group:
            counts[group[0]] += 1
    problems = [f"{group[0]}: {counts[group[0]]} pins, specified {group[3]}"
                for group in groups if counts[group[0]] != group[3]]
    total = sum(group[3] for group in groups)
    report.result("pin_counts", not problems, f"{sum(counts.values())} pins in {len(groups)} groups, "
                  f"specified {total}", problems)


def facing(macro, orient):
    boxes = [box for pin, shapes in macro.pin_boxes.items() if macro.pins[pin]["use"] == "SIGNAL"
             for _, box in shapes]
    if not boxes:
        return None
    centre = sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes)
    side = "west" if centre < macro.width / 2 else "east"
    flipped = orient in ("FN", "S")
    if orient not in ("N", "FN", "S", "FS"):
        return "turned"
    return {"west": "east", "east": "west"}[side] if flipped else side


def check_orientation(design, macros, settings, level, report):
    problems = []
    if level == "top":
        partitions = {name: c for name, c in placed(design).items() if c["master"] == PARTITION}
        for name, component in sorted(partitions.items()):
            if component["orient"] != "N":
                problems.append(f"{name}: orientation {component['orient']}, wanted R0 (N)")
        if len(partitions) != TARGETS["top"]["partitions"]:
            problems.append(f"{len(partitions)} placed partitions, wanted {TARGETS['top']['partitions']}")
        report.result("orientation", not problems, f"{len(partitions)} partitions", problems)
        return
    banks = {name: c for name, c in placed(design).items() if c["master"] == BANK_MACRO}
    others = {name: c for name, c in placed(design).items() if c["master"] == SIDE_MACRO}
    if not banks or BANK_MACRO not in macros:
        report.result("orientation", False, f"no placed {BANK_MACRO} or no LEF for it")
        return
    boxes = [footprint(c, macros[c["master"]]) for c in list(banks.values()) + list(others.values())]
    boxes += [row_box(row, macros) for row in design.rows]
    centre_x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
    centre_y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
    for name, component in sorted(banks.items()):
        x0, _, x1, _ = footprint(component, macros[BANK_MACRO])
        wanted = "east" if (x0 + x1) / 2 < centre_x else "west"
        faces = facing(macros[BANK_MACRO], component["orient"])
        if faces != wanted:
            problems.append(f"{name}: pins face {faces} ({component['orient']}), the logic is to the {wanted}")
    for name, component in sorted(others.items()):
        _, y0, _, y1 = footprint(component, macros[SIDE_MACRO])
        if (y0 + y1) / 2 < centre_y:
            problems.append(f"{name}: in the south half, wanted towards the north end")
    report.result("orientation", not problems, f"{len(banks)} bank macros, {len(others)} histogram and FIFO macros",
                  problems)


def check_grid(design, macros, settings, level, report):
    if level != "top":
        return
    problems = []
    box = bounding_box(design.die)
    corners = [point for point in design.die if point[0] not in (box[0], box[2]) and point[1] not in (box[1], box[3])]
    middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    if len(design.die) != 6 or len(corners) != 1:
        problems.append(f"the die has {len(design.die)} corners, not an L")
    else:
        notch = [edge for edge in edges(design.die) if edge["side"] == "notch"]
        inner = corners[0]
        if abs(inner[0] - middle[0]) > 1.0 or abs(inner[1] - middle[1]) > 1.0:
            problems.append(f"the inner corner is at ({inner[0]:.1f}, {inner[1]:.1f}), the middle at "
                            f"({middle[0]:.1f}, {middle[1]:.1f})")
        if sorted(edge["facing"] for edge in notch) != ["east", "north"]:
            problems.append("the notch is not the northeast quarter")
    partitions = partition_boxes(design, macros)
    if sorted(partitions) != list(range(8)):
        problems.append(f"placed partitions: {sorted(partitions)}")
        report.result("grid", False, "slots", problems)
        return

    # slot map
    rows = partition_rows(partitions, box)
    slots = True
    for row, links in (("north", NORTH_ROW), ("south", SOUTH_ROW)):
        if rows[row] != links:
            slots = False
            problems.append(f"the {row} row holds {', '.join(f'u_link{link}' for link in rows[row]) or 'nothing'} "
                            f"from west to east, wanted {', '.join(f'u_link{link}' for link in links)}")

    # columns, channels and hub
    south_top = max((partitions[link][3] for link in rows["south"]), default=box[1])
    north_bottom = min((partitions[link][1] for link in rows["north"]), default=box[3])
    if slots:
        if north_bottom <= south_top:
            problems.append("the north row does not stand above the south row")
        for row, links in (("north", NORTH_ROW), ("south", SOUTH_ROW)):
            for west, east in zip(links, links[1:]):
                gap = partitions[east][0] - partitions[west][2]
                if gap <= 0:
                    problems.append(f"u_link{east} is not east of u_link{west} in the {row} row")
                elif gap > TARGETS["top"]["channel"] + 0.001:
                    problems.append(f"channel between u_link{west} and u_link{east} is {gap:.2f} um")
        for north, south in zip(NORTH_ROW, SOUTH_ROW):
            offset = partitions[north][0] - partitions[south][0]
            if abs(offset) > 0.5:
                problems.append(f"u_link{north} is not above u_link{south}: its west edge is {offset:+.2f} um off")
        hub = partitions[NORTH_ROW[-1]][2]
        if hub >= middle[0]:
            problems.append(f"the hub slot east of u_link{NORTH_ROW[-1]} is not left free: u_link{NORTH_ROW[-1]} "
                            f"ends at x {hub:.1f}, the die's middle is at {middle[0]:.1f}")

    notch_box = (middle[0], middle[1], box[2], box[3])
    for link, partition in sorted(partitions.items()):
        if overlaps(partition, notch_box):
            problems.append(f"u_link{link} reaches into the notch")
    spine = north_bottom - south_top
    report.result("grid", not problems, f"six columns by two rows, spine {spine:.1f} um", problems)


def check_layers(design, macros, settings, level, report):
    targets = TARGETS[level]
    problems = []
    top = layer_index(targets["top_layer"])
    setting = settings.get("top_layer")
    if setting is None:
        problems.append("the flow sets no top_layer")
    elif setting != targets["top_layer"]:
        problems.append(f"the flow routes up to {setting}, the target is {targets['top_layer']}")
    for name, pin in sorted(signal_pins(design).items()):
        high = [layer for layer in pin["layers"] if (layer_index(layer) or 0) > top]
        if high:
            problems.append(f"{name}: pin on {high[0]}")
    high = sorted(layer for layer in design.net_layers if layer_index(layer) > top)
    if high:
        problems.append(f"signal wires on {', '.join(high)}")
    supplies = {name: pin for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    if level == "link":
        wanted = targets["supply_pin_layer"]
        if settings.get("supply_pin_layer") != wanted:
            problems.append(f"the flow puts supply pins on {settings.get('supply_pin_layer')}, wanted {wanted}")
        if not supplies:
            problems.append("the DEF has no supply pins")
        for name, pin in sorted(supplies.items()):
            if set(pin["layers"]) != {wanted}:
                problems.append(f"supply pin {name} on {', '.join(sorted(set(pin['layers'])))}")
        for net, layers in sorted(design.special_layers.items()):
            high = sorted(layer for layer in layers if layer_index(layer) > top)
            if high:
                problems.append(f"supply net {net} has wires on {', '.join(high)}")
    else:
        grid = set().union(*design.special_layers.values()) if design.special_layers else set()
        if not set(targets["grid_layers"]) <= grid:
            problems.append(f"the supply grid has no straps on {' and '.join(targets['grid_layers'])}")
    report.result("layers", not problems, f"signal layers up to {targets['top_layer']}", problems)


# scan

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "OUTPUT":
                        self.loads[net].append((instance, pin))
                    else:
                        self.driver[net] = (instance, pin)
                    continue
                direction = self.direction(instance, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        component = self.design.components.get(instance)
        return self.macros.get(component["master"]) if component else None

    def direction(self, instance, pin):
        macro = self.master(instance)
        if macro is None or pin not in macro.pins:
            return None
        return macro.pins[pin]["direction"]

    def kind(self, instance):
        macro = self.master(instance)
        if macro is None:
            return None
        if "SI" in macro.pins and "SE" in macro.pins:
            return "flop"
        if re.match(r"D[HL]Lx", macro.name):
            return "latch"
        if re.match(r"(BUF|INV|HB\d)", macro.name) and set(macro.pins) >= {"A", "Y"}:
            return "buffer"
        if re.match(r"ICG", macro.name):
            return "gate"
        return None

    def output(self, instance):
        macro = self.master(instance)
        for pin in ("QN", "Q", "Y", "GCLK"):
            if macro and pin in macro.pins:
                return pin
        return None

    def reached(self, net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "PIN":
                    found.append(("port", pin))
                    continue
                kind = self.kind(instance)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", instance))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", instance))
                elif kind == "buffer" and pin == "A":
                    onward = self.net_of.get((instance, "Y"))
                    if onward:
                        stack.append(onward)
        return found

    def through_buffers(self, net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance != "PIN" and self.kind(instance) == "buffer":
                    stack.append(self.net_of.get((instance, "Y")))
                else:
                    found.append((instance, pin))
        return found

    def source(self, net):
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or self.kind(driver[0]) != "buffer":
                return driver
            net = self.net_of.get((driver[0], "A"))
        return None

    def clock_root(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(200):
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "PIN":
                return pin
            kind = self.kind(source)
            if kind == "buffer":
                net = self.net_of.get((source, "A"))
            elif kind == "gate":
                net = self.net_of.get((source, "CLK"))
            else:
                return None
        return None

    def chain(self, start, end):
        elements = []
        net = self.design.pins.get(start, {}).get("net") or self.net_of.get(("PIN", start))
        while net is not None and len(elements) <= len(self.design.components):
            found = self.reached(net)
            chain_steps = [item for item in found if item[0] != "port" or item[1].startswith(("scan_out", "link_scan_out"))]
            if not chain_steps:
                return elements, "stops" if elements else "unconnected"
            if len(chain_steps) > 1:
                return elements, f"branches to {', '.join(name for _, name in chain_steps[:3])}"
            kind, name = chain_steps[0]
            if kind == "port":
                return elements, None if name == end else f"ends at {name}"
            elements.append((kind, name))
            net = self.net_of.get((name, self.output(name) if kind == "flop" else "Q"))
        return elements, "loops"


FIRST_STAGE = re.compile(r"(^|\.)(meta|stage1)(\[\d+\])?(\$|$)")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 7:
                current = {"in": words[2], "out": words[3], "flops": int(words[4]), "lockups": int(words[5]),
                           "inverted": int(words[6]), "elements": []}
                chains[int(words[1])] = current
            elif current is not None and len(words) == 5 and words[1] in ("flop", "lockup"):
                if int(words[0]) != len(current["elements"]):
                    raise ValueError(f"{path} line {number}: position {words[0]} out of order")
                current["elements"].append((words[1], words[2], words[3], int(words[4])))
            else:
                raise ValueError(f"{path} line {number}: not a chain or element line")
    return chains


def chain_list_problems(chains, listed, netlist):
    problems = []
    for index in sorted(set(chains) | set(listed)):
        if index not in listed:
            problems.append(f"chain list: chain {index} is missing")
            continue
        if index not in chains:
            problems.append(f"chain list: chain {index} is not in the layout")
            continue
        entry = listed[index]
        if (entry["in"], entry["out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            problems.append(f"chain list: chain {index} runs from {entry['in']} to {entry['out']}")
        traced = chains[index]
        names = [(kind, name) for kind, name, _, _ in entry["elements"]]
        if names != [("lockup" if kind == "latch" else kind, name) for kind, name in traced]:
            at = next((i for i, pair in enumerate(zip(names, traced)) if pair[0][1] != pair[1][1]),
                      min(len(names), len(traced)))
            problems.append(f"chain list: chain {index} differs from the layout at position {at}")
            continue
        flops = sum(1 for kind, _ in traced if kind == "flop")
        if (entry["flops"], entry["lockups"]) != (flops, len(traced) - flops):
            problems.append(f"chain list: chain {index} counts {entry['flops']} flops and {entry['lockups']} "
                            f"lockup latches, the layout {flops} and {len(traced) - flops}")
        inverted = 0
        for kind, name, clock, listed_inverted in entry["elements"]:
            inverted ^= kind == "flop"
            if netlist.clock_root(name) != clock:
                problems.append(f"chain list: {name} is listed on {clock}, the layout clocks it "
                                f"from {netlist.clock_root(name)}")
            if listed_inverted != inverted:
                problems.append(f"chain list: {name} is listed with the wrong polarity")
        if entry["inverted"] != flops % 2:
            problems.append(f"chain list: chain {index} gives the wrong polarity at scan_out")
    return problems


def check_scan(design, macros, settings, level, report, before_stitch, chain_list=None):
    targets = TARGETS[level]
    if "NETS" not in design.sections:
        report.result("scan", False, "the DEF has no NETS section")
        return
    netlist = Netlist(design, macros)
    problems = []
    setting = settings.get("scan_chains")
    if setting is None:
        problems.append("the flow sets no scan_chains")
    elif int(setting) != targets["chains"]:
        problems.append(f"the flow stitches {setting} chains, the target is {targets['chains']}")
    excluded = settings.get("scan_clock_exclude", "").split()
    for clock in targets["unscanned_clocks"]:
        if clock not in excluded:
            problems.append(f"the flow does not keep {clock} out of scan (scan_clock_exclude)")
    chains = {}
    unconnected = 0
    for index in range(targets["chains"]):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if start not in design.pins or end not in design.pins:
            problems.append(f"chain {index}: no port {start} or {end}")
            continue
        elements, fault = netlist.chain(start, end)
        if fault == "unconnected":
            unconnected += 1
        elif fault:
            problems.append(f"chain {index}: {fault} after {len(elements)} elements")
        else:
            chains[index] = elements
    if unconnected == targets["chains"] and not chains:
        if before_stitch:
            report.note("scan", f"the {targets['chains']} chains are not yet stitched, as expected before stitching")
            report.result("scan", not problems, "before stitching", problems)
        else:
            report.result("scan", False, f"the {targets['chains']} chains are not yet stitched", problems)
        return
    if unconnected:
        problems.append(f"{unconnected} chains are not stitched while others are")
    lengths = {index: sum(1 for kind, _ in elements if kind == "flop") for index, elements in chains.items()}
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        problems.append(f"chain lengths {min(lengths.values())} to {max(lengths.values())} flops, "
                        f"balanced within one wanted")
    on_chains = [name for elements in chains.values() for kind, name in elements if kind == "flop"]
    if len(on_chains) != len(set(on_chains)):
        problems.append("a flop is on two chains")
    scan_flops = [name for name in design.components if netlist.kind(name) == "flop"]
    left = len(scan_flops) - len(set(on_chains))
    if left:
        problems.append(f"{left} scan flops are on no chain")
    for index, elements in sorted(chains.items()):
        previous = None
        latch = None
        for position, (kind, name) in enumerate(elements):
            if kind == "latch":
                latch = name
                continue
            root = netlist.clock_root(name)
            if root in targets["unscanned_clocks"]:
                problems.append(f"chain {index}: {name} on {root}, which stays out of scan")
            if previous is not None and root != previous[1]:
                if latch is None:
                    problems.append(f"chain {index}: {name} on {root} follows a flop on {previous[1]} "
                                    f"without a lockup latch")
                else:
                    problems += lockup_problems(netlist, index, latch, previous[1])
            if previous is not None and FIRST_STAGE.search(previous[0]) and (latch or root != previous[1]):
                problems.append(f"chain {index}: synchronizer first stage {previous[0]} hands its bit "
                                f"to another clock")
            previous = (name, root)
            latch = None
        if previous is not None and FIRST_STAGE.search(previous[0]):
            problems.append(f"chain {index}: ends on the synchronizer first stage {previous[0]}")
    if level == "top":
        problems += link_scan_problems(netlist)
    if chain_list is not None:
        problems += chain_list_problems(chains, chain_list, netlist)
    lockups = sum(1 for elements in chains.values() for kind, _ in elements if kind == "latch")
    summary = (f"{len(chains)} chains, {min(lengths.values(), default=0)} to "
               f"{max(lengths.values(), default=0)} flops, {lockups} lockup latches"
               + (", chain list read" if chain_list is not None else ""))
    report.result("scan", not problems, summary, problems)


def lockup_problems(netlist, index, latch, launch):
    problems = []
    master = netlist.master(latch)
    if master is None or not master.name.startswith("DLL"):
        problems.append(f"chain {index}: lockup latch {latch} is not transparent while its clock is low")
    root = netlist.clock_root(latch)
    if root != launch:
        problems.append(f"chain {index}: lockup latch {latch} is clocked from {root}, "
                        f"the launching flop from {launch}")
    return problems


def link_scan_problems(netlist):
    problems = []
    for port, pin in sorted(netlist.design.pins.items()):
        match = re.fullmatch(r"link_scan_(in|out)\[(\d+)\]", port)
        if not match:
            continue
        link, chain = divmod(int(match.group(2)), 16)
        if match.group(1) == "in":
            wanted = (f"u_link{link}", f"scan_in[{chain}]")
            reached = netlist.through_buffers(pin["net"])
        else:
            wanted = (f"u_link{link}", f"scan_out[{chain}]")
            reached = [netlist.source(pin["net"])]
        if wanted not in reached:
            problems.append(f"{port} does not reach {wanted[0]}/{wanted[1]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design and its flow settings to the floorplan "
                                                 "and scan targets of its level.")
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, repeated")
    parser.add_argument("--settings", action="append", default=[], help="Tcl file of the flow's settings, repeated")
    parser.add_argument("--before-stitch", action="store_true", help="the scan chains are not stitched yet")
    parser.add_argument("--chains", help="chain list of the stitched design, held against its DEF")
    parser.add_argument("--only", help="comma-separated checks out of " + ", ".join(CHECKS))
    args = parser.parse_args()

    only = args.only.split(",") if args.only else CHECKS
    unknown = [name for name in only if name not in CHECKS]
    if unknown:
        parser.error(f"unknown checks: {', '.join(unknown)}")

    report = Report()
    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
        settings = read_settings(args.settings)
        chain_list = read_chains(args.chains) if args.chains else None
    except (OSError, ValueError, IndexError, RuntimeError) as error:
        print(f"FAIL read: {error}")
        return 1

    checks = {
        "utilization": check_utilization,
        "keepouts": check_keepouts,
        "pin_sides": check_pin_sides,
        "pin_counts": check_pin_counts,
        "orientation": check_orientation,
        "grid": check_grid,
        "layers": check_layers,
    }
    for name in only:
        if name == "grid" and args.level != "top":
            continue
        try:
            if name == "scan":
                check_scan(design, macros, settings, args.level, report, args.before_stitch, chain_list)
            else:
                checks[name](design, macros, settings, args.level, report)
        except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
            report.result(name, False, f"could not run: {error!r}")

    print("\n".join(report.lines))
    print(f"{'FAIL' if report.failed else 'PASS'} {args.level} floorplan {args.def_file}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

from check_floorplan import clean, read_lef, statements

TILE_UM = 5.4
COUNTED = ("M4", "M5", "M6", "M7")
IMAGE_WIDTH = 500
LOW_SHARE = 0.10
BANDS = [(0, 0, 150), (0, 60, 230), (0, 140, 255), (0, 200, 200), (0, 190, 60), (150, 220, 0), (255, 220, 0),
         (255, 150, 0), (255, 80, 0)]
FULL = (255, 0, 0)
LEGEND_TOP = 1.2
OUTSIDE = (60, 60, 60)
DIE_LINE = (255, 255, 255)
PARTITION_LINE = (190, 190, 190)
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
OPTIONS = ("USE", "SOURCE", "WEIGHT", "XTALK", "ESTCAP", "FREQUENCY", "ORIGINAL", "PATTERN", "FIXEDBUMP",
           "PROPERTY", "NONDEFAULTRULE")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
HEADER = ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "ROW", "TRACKS",
          "GCELLGRID", "COMPONENTMASKSHIFT")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "BEGINEXT")
REGIONS = ["west strip", "spine west end", "spine east", "notch strip", "north strip", "south strip", "hub",
           "channels", "east strip", "over partitions"]


# technology lef

def read_tech(path):
    with open(path) as lef:
        text = re.sub(r'"[^"]*"', '""', lef.read())
    layers = {}
    vias = {}
    block = None
    for line in text.splitlines():
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if block is None:
            if key in ("LAYER", "VIA") and len(words) > 1:
                block = (key, words[1])
                if key == "LAYER":
                    layers[words[1]] = {"type": None, "direction": None, "pitch": None}
                else:
                    vias[words[1]] = []
            elif key in ("VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                block = (key, words[1])
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = (key, key)
            continue
        if key == "END" and words[1:2] == [block[1]]:
            block = None
            continue
        if block[0] == "LAYER":
            layer = layers[block[1]]
            if key in ("TYPE", "DIRECTION") and layer[key.lower()] is None:
                layer[key.lower()] = words[1]
            elif key == "PITCH" and layer["pitch"] is None:
                layer["pitch"] = [float(value) for value in words[1:] if value != ";"]
        elif block[0] == "VIA" and key == "LAYER":
            vias[block[1]].append(words[1])
    routing = {name: layer for name, layer in layers.items() if layer["type"] == "ROUTING"}
    vias = {name: [layer for layer in via_layers if layer in routing] for name, via_layers in vias.items()}
    return routing, vias


def counted_layers(routing, names, units):
    counted = {}
    for name in names:
        layer = routing.get(name)
        if layer is None:
            raise ValueError(f"the technology LEF has no routing layer {name}")
        if layer["direction"] not in ("HORIZONTAL", "VERTICAL") or not layer["pitch"]:
            raise ValueError(f"the technology LEF gives {name} no direction or pitch")
        # a pitch of two values is x then y, and tracks of a horizontal layer are stacked in y
        pitch = layer["pitch"][-1] if layer["direction"] == "HORIZONTAL" else layer["pitch"][0]
        counted[name] = {"horizontal": layer["direction"] == "HORIZONTAL", "pitch": pitch * units}
    return counted


# def

class Layout:
    def __init__(self):
        self.design = ""
        self.units = None
        self.die = []
        self.components = {}
        self.vias = {}
        self.declared_nets = None
        self.nets = 0
        self.usage = None


class Usage:
    def __init__(self, die, counted, routing, units):
        self.counted = counted
        self.routing = routing
        xs = [x for x, _ in die]
        ys = [y for _, y in die]
        self.box = (min(xs), min(ys), max(xs), max(ys))
        self.columns = max(1, round((self.box[2] - self.box[0]) / (TILE_UM * units)))
        self.rows = max(1, round((self.box[3] - self.box[1]) / (TILE_UM * units)))
        self.tile_width = (self.box[2] - self.box[0]) / self.columns
        self.tile_height = (self.box[3] - self.box[1]) / self.rows
        self.length = {name: [0.0] * (self.columns * self.rows) for name in counted}
        self.total = {name: 0.0 for name in counted}
        self.wrong_way = {name: 0.0 for name in counted}
        self.rule_length = {name: 0.0 for name in counted}

    def add(self, net, layer, start, stop):
        if layer not in self.routing:
            raise ValueError(f"net {net}: unknown layer {layer}")
        if layer not in self.counted:
            return 0.0
        x0, y0, x1, y1 = self.box
        for x, y in (start, stop):
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                raise ValueError(f"net {net}: wire on {layer} at ({x}, {y}) lies outside the die")
        horizontal = self.counted[layer]["horizontal"]
        if start[0] != stop[0] and start[1] != stop[1]:
            raise ValueError(f"net {net}: diagonal wire on {layer} from {start} to {stop}")
        along, across = (0, 1) if horizontal else (1, 0)
        if start[along] == stop[along]:
            self.wrong_way[layer] += abs(start[across] - stop[across])
            return 0.0
        low, high = sorted((start[along], stop[along]))
        if horizontal:
            size, count, origin = self.tile_width, self.columns, x0
            lane = min(int((start[1] - y0) / self.tile_height), self.rows - 1)
        else:
            size, count, origin = self.tile_height, self.rows, y0
            lane = min(int((start[0] - x0) / self.tile_width), self.columns - 1)
        tiles = self.length[layer]
        first = min(int((low - origin) / size), count - 1)
        last = min(int((high - origin) / size), count - 1)
        for step in range(first, last + 1):
            upper = high if step == last else origin + (step + 1) * size
            part = upper - max(low, origin + step * size)
            index = lane * self.columns + step if horizontal else step * self.columns + lane
            tiles[index] += part
        self.total[layer] += high - low
        return high - low


def read_routed_def(path, routing, tech_vias, layer_names):
    layout = Layout()
    layout.vias = dict(tech_vias)
    section = None
    finished = False
    with open(path) as text:
        for words in statements(text):
            if not words:
                continue
            key = words[0]
            if section is None:
                if key == "DESIGN":
                    layout.design = words[1]
                elif key == "UNITS":
                    layout.units = float(words[3])
                elif key == "DIEAREA":
                    layout.die = die_points(words)
                elif key in ("COMPONENTS", "VIAS", "NETS") or key in SKIPPED_SECTIONS:
                    section = key
                    if key == "NETS":
                        layout.declared_nets = int(words[1])
                        layout.usage = start_usage(layout, routing, layer_names)
                elif words == ["END", "DESIGN"]:
                    finished = True
                elif key not in HEADER:
                    raise ValueError(f"cannot read '{' '.join(words[:4])}'")
                continue
            if words == ["END", section] or (section == "BEGINEXT" and key == "ENDEXT"):
                section = None
                continue
            if section == "COMPONENTS":
                read_component(layout, words)
            elif section == "VIAS":
                read_def_via(layout, words, routing)
            elif section == "NETS":
                if key != "-" or len(words) < 2:
                    raise ValueError(f"cannot read '{' '.join(words[:4])}' in NETS")
                read_net(layout, words)
                layout.nets += 1
    if not finished:
        raise ValueError(f"{path} ends before END DESIGN")
    if layout.usage is None:
        raise ValueError(f"{path} has no NETS section")
    if layout.declared_nets != layout.nets:
        raise ValueError(f"{path} declares {layout.declared_nets} nets and holds {layout.nets}")
    if not any(layout.usage.total.values()):
        raise ValueError(f"{path} has no wiring on {', '.join(layer_names)}: is it routed?")
    return layout


def die_points(words):
    values = [word for word in words[1:] if word not in ("(", ")")]
    if len(values) % 2 or len(values) < 4:
        raise ValueError("cannot read DIEAREA")
    points = [(int(values[index]), int(values[index + 1])) for index in range(0, len(values), 2)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points


def start_usage(layout, routing, layer_names):
    if layout.units is None or not layout.die:
        raise ValueError("NETS comes before UNITS or DIEAREA")
    counted = counted_layers(routing, layer_names, layout.units)
    return Usage(layout.die, counted, routing, layout.units)


def read_component(layout, words):
    if words[0] != "-" or len(words) < 3:
        raise ValueError(f"cannot read '{' '.join(words[:4])}' in COMPONENTS")
    name, master = clean(words[1]), words[2]
    component = {"master": master, "location": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1:index + 2] != ["("] or words[index + 4:index + 5] != [")"] or len(words) < index + 6:
                raise ValueError(f"component {name}: cannot read its location")
            component["location"] = (int(words[index + 2]), int(words[index + 3]))
            component["orient"] = words[index + 5]
    layout.components[name] = component


def read_def_via(layout, words, routing):
    if words[0] != "-" or len(words) < 2:
        raise ValueError(f"cannot read '{' '.join(words[:4])}' in VIAS")
    layers = []
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers += [words[index + 1], words[index + 3]]
        elif word in ("RECT", "POLYGON"):
            layers.append(words[index + 1])
    layout.vias[words[1]] = list(dict.fromkeys(layer for layer in layers if layer in routing))


def read_net(layout, words):
    name = clean(words[1])
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(" or ")" not in words[index:]:
            raise ValueError(f"net {name}: cannot read '{words[index]}' among its connections")
        index = words.index(")", index) + 1
    wiring = []
    rule = None
    while index < len(words):
        end = index + 1
        while end < len(words) and words[end] != "+":
            end += 1
        option = words[index + 1:end]
        if not option:
            raise ValueError(f"net {name}: empty option")
        if option[0] in WIRING:
            wiring.append(option[1:])
        elif option[0] == "NONDEFAULTRULE":
            rule = option[1:2]
        elif option[0] not in OPTIONS:
            raise ValueError(f"net {name}: cannot read '+ {option[0]}'")
        index = end
    lengths = {}
    for option in wiring:
        pieces = [[]]
        for word in option:
            if word == "NEW":
                pieces.append([])
            else:
                pieces[-1].append(word)
        for piece in pieces:
            read_piece(layout, name, piece, lengths)
    if rule:
        for layer, length in lengths.items():
            layout.usage.rule_length[layer] += length


def read_piece(layout, net, words, lengths):
    if not words:
        raise ValueError(f"net {net}: empty wire")
    usage = layout.usage
    layer = words[0]
    if layer not in usage.routing:
        raise ValueError(f"net {net}: unknown layer {layer}")
    index = 1
    if words[index:index + 1] == ["TAPER"]:
        index += 1
    elif words[index:index + 1] == ["TAPERRULE"]:
        index += 2
    if words[index:index + 1] == ["STYLE"]:
        index += 2
    point = None
    virtual = False
    while index < len(words):
        word = words[index]
        if word == "(":
            close = index + 3 if words[index + 3:index + 4] == [")"] else index + 4
            values = words[index + 1:close]
            if words[close:close + 1] != [")"] or len(values) not in (2, 3):
                raise ValueError(f"net {net}: cannot read a point on {layer}")
            if point is None and "*" in values[:2]:
                raise ValueError(f"net {net}: '*' in the first point on {layer}")
            try:
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
            except ValueError:
                raise ValueError(f"net {net}: cannot read the point ( {' '.join(values)} ) on {layer}") from None
            if point is not None and not virtual:
                length = usage.add(net, layer, point, (x, y))
                if layer in usage.counted:
                    lengths[layer] = lengths.get(layer, 0.0) + length
            point, virtual = (x, y), False
            index = close + 1
        elif word == "MASK" and index + 1 < len(words) and words[index + 1].isdigit():
            index += 2
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word == "RECT":
            values = words[index + 1:index + 7]
            if point is None or len(values) < 6 or values[0] != "(" or values[5] != ")":
                raise ValueError(f"net {net}: cannot read a RECT on {layer}")
            index += 7
        elif word in layout.vias and point is not None:
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                index += 1
            # a via inside a path moves the rest of the path to its other metal
            if index < len(words):
                metals = layout.vias[word]
                if layer not in metals or len(metals) != 2:
                    raise ValueError(f"net {net}: via {word} does not lead on from {layer}")
                layer = metals[1 - metals.index(layer)]
        else:
            raise ValueError(f"net {net}: cannot read '{word}' in its wiring on {layer}")


# regions

def partition_boxes(layout, macro):
    boxes = {}
    width, height = round(macro.width * layout.units), round(macro.height * layout.units)
    for name, component in layout.components.items():
        if component["master"] != macro.name:
            continue
        if component["location"] is None:
            raise ValueError(f"partition {name} is not placed")
        x, y = component["location"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            boxes[name] = (x, y, x + height, y + width)
        else:
            boxes[name] = (x, y, x + width, y + height)
    if not boxes:
        raise ValueError(f"the DEF places no {macro.name}")
    return boxes


def partition_rows(boxes):
    rows = []
    for name, box in sorted(boxes.items(), key=lambda item: item[1][1]):
        if rows and box[1] < max(boxes[other][3] for other in rows[-1]):
            rows[-1].append(name)
        else:
            rows.append([name])
    if len(rows) != 2:
        raise ValueError(f"the partitions stand in {len(rows)} rows, not 2")
    return rows


def notch_corner(die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    inner = [(x, y) for x, y in die if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))]
    if len(die) == 4 and not inner:
        return max(xs), max(ys)
    if len(die) != 6 or len(inner) != 1 or inside(die, (max(xs) - 1, max(ys) - 1)):
        raise ValueError("the die is neither a rectangle nor an L without its northeast quarter")
    return inner[0]


def inside(polygon, point):
    x, y = point
    result = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def clipped_area(polygon, box):
    x0, y0, x1, y1 = box
    edges = [(lambda p: p[0] >= x0, lambda p, q: (x0, p[1] + (q[1] - p[1]) * (x0 - p[0]) / (q[0] - p[0]))),
             (lambda p: p[0] <= x1, lambda p, q: (x1, p[1] + (q[1] - p[1]) * (x1 - p[0]) / (q[0] - p[0]))),
             (lambda p: p[1] >= y0, lambda p, q: (p[0] + (q[0] - p[0]) * (y0 - p[1]) / (q[1] - p[1]), y0)),
             (lambda p: p[1] <= y1, lambda p, q: (p[0] + (q[0] - p[0]) * (y1 - p[1]) / (q[1] - p[1]), y1))]
    points = list(polygon)
    for keep, cut in edges:
        if not points:
            break
        result = []
        for index, point in enumerate(points):
            previous = points[index - 1]
            if keep(point):
                if not keep(previous):
                    result.append(cut(previous, point))
                result.append(point)
            elif keep(previous):
                result.append(cut(previous, point))
        points = result
    return abs(sum(p[0] * q[1] - q[0] * p[1] for p, q in zip(points, points[1:] + points[:1]))) / 2


class Regions:
    def __init__(self, die, boxes):
        south, north = partition_rows(boxes)
        self.boxes = list(boxes.values())
        self.west = min(box[0] for box in self.boxes)
        self.south_bottom = min(boxes[name][1] for name in south)
        self.south_top = max(boxes[name][3] for name in south)
        self.south_east = max(boxes[name][2] for name in south)
        self.north_bottom = min(boxes[name][1] for name in north)
        self.north_top = max(boxes[name][3] for name in north)
        self.north_east = max(boxes[name][2] for name in north)
        self.notch = notch_corner(die)
        self.die = die
        self.north = sorted(north, key=lambda name: boxes[name][0])
        self.south = sorted(south, key=lambda name: boxes[name][0])

    def of(self, x, y):
        if not inside(self.die, (x, y)):
            return None
        if any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in self.boxes):
            return "over partitions"
        if x < self.west:
            return "west strip"
        if y < self.south_bottom:
            return "south strip"
        if y > self.north_top:
            return "north strip"
        if self.south_top <= y <= self.north_bottom:
            if x >= self.notch[0]:
                return "notch strip"
            return "spine west end" if x < self.north_east else "spine east"
        if y > self.north_bottom:
            return "hub" if x > self.north_east else "channels"
        return "east strip" if x > self.south_east else "channels"


# tiles

def tile_shares(usage, regions):
    tiles = []
    horizontal = [name for name, layer in usage.counted.items() if layer["horizontal"]]
    vertical = [name for name, layer in usage.counted.items() if not layer["horizontal"]]
    x0, y0 = usage.box[0], usage.box[1]
    for row in range(usage.rows):
        for column in range(usage.columns):
            box = (x0 + column * usage.tile_width, y0 + row * usage.tile_height,
                   x0 + (column + 1) * usage.tile_width, y0 + (row + 1) * usage.tile_height)
            area = clipped_area(regions.die, box)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            region = regions.of(*centre)
            index = row * usage.columns + column
            if region is None or area <= 0:
                if any(usage.length[name][index] for name in usage.counted):
                    region = "outside"
                tiles.append({"region": region, "column": column, "row": row})
                continue
            shares = {}
            for pair, names in (("H", horizontal), ("V", vertical)):
                capacity = sum(area / usage.counted[name]["pitch"] for name in names)
                shares[pair] = sum(usage.length[name][index] for name in names) / capacity if capacity else 0.0
            tiles.append({"region": region, "column": column, "row": row, "centre": centre, **shares})
    return tiles


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def table(layout, usage, regions, tiles, def_path):
    scale = layout.units
    lines = [f"share of the routing tracks used in {layout.design} ({def_path})",
             f"tiles of {usage.tile_width / scale:.3f} x {usage.tile_height / scale:.3f} um, "
             f"{usage.columns} x {usage.rows}; a pair's share is its routed length over its track length"]
    for pair, horizontal in (("H", True), ("V", False)):
        names = [name for name, layer in usage.counted.items() if layer["horizontal"] == horizontal]
        pitches = ", ".join(f"{name} {usage.counted[name]['pitch'] / scale:.3f} um" for name in names)
        lines.append(f"{pair}: {pitches}")
    lines.append(f"north row {', '.join(regions.north)}; south row {', '.join(regions.south)}")
    lines.append(f"west strip x < {regions.west / scale:.2f}; spine y {regions.south_top / scale:.2f} to "
                 f"{regions.north_bottom / scale:.2f}, west end x < {regions.north_east / scale:.2f}; "
                 f"notch from x {regions.notch[0] / scale:.2f}, y {regions.notch[1] / scale:.2f}")
    lines.append("")
    lines.append(f"{'region':16s} {'tiles':>5s} {'H mean':>7s} {'H p95':>7s} {'V mean':>7s} {'V p95':>7s}  worst tile")
    for region in REGIONS + ["whole die"]:
        chosen = [tile for tile in tiles if "H" in tile and (region == "whole die" or tile["region"] == region)]
        if not chosen:
            lines.append(f"{region:16s} {0:5d}")
            continue
        cells = []
        for pair in ("H", "V"):
            values = [tile[pair] for tile in chosen]
            cells += [f"{100 * sum(values) / len(values):6.1f}%", f"{100 * percentile(values, 0.95):6.1f}%"]
        worst = max(chosen, key=lambda tile: max(tile["H"], tile["V"]))
        pair = "H" if worst["H"] >= worst["V"] else "V"
        x, y = (value / scale for value in worst["centre"])
        lines.append(f"{region:16s} {len(chosen):5d} {' '.join(cells)}  {pair} {100 * worst[pair]:.1f}% "
                     f"at ({x:.1f}, {y:.1f})")
    lines.append("")
    lines.append(f"{'layer':5s} {'routed mm':>9s} {'wrong way mm':>12s} {'non-default rule mm':>19s}")
    for name in usage.counted:
        lines.append(f"{name:5s} {usage.total[name] / scale / 1000:9.2f} {usage.wrong_way[name] / scale / 1000:12.2f} "
                     f"{usage.rule_length[name] / scale / 1000:19.2f}")
    stray = sum(1 for tile in tiles if tile["region"] == "outside")
    if stray:
        lines.append(f"{stray} tiles outside the die carry wire and are not in the table")
    return "\n".join(lines) + "\n"


# picture

# Shares are drawn in bands of 10% and the text without antialiasing, so that the picture
# holds 14 colours and keeps them when reduced to a 16-colour PNG.
def colour(share):
    if share < LOW_SHARE:
        return (0, 0, 0)
    if share >= 1.0:
        return FULL
    return BANDS[min(len(BANDS) - 1, int(share * 10 + 1e-9) - 1)]


def draw(usage, regions, tiles, image_path, title):
    scale = max(1, round(IMAGE_WIDTH / usage.columns))
    width, height = usage.columns * scale, usage.rows * scale
    title_band, legend_band = 20, 36
    total = title_band + height + legend_band
    pixels = [[(0, 0, 0)] * width for _ in range(total)]

    # tiles
    for tile in tiles:
        fill = colour(max(tile["H"], tile["V"])) if "H" in tile else OUTSIDE
        top = title_band + (usage.rows - 1 - tile["row"]) * scale
        for y in range(top, top + scale):
            pixels[y][tile["column"] * scale:(tile["column"] + 1) * scale] = [fill] * scale

    # outlines
    x0, y0, x1, y1 = usage.box

    def to_pixel(point):
        column = min(width - 1, round((point[0] - x0) / (x1 - x0) * width))
        row = min(height - 1, round((y1 - point[1]) / (y1 - y0) * height))
        return column, title_band + row

    def line(start, stop, ink):
        (a, b), (c, d) = to_pixel(start), to_pixel(stop)
        for y in range(min(b, d), max(b, d) + 1):
            for x in range(min(a, c), max(a, c) + 1):
                pixels[y][x] = ink

    for bx0, by0, bx1, by1 in regions.boxes:
        corners = [(bx0, by0), (bx1, by0), (bx1, by1), (bx0, by1)]
        for start, stop in zip(corners, corners[1:] + corners[:1]):
            line(start, stop, PARTITION_LINE)
    for start, stop in zip(regions.die, regions.die[1:] + regions.die[:1]):
        line(start, stop, DIE_LINE)

    # legend bar
    bar_left, bar_right = 20, width - 20
    bar_top = title_band + height + 6
    for x in range(bar_left, bar_right):
        fill = colour(LEGEND_TOP * (x - bar_left) / (bar_right - bar_left))
        for y in range(bar_top, bar_top + 8):
            pixels[y][x] = fill
    labels = []
    for tenth in range(1, round(LEGEND_TOP * 10) + 1):
        x = min(bar_right - 1, bar_left + round(tenth / 10 / LEGEND_TOP * (bar_right - bar_left)))
        for y in range(bar_top + 8, bar_top + 11):
            pixels[y][x] = DIE_LINE
        if tenth in (1, 5, 10):
            labels += ["-annotate", f"+{x - 10}+{bar_top + 24}", f"{tenth * 10}%"]

    folder = os.path.dirname(os.path.abspath(image_path))
    with tempfile.NamedTemporaryFile(suffix=".ppm", dir=folder, delete=False) as ppm:
        ppm.write(f"P6 {width} {total} 255\n".encode())
        ppm.write(bytes(value for row in pixels for pixel in row for value in pixel))
    try:
        subprocess.run(["magick", ppm.name, "+antialias", "-font", "DejaVu-Sans", "-fill", "white", "-pointsize", "12",
                        "-annotate", "+6+14", title, *labels, image_path], check=True)
    finally:
        os.remove(ppm.name)


def main():
    parser = argparse.ArgumentParser(description="Map the share of the routing tracks used on M4 to M7 of a "
                                                 "routed top, by tile and by region of the L.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed top")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--partition-lef", required=True, help="abstract of the partition")
    parser.add_argument("--image", required=True, help="PNG to write")
    parser.add_argument("--table", help="text file for the table, which is also printed")
    parser.add_argument("--title", help="line above the map (default: design and DEF)")
    parser.add_argument("--layers", default=",".join(COUNTED), help="routing layers to count")
    args = parser.parse_args()

    try:
        routing, tech_vias = read_tech(args.tech_lef)
        blocks = [macro for macro in read_lef([args.partition_lef]).values() if macro.kind.startswith("BLOCK")]
        if len(blocks) != 1 or not blocks[0].width or not blocks[0].height:
            raise ValueError(f"{args.partition_lef} does not give exactly one sized block")
        layout = read_routed_def(args.def_file, routing, tech_vias, args.layers.split(","))
        regions = Regions(layout.die, partition_boxes(layout, blocks[0]))
        tiles = tile_shares(layout.usage, regions)
        text = table(layout, layout.usage, regions, tiles, args.def_file)
        title = args.title or f"{layout.design}: worse of the H and V track shares on {args.layers.replace(',', ', ')}"
        draw(layout.usage, regions, tiles, args.image, title)
    except (OSError, ValueError, IndexError, KeyError, ZeroDivisionError, subprocess.CalledProcessError) as error:
        print(f"usage map: error: {error}", file=sys.stderr)
        return 1

    if args.table:
        with open(args.table, "w") as out:
            out.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())

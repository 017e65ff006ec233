#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import PARTITION, TARGETS, Design, clean, layer_index, read_component, read_lef, read_pin, statements

MESSAGE_PORT = re.compile(r"msg(\d+)_(req|rsp)_(valid|data)\[\d+\]")
REPEATER = re.compile(r"(BUFx|INVx|HB\d+x)\w*_ASAP7_75t_\w+")
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SKIPPED = ("USE", "SOURCE", "WEIGHT", "XTALK", "ESTCAP", "FREQUENCY", "ORIGINAL", "PATTERN", "FIXEDBUMP",
           "PROPERTY", "NONDEFAULTRULE")
SHOWN = 5


# technology lef

def read_tech(path):
    with open(path) as lef:
        text = re.sub(r'"[^"]*"', '""', lef.read())
    layers = {}
    vias = {}
    block = None
    current = None
    via_layer = None
    for line in text.splitlines():
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if block is None:
            if key in ("LAYER", "VIA") and len(words) > 1:
                block = (key, words[1])
                if key == "LAYER":
                    current = layers[words[1]] = {"type": None, "width": None, "pitch": None}
                else:
                    current = vias[words[1]] = {"metals": [], "rects": []}
            elif key in ("VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                block = (key, words[1])
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = (key, key)
            continue
        if key == "END" and words[1:2] == [block[1]]:
            block = None
            continue
        if block[0] == "LAYER":
            if key == "TYPE" and current["type"] is None:
                current["type"] = words[1]
            elif key == "WIDTH" and current["width"] is None and words[2:3] == [";"]:
                current["width"] = float(words[1])
            elif key == "PITCH" and current["pitch"] is None:
                current["pitch"] = max(float(value) for value in words[1:] if value != ";")
        elif block[0] == "VIA":
            if key == "LAYER":
                via_layer = words[1]
            elif key == "RECT":
                current["rects"].append((via_layer, tuple(float(value) for value in words[1:5])))
    routing = {name for name, layer in layers.items() if layer["type"] == "ROUTING"}
    for name, via in vias.items():
        via["metals"] = list(dict.fromkeys(layer for layer, _ in via["rects"] if layer in routing))
    return layers, vias


# def

class Layout(Design):
    def __init__(self):
        super().__init__()
        self.vias = {}
        self.rules = {}
        self.connections = {}
        self.use = {}
        self.shapes = {}
        self.widths = None


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_def_via(layout, words):
    name = words[1]
    if "VIARULE" not in words:
        rects = []
        index = 2
        while index < len(words):
            if words[index] == "RECT":
                layer, values = words[index + 1], words[index + 2:index + 10]
                if len(values) < 8 or values[0] != "(" or values[3:5] != [")", "("] or values[7] != ")":
                    raise ValueError(f"via {name}: cannot read its RECT")
                rects.append((layer, tuple(int(value) for value in values[1:3] + values[5:7])))
                index += 10
            elif words[index] == "POLYGON":
                raise ValueError(f"via {name}: polygons are not read")
            else:
                index += 1
        if not rects:
            raise ValueError(f"via {name}: no shapes")
        metals = list(dict.fromkeys(layer for layer, _ in rects if layer in layout.widths))
        layout.vias[name] = {"metals": metals, "box": union([box for _, box in rects])}
        return
    values = {}
    index = 2
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values[key] = words[index + 2:end]
            index = end
        else:
            index += 1
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in values:
            raise ValueError(f"via {name}: no {key}")
    if "PATTERN" in values:
        raise ValueError(f"via {name}: cut patterns are not read")
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = values["LAYERS"]
    boxes = []
    for (enclose_x, enclose_y), (offset_x, offset_y) in (((bottom_x, bottom_y), offsets[0:2]),
                                                         ((top_x, top_y), offsets[2:4])):
        centre_x, centre_y = origin_x + offset_x, origin_y + offset_y
        boxes.append((centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                      centre_x + half_x + enclose_x, centre_y + half_y + enclose_y))
    layout.vias[name] = {"metals": [bottom, top], "box": union(boxes)}


def read_rule(layout, words):
    widths = {}
    for index, word in enumerate(words[:-3]):
        if word == "LAYER" and words[index + 2] == "WIDTH":
            widths[words[index + 1]] = int(words[index + 3])
    layout.rules[words[1]] = widths


def scale_tech(layout, tech_layers, tech_vias):
    scale = layout.units
    layout.widths = {name: round(layer["width"] * scale) for name, layer in tech_layers.items()
                     if layer["type"] == "ROUTING" and layer["width"]}
    for name, via in tech_vias.items():
        if via["rects"]:
            box = union([box for _, box in via["rects"]])
            layout.vias[name] = {"metals": via["metals"], "box": tuple(round(value * scale) for value in box)}


def read_routed_def(path, tech_layers, tech_vias):
    layout = Layout()
    section = None
    declared = None
    finished = False
    with open(path) as text:
        for words in statements(text):
            if not words:
                continue
            key = words[0]
            if section is None:
                if key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES"):
                    section = key
                    layout.sections.add(key)
                    if layout.widths is None:
                        scale_tech(layout, tech_layers, tech_vias)
                    if key == "NETS":
                        declared = int(words[1])
                elif key == "UNITS":
                    layout.units = float(words[3])
                elif words == ["END", "DESIGN"]:
                    finished = True
                continue
            if key == "END":
                section = None
                continue
            if section == "COMPONENTS" and key == "-":
                read_component(layout, words)
            elif section == "PINS" and key == "-":
                read_pin(layout, words)
            elif section == "VIAS" and key == "-":
                read_def_via(layout, words)
            elif section == "NONDEFAULTRULES" and key == "-":
                read_rule(layout, words)
            elif section == "NETS":
                if key != "-":
                    raise ValueError(f"cannot read '{' '.join(words[:4])}' in NETS")
                read_net(layout, words)
    if not finished:
        raise ValueError(f"{path} ends before END DESIGN")
    if declared is not None and declared != len(layout.connections):
        raise ValueError(f"{path} declares {declared} nets and holds {len(layout.connections)}")
    return layout


def read_net(layout, words):
    name = clean(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            close = words.index(")", index)
            connections.append((clean(words[index + 1]), clean(words[index + 2])))
            index = close + 1
        else:
            raise ValueError(f"net {name}: cannot read '{words[index]}' among its connections")
    layout.connections[name] = connections
    options = []
    while index < len(words):
        end = index + 1
        while end < len(words) and words[end] != "+":
            end += 1
        options.append(words[index + 1:end])
        index = end
    rule = {}
    for option in options:
        if not option:
            raise ValueError(f"net {name}: empty option")
        if option[0] == "USE":
            layout.use[name] = option[1]
        elif option[0] == "NONDEFAULTRULE":
            if option[1] not in layout.rules:
                raise ValueError(f"net {name}: unknown rule {option[1]}")
            rule = layout.rules[option[1]]
    shapes = []
    for option in options:
        if option[0] in WIRING:
            shapes += wiring_shapes(layout, name, option[1:], rule)
        elif option[0] not in SKIPPED:
            raise ValueError(f"net {name}: cannot read '+ {option[0]}'")
    if shapes:
        layout.shapes[name] = shapes


def wiring_shapes(layout, net, words, rule):
    segments = [[]]
    for word in words:
        if word == "NEW":
            segments.append([])
        else:
            segments[-1].append(word)
    shapes = []
    for segment in segments:
        if not segment:
            raise ValueError(f"net {net}: empty wire segment")
        shapes += segment_shapes(layout, net, segment, rule)
    return shapes


def segment_shapes(layout, net, words, rule):
    widths = layout.widths
    layer = words[0]
    if layer not in widths:
        raise ValueError(f"net {net}: unknown layer {layer}")
    width = rule.get(layer, widths[layer])
    index = 1
    if words[index:index + 1] == ["TAPER"]:
        width = widths[layer]
        index += 1
    elif words[index:index + 1] == ["TAPERRULE"]:
        width = layout.rules.get(words[index + 1], {}).get(layer, widths[layer])
        index += 2
    if words[index:index + 1] == ["STYLE"]:
        raise ValueError(f"net {net}: wire styles are not read")
    shapes = []
    point = None
    extension = None
    virtual = False
    while index < len(words):
        word = words[index]
        if word == "(":
            close = index + 3 if words[index + 3:index + 4] == [")"] else index + 4
            values = words[index + 1:close]
            if words[close:close + 1] != [")"] or len(values) not in (2, 3):
                raise ValueError(f"net {net}: cannot read a point on {layer}")
            if point is None and "*" in values[:2]:
                raise ValueError(f"net {net}: '*' in the first point")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            end = int(values[2]) if len(values) == 3 else width / 2
            if point is not None and not virtual:
                shapes.append(path_box(net, point, extension, (x, y), end, width))
            point, extension, virtual = (x, y), end, False
            index = close + 1
        elif word == "MASK":
            index += 2
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word == "RECT":
            values = words[index + 1:index + 7]
            if point is None or len(values) < 6 or values[0] != "(" or values[5] != ")":
                raise ValueError(f"net {net}: cannot read a RECT on {layer}")
            x0, y0, x1, y1 = (int(value) for value in values[1:5])
            shapes.append((point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
            index += 7
        elif word in layout.vias and point is not None:
            via = layout.vias[word]
            index += 1
            orient = ORIENTS["N"]
            if index < len(words) and words[index] in ORIENTS:
                orient = ORIENTS[words[index]]
                index += 1
            x0, y0, x1, y1 = via["box"]
            corners = [orient(x, y) for x in (x0, x1) for y in (y0, y1)]
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            shapes.append((point[0] + min(xs), point[1] + min(ys), point[0] + max(xs), point[1] + max(ys)))
            if layer in via["metals"] and len(via["metals"]) == 2:
                layer = via["metals"][1 - via["metals"].index(layer)]
                width = rule.get(layer, widths.get(layer, width))
        else:
            raise ValueError(f"net {net}: cannot read '{word}' in its wiring")
    return shapes


def path_box(net, start, start_end, stop, stop_end, width):
    half = width / 2
    if start[0] == stop[0]:
        low, high = sorted([(start[1], start_end), (stop[1], stop_end)])
        return start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1]
    if start[1] == stop[1]:
        low, high = sorted([(start[0], start_end), (stop[0], stop_end)])
        return low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half
    raise ValueError(f"net {net}: diagonal wire from {start} to {stop}")


# partitions and message nets

def pin_depth(macro):
    depth = 0.0
    for pin, shapes in macro.pin_boxes.items():
        if macro.pins[pin]["use"] in ("POWER", "GROUND"):
            continue
        for _, (x0, y0, x1, y1) in shapes:
            depth = max(depth, min(x1, macro.width - x0, y1, macro.height - y0))
    return depth


def partition_boxes(layout, macro):
    scale = layout.units
    boxes = {}
    unplaced = []
    for name, component in layout.components.items():
        if component["master"] != PARTITION:
            continue
        if component["location"] is None:
            unplaced.append(name)
            continue
        x, y = component["location"]
        width, height = round(macro.width * scale), round(macro.height * scale)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes, unplaced


def message_nets(layout):
    net_of = {}
    for net, connections in layout.connections.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    found = {}
    for port, pin in layout.pins.items():
        if not MESSAGE_PORT.fullmatch(port):
            continue
        stack = [pin["net"] or net_of.get(("PIN", port))]
        while stack:
            net = stack.pop()
            if net is None or net in found:
                continue
            found[net] = port
            for instance, pin_name in layout.connections.get(net, []):
                master = layout.components.get(instance, {}).get("master", "")
                if pin_name == "A" and REPEATER.fullmatch(master):
                    stack.append(net_of.get((instance, "Y")))
    return found


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Count the top's signal nets routed over a partition and fail "
                                                 "on any message net among them.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed top")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--partition-lef", required=True, help="abstract of the partition")
    args = parser.parse_args()

    try:
        tech_layers, tech_vias = read_tech(args.tech_lef)
        macro = read_lef([args.partition_lef]).get(PARTITION)
        if macro is None or not macro.width or not macro.height:
            raise ValueError(f"{args.partition_lef} gives no size of {PARTITION}")
        layout = read_routed_def(args.def_file, tech_layers, tech_vias)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL read: {error}")
        return 1

    signal = {net: shapes for net, shapes in layout.shapes.items() if layout.use.get(net) not in ("POWER", "GROUND")}
    problems = []
    if not signal:
        problems.append("the DEF has no routed signal nets")
    boxes, unplaced = partition_boxes(layout, macro)
    if not boxes:
        problems.append(f"the DEF has no placed {PARTITION}")
    if unplaced:
        problems.append(f"{len(unplaced)} partitions are not placed, such as {unplaced[0]}")
    messages = message_nets(layout)
    if not messages:
        problems.append("the DEF has no message ports")
    if problems:
        print("\n".join(f"FAIL {problem}" for problem in problems))
        print(f"FAIL over partitions {args.def_file}")
        return 1

    # A wire that lands on a partition pin ends inside the outline by the pin's depth plus its
    # own end and via, so a shape counts only where it lies deeper than the deepest pin plus the
    # widest track of the top's layers.
    depth = pin_depth(macro)
    top = layer_index(TARGETS["top"]["top_layer"])
    track = max(layer["pitch"] or 0.0 for name, layer in tech_layers.items()
                if layer["type"] == "ROUTING" and (layer_index(name) or top + 1) <= top)
    tolerance = round((depth + track) * layout.units)
    inner = {name: (x0 + tolerance, y0 + tolerance, x1 - tolerance, y1 - tolerance)
             for name, (x0, y0, x1, y1) in boxes.items()}

    over = defaultdict(set)
    for net, shapes in signal.items():
        for name, (left, bottom, right, top_edge) in inner.items():
            if any(x0 < right and left < x1 and y0 < top_edge and bottom < y1 for x0, y0, x1, y1 in shapes):
                over[name].add(net)

    print(f"tolerance {tolerance / layout.units:.3f} um inside the outline (partition pins reach {depth:.3f} um in, "
          f"the widest track up to {TARGETS['top']['top_layer']} is {track:.3f} um)")
    print(f"{'partition':10s} {'signal':>7s} {'message':>8s}")
    for name in sorted(boxes, key=natural):
        nets = over.get(name, set())
        ports = [messages[net] for net in nets if net in messages]
        links = sorted({MESSAGE_PORT.fullmatch(port).group(1) for port in ports}, key=int)
        print(f"{name:10s} {len(nets):7d} {len(ports):8d}" + (f"  link {', '.join(links)}" if links else ""))
    every = set().union(*over.values()) if over else set()
    flagged = sorted((net for net in every if net in messages), key=lambda net: (natural(messages[net]), natural(net)))
    print(f"{'total':10s} {len(every):7d} {len(flagged):8d}")
    print(f"routed signal nets {len(signal)}")
    if flagged:
        names = [f"{net} ({messages[net]})" if net != messages[net] else net for net in flagged[:SHOWN]]
        print("message nets over a partition: " + ", ".join(names) + (", ..." if len(flagged) > SHOWN else ""))
    failed = bool(flagged)
    print(f"{'FAIL' if failed else 'PASS'} over partitions {args.def_file}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

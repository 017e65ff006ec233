#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter

from check_eco_wiring import DefError, covered, read_nets, rectangle
from check_floorplan import footprint, read_lef
from check_spares import Failures, read_plan
from spare_map import INK, INSIDE, NOT_FUNCTION, LEGEND_ROW, TITLE_BAND, Canvas, legend, read_layout

KINDS = ("new", "branch", "tie", "moved")
WINDOW = "24,108,64,164"
WIRE_PIXELS = 3
KEPT_PIXELS = 1
VIA_HALF = 2
DASH = (5, 3)
SCALE_BAR_UM = 5
INSET_SCALE_BAR_UM = 1
INSET_MARGIN_UM = 0.6
INSET_ASPECT = 0.45
INSET_GAP = 12
INSET_CAPTION = 26

# The picture holds about 16 colours and its text is drawn without antialiasing, so that it
# keeps every colour as a PNG8.
CELL_FILL = (240, 240, 240)
CELL_LINE = (214, 214, 214)
MODULE_FILL = (218, 218, 218)
MODULE_LINE = (178, 178, 178)
MARK_LINE = (90, 90, 90)
USED = (190, 0, 190)
UNUSED = (255, 205, 0)
KEPT = (150, 185, 235)
REMOVED = (128, 128, 128)
WIRES = {
    "new": ((225, 0, 0), "new net"),
    "branch": ((0, 80, 255), "new branch of an existing net"),
    "tie": ((0, 160, 60), "tie wiring redone"),
    "moved": ((255, 120, 0), "existing net with a pin moved to a new net"),
}


class PictureError(Exception):
    pass


# inputs

def read_changed_nets(path):
    listed = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[1] not in KINDS:
                raise PictureError(f"{path}:{number}: not understood: {line.strip()[:100]}")
            if words[0] in listed:
                raise PictureError(f"{path}:{number}: net {words[0]} listed twice")
            listed[words[0]] = words[1]
    if not listed:
        raise PictureError(f"{path} lists no net")
    return listed


def read_window(text):
    try:
        x0, y0, x1, y1 = (float(value) for value in text.split(","))
    except ValueError:
        raise PictureError(f"window {text} is not x0,y0,x1,y1 in um")
    if x0 >= x1 or y0 >= y1:
        raise PictureError(f"window {text} is empty")
    return x0, y0, x1, y1


def used_spares(plan, layout, macros):
    failures = Failures()
    regions, clusters, spares = read_plan(plan, failures)
    if failures.items:
        raise PictureError("; ".join(message for message, _ in failures.items[:5]))
    used = {name: spare for name, spare in spares.items() if spare.used}
    if not used:
        raise PictureError(f"{plan} marks no spare used")
    for name, spare in sorted(used.items()):
        component = layout.components.get(name)
        if component is None:
            raise PictureError(f"used spare {name} ({spare.used}) is not in the layout")
        if component["master"] != spare.master:
            raise PictureError(f"used spare {name} is {component['master']} in the layout "
                               f"and {spare.master} in the plan")
    taken = sorted({spare.cluster.index for spare in used.values()}, key=int)
    unused = {name: spare for name, spare in spares.items() if spare.cluster.index in taken and not spare.used}
    for name in unused:
        if name not in layout.components:
            raise PictureError(f"spare {name} of cluster {spares[name].cluster.index} is not in the layout")
    boxes = {index: clusters[index].box for index in taken}
    return used, unused, boxes


def changed_wiring(base, changed, listed, units):
    wiring = {}
    for name, kind in listed.items():
        if name not in changed:
            raise PictureError(f"changed net {name} ({kind}) is not in the changed layout")
        if kind != "new" and name not in base:
            raise PictureError(f"{kind} net {name} is not in the base layout")
        before = base.get(name, {"pieces": Counter()})["pieces"]
        after = changed[name]["pieces"]
        added = after - before
        removed = Counter({piece: count for piece, count in (before - after).items()
                           if not covered(piece, after)})
        kept = after & before
        wiring[name] = {kind: [to_microns(piece, units) for piece in pieces]
                        for kind, pieces in (("added", added), ("removed", removed), ("kept", kept))}
    return wiring


def to_microns(piece, units):
    if piece[0] == "RECT":
        _, box = rectangle(piece)
        return "patch", tuple(value / units for value in box)
    if len(piece) == 3:
        return "via", (piece[1] / units, piece[2] / units)
    _, x0, y0, x1, y1 = piece
    return "wire", (x0 / units, y0 / units, x1 / units, y1 / units)


# picture

class View:
    def __init__(self, box, scale, left, top):
        self.box = box
        self.scale = scale
        self.left = left
        self.top = top
        self.width = round((box[2] - box[0]) * scale)
        self.height = round((box[3] - box[1]) * scale)

    def to_pixel(self, x, y):
        return self.left + (x - self.box[0]) * self.scale, self.top + (self.box[3] - y) * self.scale

    def box_pixels(self, box):
        left, bottom = self.to_pixel(box[0], box[1])
        right, top = self.to_pixel(box[2], box[3])
        return (round(left), round(top), max(round(left), round(right) - 1), max(round(top), round(bottom) - 1))


def clip(box, window):
    x0, y0, x1, y1 = max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3])
    if x0 > x1 or y0 > y1:
        return None
    return x0, y0, x1, y1


def inside(box, window):
    return clip(box, window) is not None


def draw_cell(canvas, view, box, fill, line):
    box = clip(box, view.box)
    if box is None:
        return
    left, top, right, bottom = view.box_pixels(box)
    canvas.fill(left, top, right, bottom, fill)
    canvas.frame(left, top, right, bottom, line)


def thick_line(canvas, view, x0, y0, x1, y1, pixels, ink, dashed=False):
    box = clip((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), view.box)
    if box is None:
        return
    (left, bottom), (right, top) = view.to_pixel(box[0], box[1]), view.to_pixel(box[2], box[3])
    low, high = -(pixels // 2), pixels - pixels // 2 - 1
    if right - left >= bottom - top:
        row = round((top + bottom) / 2)
        for start, stop in dashes(round(left), round(right), dashed):
            canvas.fill(start, row + low, stop, row + high, ink)
    else:
        column = round((left + right) / 2)
        for start, stop in dashes(round(top), round(bottom), dashed):
            canvas.fill(column + low, start, column + high, stop, ink)


def dashes(start, stop, dashed):
    if not dashed:
        return [(start, stop)]
    on, off = DASH
    return [(first, min(stop, first + on - 1)) for first in range(start, stop + 1, on + off)]


def draw_pieces(canvas, view, pieces, ink, pixels, dashed=False, vias=True):
    for shape, values in pieces:
        if shape == "wire":
            thick_line(canvas, view, *values, pixels, ink, dashed)
        elif shape == "patch":
            box = clip(values, view.box)
            if box is not None:
                canvas.fill(*view.box_pixels(box), ink)
        elif vias and inside((*values, *values), view.box):
            column, row = (round(value) for value in view.to_pixel(*values))
            canvas.fill(column - VIA_HALF, row - VIA_HALF, column + VIA_HALF, row + VIA_HALF, INK)
            canvas.fill(column - VIA_HALF + 1, row - VIA_HALF + 1, column + VIA_HALF - 1, row + VIA_HALF - 1, ink)


def plate(canvas, left, top, text, size=11):
    width = math.ceil(len(text) * size * 0.62)
    canvas.fill(left - 2, top - size, left + width + 2, top + 3, INSIDE)
    canvas.frame(left - 2, top - size, left + width + 2, top + 3, INK)
    canvas.label(left, top, text, size)


def scale_bar(canvas, view, microns):
    length = round(microns * view.scale)
    bottom = view.top + view.height - 8
    left = view.left + view.width - length - 12
    canvas.fill(left - 6, bottom - 18, left + length + 6, bottom + 4, INSIDE)
    canvas.fill(left, bottom - 2, left + length, bottom, INK)
    canvas.fill(left, bottom - 6, left + 1, bottom, INK)
    canvas.fill(left + length - 1, bottom - 6, left + length, bottom, INK)
    canvas.label(left + length // 2 - 14, bottom - 7, f"{microns:g} um")


def draw_view(canvas, view, scene, listed, counts=None):
    for name, box, fill, line in scene["cells"]:
        if inside(box, view.box):
            draw_cell(canvas, view, box, fill, line)
            if counts is not None:
                counts[scene["group"][name]] += 1

    for name in listed:
        draw_pieces(canvas, view, scene["wiring"][name]["kept"], KEPT, KEPT_PIXELS, vias=False)
    for name in listed:
        draw_pieces(canvas, view, scene["wiring"][name]["removed"], REMOVED, 2, dashed=True, vias=False)
    for kind in ("tie", "moved", "branch", "new"):
        for name in (name for name in listed if listed[name] == kind):
            draw_pieces(canvas, view, scene["wiring"][name]["added"], WIRES[kind][0], WIRE_PIXELS)

    # used spares framed again on top, so that wires over them leave them visible
    for box in scene["used"]:
        box = clip(box, view.box)
        if box is not None:
            left, top, right, bottom = view.box_pixels(box)
            canvas.frame(left, top, right, bottom, INK)
            canvas.frame(left + 1, top + 1, right - 1, bottom - 1, USED)
            canvas.frame(left + 2, top + 2, right - 2, bottom - 2, USED)


def draw(layout, macros, module, mark, used, unused, clusters, wiring, listed, window, width, image_path, title):
    scene = {"cells": [], "group": {}, "used": [], "wiring": wiring}
    blocks = []
    marked = []
    for name, component in layout.components.items():
        if NOT_FUNCTION.match(component["master"]):
            continue
        macro = macros.get(component["master"])
        if macro is None:
            raise PictureError(f"no LEF gives {component['master']}, the master of {name}")
        box = footprint(component, macro)
        if not inside(box, window):
            continue
        if macro.kind.startswith("BLOCK"):
            blocks.append(box)
            continue
        if name in used:
            group, fill, line = "used", USED, INK
            scene["used"].append(box)
        elif name in unused:
            group, fill, line = "unused", UNUSED, INK
        elif name.startswith(module):
            group, fill, line = "module", MODULE_FILL, MODULE_LINE
        else:
            group, fill, line = "cells", CELL_FILL, CELL_LINE
        scene["group"][name] = group
        scene["cells"].append((name, box, fill, line))
        if mark and re.search(mark[0], name):
            marked.append(box)

    # spares last, above the cells around them
    scene["cells"].sort(key=lambda cell: scene["group"][cell[0]] in ("used", "unused"))

    kinds_shown = [kind for kind in KINDS if any(listed[name] == kind for name in listed)]
    rows = 9 + len(kinds_shown) + (1 if mark else 0) + (1 if blocks else 0)
    polygon = [(window[0], window[1]), (window[0], window[3]), (window[2], window[3]), (window[2], window[1])]
    canvas = Canvas(polygon, width, 0)
    main_view = View(window, canvas.scale, 0, TITLE_BAND)

    # one magnified view of each used cluster below the region
    inset_width = (width - INSET_GAP * (len(clusters) + 1)) // len(clusters)
    inset_top = TITLE_BAND + main_view.height + INSET_CAPTION
    insets = []
    for number, (index, box) in enumerate(clusters.items()):
        middle = (box[1] + box[3]) / 2
        wide = box[2] - box[0] + 2 * INSET_MARGIN_UM
        tall = wide * INSET_ASPECT
        inset_box = (box[0] - INSET_MARGIN_UM, middle - tall / 2, box[2] + INSET_MARGIN_UM, middle + tall / 2)
        insets.append((index, View(inset_box, inset_width / wide, INSET_GAP + number * (inset_width + INSET_GAP),
                                   inset_top)))
    inset_height = max(view.height for _, view in insets)
    canvas.legend_top = inset_top + inset_height + 12
    canvas.total = canvas.legend_top + (rows + 1) // 2 * LEGEND_ROW + 4
    canvas.pixels = [[INSIDE] * width for _ in range(canvas.total)]

    counts = Counter()
    draw_view(canvas, main_view, scene, listed, counts)
    if not counts["module"]:
        raise PictureError(f"the window holds no cell of {module}")

    for box in blocks:
        left, top, right, bottom = main_view.box_pixels(clip(box, window))
        canvas.fill(left, top, right, bottom, CELL_FILL)
        canvas.frame(left, top, right, bottom, MODULE_LINE)
        plate(canvas, (left + right) // 2 - 30, (top + bottom) // 2, "SRAM macro")

    if mark and marked:
        x0, y0 = min(box[0] for box in marked), min(box[1] for box in marked)
        x1, y1 = max(box[2] for box in marked), max(box[3] for box in marked)
        left, top, right, bottom = main_view.box_pixels(clip((x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3), window))
        canvas.frame(left, top, right, bottom, MARK_LINE)
        canvas.frame(left + 1, top + 1, right - 1, bottom - 1, MARK_LINE)
        plate(canvas, left, top - 6, mark[1])

    for index, view in insets:
        box = clip(view.box, window)
        if box is not None:
            left, top, right, bottom = main_view.box_pixels(box)
            canvas.frame(left - 1, top - 1, right + 1, bottom + 1, INK)
            plate(canvas, right + 8, top + 4, f"cluster {index}")
    scale_bar(canvas, main_view, SCALE_BAR_UM)

    for index, view in insets:
        draw_view(canvas, view, scene, listed)
        canvas.frame(view.left - 1, view.top - 1, view.left + view.width, view.top + view.height, INK)
        canvas.label(view.left, view.top - 5, f"cluster {index}, x {view.box[0]:.1f} to {view.box[2]:.1f} um, "
                                              f"y {view.box[1]:.1f} to {view.box[3]:.1f} um")
        scale_bar(canvas, view, INSET_SCALE_BAR_UM)

    # legend
    def swatch_cell(fill, line):
        return lambda left, top: (canvas.fill(left, top + 2, left + 12, top + 10, fill),
                                  canvas.frame(left, top + 2, left + 12, top + 10, line))

    def swatch_wire(ink, pixels, dashed=False):
        def draw_swatch(left, top):
            for start, stop in dashes(left, left + 12, dashed):
                canvas.fill(start, top + 6 - pixels // 2, stop, top + 6 - pixels // 2 + pixels - 1, ink)
        return draw_swatch

    drawn = {name: sum(1 for piece in wiring[name]["added"] if inside(piece_box(piece), window)) for name in listed}
    nets = {kind: sum(1 for name in listed if listed[name] == kind) for kind in KINDS}
    nets_drawn = {kind: sum(1 for name in listed if listed[name] == kind and drawn[name]) for kind in KINDS}
    entries = [(swatch_cell(CELL_FILL, CELL_LINE), f"cell ({counts['cells']}, fill, decap and taps left out)"),
               (swatch_cell(MODULE_FILL, MODULE_LINE), f"cell of {module.rstrip('.')} ({counts['module']})")]
    if blocks:
        entries.append((swatch_cell(CELL_FILL, MODULE_LINE), f"SRAM macro ({len(blocks)})"))
    if mark:
        entries.append((lambda left, top: (canvas.frame(left, top + 1, left + 12, top + 11, MARK_LINE),
                                           canvas.frame(left + 1, top + 2, left + 11, top + 10, MARK_LINE)),
                        f"{mark[1]} ({len(marked)})"))
    entries += [(swatch_cell(USED, INK), f"spare used by the change ({counts['used']} of {len(used)})"),
                (swatch_cell(UNUSED, INK), f"spare left free in clusters {' and '.join(clusters)} "
                                           f"({counts['unused']})")]
    entries += [(swatch_wire(WIRES[kind][0], WIRE_PIXELS), f"{WIRES[kind][1]} ({nets_drawn[kind]} of {nets[kind]})")
                for kind in kinds_shown]
    entries += [(swatch_wire(KEPT, KEPT_PIXELS), "wiring of a changed net kept from the base"),
                (swatch_wire(REMOVED, 2, True), "wiring removed from the base"),
                (lambda left, top: (canvas.fill(left + 3, top + 3, left + 9, top + 9, INK),
                                    canvas.fill(left + 4, top + 4, left + 8, top + 8, WIRES["new"][0])),
                 "via of a changed net, in the colour of its kind"),
                (lambda left, top: canvas.frame(left, top + 1, left + 12, top + 11, INK), "magnified below"),
                (lambda left, top: None, f"region x {window[0]:g} to {window[2]:g} um, "
                                         f"y {window[1]:g} to {window[3]:g} um")]
    if len(entries) > rows:
        raise PictureError(f"the legend holds {len(entries)} entries and room for {rows}")
    legend(canvas, entries)
    canvas.write(image_path, title)
    return counts, drawn


def piece_box(piece):
    shape, values = piece
    if shape == "via":
        return (*values, *values)
    x0, y0, x1, y1 = values
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def main():
    parser = argparse.ArgumentParser(description="Draw the region of a metal-only change: cells, the spares it "
                                                 "took and the wiring of its changed nets against the base layout.")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--nets", required=True, help="changed nets with their kinds (eco_nets.txt)")
    parser.add_argument("--plan", required=True, help="spare plan with used marks (spares.txt)")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF (repeated)")
    parser.add_argument("--module", default="u_regs.", help="instance prefix of the module drawn darker")
    parser.add_argument("--mark", nargs=2, metavar=("PATTERN", "LABEL"), help="cells framed together and labelled")
    parser.add_argument("--window", default=WINDOW, help="x0,y0,x1,y1 in um")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--image", required=True, help="PNG to write")
    parser.add_argument("--title", required=True, help="line above the picture, naming the run")
    args = parser.parse_args()

    try:
        for what, path in (("base DEF", args.base), ("changed DEF", args.changed), ("net list", args.nets),
                           ("spare plan", args.plan), *(("LEF", lef) for lef in args.lef)):
            if not os.path.isfile(path):
                raise PictureError(f"missing {what} {path}")
        window = read_window(args.window)
        listed = read_changed_nets(args.nets)
        macros = read_lef(args.lef)
        layout = read_layout(args.changed)
        used, unused, clusters = used_spares(args.plan, layout, macros)
        wiring = changed_wiring(read_nets(args.base), read_nets(args.changed), listed, layout.units)

        inside_spares = [name for name, spare in used.items()
                         if inside(footprint(layout.components[name], macros[spare.master]), window)]
        inside_wires = [name for name in listed
                        if any(inside(piece_box(piece), window) for piece in wiring[name]["added"])]
        if not inside_spares and not inside_wires:
            raise PictureError(f"the window {args.window} holds none of the {len(used)} used spares "
                               f"and none of the {len(listed)} changed nets")
        counts, drawn = draw(layout, macros, args.module, args.mark, used, unused, clusters, wiring, listed,
                             window, args.width, args.image, args.title)
    except (OSError, ValueError, KeyError, DefError, PictureError, subprocess.CalledProcessError) as error:
        print(f"eco picture: error: {error}", file=sys.stderr)
        return 1

    outside = sorted(set(used) - set(inside_spares))
    unseen = sorted(name for name in listed if not drawn[name])
    print(f"{args.image}: {counts['cells'] + counts['module']} cells "
          f"({counts['module']} of {args.module.rstrip('.')}), "
          f"{counts['used']} of {len(used)} used spares, {counts['unused']} free spares of clusters "
          f"{' and '.join(clusters)}, {len(listed) - len(unseen)} of {len(listed)} changed nets with new wiring shown")
    if outside:
        print(f"  used spares outside the window: {' '.join(outside)}")
    if unseen:
        print(f"  changed nets with no new wiring in the window: {' '.join(unseen)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

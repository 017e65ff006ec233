#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile

from check_floorplan import footprint, read_lef, statements
from check_spares import Failures, read_plan
from usage_map import die_points, read_component

NOT_FUNCTION = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
PLACE_TOLERANCE = 0.0005
MARKER_HALF = 4
RARE_HALF = 6
RARE = ("cfg", "tck")
TITLE_BAND = 20
LEGEND_ROW = 16
FONT = ["-font", "DejaVu-Sans"]

# The picture holds fewer than 16 colours and its text is drawn without antialiasing,
# so that it keeps every colour as a PNG8.
INSIDE = (255, 255, 255)
OUTSIDE = (140, 140, 140)
INK = (0, 0, 0)
SHADES = [(0.01, (232, 232, 232)), (0.30, (210, 210, 210)), (0.60, (185, 185, 185))]
BLOCK_FILL = (198, 214, 236)
BLOCK_LINE = (60, 90, 150)
REGION_LINE = (230, 140, 0)
KINDS = {
    "core": ((220, 20, 20), "core_clk scan flop"),
    "cfg": ((30, 70, 235), "cfg_clk scan flop"),
    "tck": ((0, 165, 70), "tck flop of each edge, unscanned"),
    "none": ((255, 225, 0), "no flop"),
}


# layout

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = []
        self.declared = None
        self.components = {}


def read_layout(path):
    layout = Layout()
    section = None
    with open(path) as text:
        for words in statements(text):
            if not words:
                continue
            key = words[0]
            if section == "COMPONENTS":
                if words == ["END", "COMPONENTS"]:
                    break
                read_component(layout, words)
                continue
            if key == "DESIGN" and len(words) == 2:
                layout.design = words[1]
            elif key == "UNITS" and len(words) == 4:
                layout.units = float(words[3])
            elif key == "DIEAREA":
                layout.die = die_points(words)
            elif key == "COMPONENTS" and len(words) == 2:
                section = key
                layout.declared = int(words[1])
        else:
            raise ValueError(f"{path} ends before END COMPONENTS")

    # the rest is not drawn, but a cut-off file must not pass
    with open(path, "rb") as text:
        text.seek(max(0, os.path.getsize(path) - 200))
        if text.read().split()[-2:] != [b"END", b"DESIGN"]:
            raise ValueError(f"{path} does not end with END DESIGN")

    for what, value in (("DESIGN", layout.design), ("UNITS", layout.units), ("DIEAREA", layout.die)):
        if not value:
            raise ValueError(f"{path} has no {what}")
    if layout.declared != len(layout.components):
        raise ValueError(f"{path} declares {layout.declared} components and holds {len(layout.components)}")
    scale = layout.units
    layout.die = [(x / scale, y / scale) for x, y in layout.die]
    for name, component in layout.components.items():
        if component["location"] is None:
            raise ValueError(f"{path}: component {name} is not placed")
        component["location"] = tuple(value / scale for value in component["location"])
    return layout


def sort_components(layout, macros, plan_spares, partition):
    blocks, cells = [], []
    spares = set()
    for name, component in layout.components.items():
        macro = macros.get(component["master"])
        if macro is None:
            raise ValueError(f"no LEF gives {component['master']}, the master of {name}")
        box = footprint(component, macro)
        if macro.kind.startswith("BLOCK"):
            blocks.append((name if component["master"] == partition else None, box))
        elif SPARE.match(name):
            spares.add(name)
        elif not NOT_FUNCTION.match(component["master"]):
            cells.append(box)
    if partition and not any(name for name, _ in blocks):
        raise ValueError(f"the layout holds no partition {partition}")
    if not cells:
        raise ValueError("the layout holds no function cells")

    # the markers are drawn from the plan, so the plan must be what was built
    if spares != set(plan_spares):
        extra = sorted(spares - set(plan_spares))
        missing = sorted(set(plan_spares) - spares)
        raise ValueError(f"the plan and the layout disagree: {len(missing)} spares missing from the layout "
                         f"{missing[:3]}, {len(extra)} not in the plan {extra[:3]}")
    for name, spare in plan_spares.items():
        x0, y0, x1, y1 = spare.cluster.box
        if not (x0 - PLACE_TOLERANCE <= spare.x <= x1 + PLACE_TOLERANCE and
                y0 - PLACE_TOLERANCE <= spare.y <= y1 + PLACE_TOLERANCE):
            raise ValueError(f"{name} at ({spare.x:.3f}, {spare.y:.3f}) lies outside its cluster {spare.cluster.index}")
        component = layout.components[name]
        x, y = component["location"]
        if component["master"] != spare.master or max(abs(x - spare.x), abs(y - spare.y)) > PLACE_TOLERANCE:
            raise ValueError(f"{name} is {component['master']} at ({x:.3f}, {y:.3f}) in the layout and "
                             f"{spare.master} at ({spare.x:.3f}, {spare.y:.3f}) in the plan")
    return blocks, cells


def cluster_kind(cluster):
    if not cluster.spares:
        raise ValueError(f"cluster {cluster.index} holds no spares")
    flops = sorted((spare.role, spare.clock, spare.edge) for spare in cluster.spares if spare.role.startswith("flop"))
    if not flops:
        return "none"
    if flops == [("flop", "core_clk", "rise")]:
        return "core"
    if flops == [("flop", "cfg_clk", "rise")]:
        return "cfg"
    if flops == [("flop_unscanned", "tck", "fall"), ("flop_unscanned", "tck", "rise")]:
        return "tck"
    raise ValueError(f"cluster {cluster.index} holds flops that the legend does not name: {flops}")


# picture

class Canvas:
    def __init__(self, die, width, legend_rows):
        xs = [x for x, _ in die]
        ys = [y for _, y in die]
        self.box = (min(xs), min(ys), max(xs), max(ys))
        self.scale = width / (self.box[2] - self.box[0])
        self.width = width
        self.height = math.ceil((self.box[3] - self.box[1]) * self.scale)
        self.legend_top = TITLE_BAND + self.height + 8
        self.total = self.legend_top + legend_rows * LEGEND_ROW + 4
        self.pixels = [[INSIDE] * width for _ in range(self.total)]
        self.labels = []

    def to_pixel(self, x, y):
        return (x - self.box[0]) * self.scale, TITLE_BAND + (self.box[3] - y) * self.scale

    def fill(self, left, top, right, bottom, ink):
        for row in range(max(0, top), min(self.total, bottom + 1)):
            line = self.pixels[row]
            for column in range(max(0, left), min(self.width, right + 1)):
                line[column] = ink

    def frame(self, left, top, right, bottom, ink):
        self.fill(left, top, right, top, ink)
        self.fill(left, bottom, right, bottom, ink)
        self.fill(left, top, left, bottom, ink)
        self.fill(right, top, right, bottom, ink)

    def box_pixels(self, box):
        left, bottom = self.to_pixel(box[0], box[1])
        right, top = self.to_pixel(box[2], box[3])
        return (min(self.width - 1, int(left)), int(top), min(self.width - 1, max(int(left), math.ceil(right) - 1)),
                min(TITLE_BAND + self.height - 1, max(int(top), math.ceil(bottom) - 1)))

    def label(self, x, y, text, size=11):
        self.labels += ["-pointsize", str(size), "-annotate", f"+{x}+{y}", text]

    def write(self, path, title):
        folder = os.path.dirname(os.path.abspath(path))
        with tempfile.NamedTemporaryFile(suffix=".ppm", dir=folder, delete=False) as ppm:
            ppm.write(f"P6 {self.width} {self.total} 255\n".encode())
            ppm.write(bytes(value for row in self.pixels for pixel in row for value in pixel))
        try:
            subprocess.run(["magick", ppm.name, "+antialias", *FONT, "-fill", "black", "-pointsize", "12",
                            "-annotate", "+6+14", title, *self.labels, f"PNG8:{path}"], check=True)
        finally:
            os.remove(ppm.name)


def outside_die(canvas, die):
    vertical = [(x0, min(y0, y1), max(y0, y1)) for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]) if x0 == x1]
    if len(vertical) * 2 != len(die):
        raise ValueError("the die outline is not rectilinear")
    for row in range(canvas.height):
        y = canvas.box[3] - (row + 0.5) / canvas.scale
        crossings = sorted(x for x, low, high in vertical if low <= y < high)
        inside = [False] * canvas.width
        for start, stop in zip(crossings[::2], crossings[1::2]):
            first = max(0, round((start - canvas.box[0]) * canvas.scale))
            last = min(canvas.width, round((stop - canvas.box[0]) * canvas.scale))
            inside[first:last] = [True] * (last - first)
        line = canvas.pixels[TITLE_BAND + row]
        for column, held in enumerate(inside):
            if not held:
                line[column] = OUTSIDE


def shade_cells(canvas, cells):
    cover = [[0.0] * canvas.width for _ in range(canvas.height)]
    for box in cells:
        left, bottom = canvas.to_pixel(box[0], box[1])
        right, top = canvas.to_pixel(box[2], box[3])
        top, bottom = top - TITLE_BAND, bottom - TITLE_BAND
        for row in range(max(0, int(top)), min(canvas.height, math.ceil(bottom))):
            tall = min(bottom, row + 1) - max(top, row)
            for column in range(max(0, int(left)), min(canvas.width, math.ceil(right))):
                cover[row][column] += tall * (min(right, column + 1) - max(left, column))
    for row, shares in enumerate(cover):
        line = canvas.pixels[TITLE_BAND + row]
        for column, share in enumerate(shares):
            for floor, ink in reversed(SHADES):
                if share >= floor:
                    line[column] = ink
                    break


def draw_die_line(canvas, die):
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        (a, b), (c, d) = canvas.to_pixel(x0, y0), canvas.to_pixel(x1, y1)
        left, right = sorted((min(canvas.width - 1, int(a)), min(canvas.width - 1, int(c))))
        top, bottom = sorted((min(TITLE_BAND + canvas.height - 1, int(b)), min(TITLE_BAND + canvas.height - 1, int(d))))
        canvas.fill(left, top, right, bottom, INK)


def marker(canvas, box, ink, least):
    left, top, right, bottom = canvas.box_pixels(box)
    middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
    half_x, half_y = max((right - left) // 2, least), max((bottom - top) // 2, least)
    canvas.fill(middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y, INK)
    canvas.fill(middle_x - half_x + 1, middle_y - half_y + 1, middle_x + half_x - 1, middle_y + half_y - 1, ink)


def legend(canvas, entries):
    column_width = canvas.width // 2
    for number, (draw_swatch, text) in enumerate(entries):
        left = 8 + (number % 2) * column_width
        top = canvas.legend_top + (number // 2) * LEGEND_ROW
        draw_swatch(left, top)
        canvas.label(left + 18, top + 11, text)


def draw(layout, blocks, cells, regions, clusters, partition, width, image_path, title):
    kinds = {index: cluster_kind(cluster) for index, cluster in clusters.items()}
    counts = {kind: sum(1 for found in kinds.values() if found == kind) for kind in KINDS}
    shown = [kind for kind in KINDS if counts[kind]]
    entries = len(shown) + 3
    canvas = Canvas(layout.die, width, (entries + 1) // 2)

    outside_die(canvas, layout.die)
    shade_cells(canvas, cells)

    # blocks
    for name, box in blocks:
        left, top, right, bottom = canvas.box_pixels(box)
        canvas.fill(left, top, right, bottom, BLOCK_FILL)
        canvas.frame(left, top, right, bottom, BLOCK_LINE)
        if name:
            canvas.label((left + right) // 2 - 3 * len(name), (top + bottom) // 2 + 4, name, 12)

    for region in regions.values():
        canvas.frame(*canvas.box_pixels(region.box), REGION_LINE)
    draw_die_line(canvas, layout.die)

    # the few cfg and tck clusters are drawn last and larger, to stand out among the core ones
    for index, cluster in sorted(clusters.items(), key=lambda item: kinds[item[0]] in RARE):
        least = RARE_HALF if kinds[index] in RARE else MARKER_HALF
        marker(canvas, cluster.box, KINDS[kinds[index]][0], least)

    # legend
    def swatch_marker(ink):
        return lambda left, top: (canvas.fill(left, top + 2, left + 8, top + 10, INK),
                                  canvas.fill(left + 1, top + 3, left + 7, top + 9, ink))

    def swatch_block(left, top):
        canvas.fill(left, top + 1, left + 12, top + 11, BLOCK_FILL)
        canvas.frame(left, top + 1, left + 12, top + 11, BLOCK_LINE)

    def swatch_shades(left, top):
        for step, (_, ink) in enumerate(SHADES):
            canvas.fill(left + 4 * step, top + 1, left + 4 * step + 3, top + 11, ink)

    entries = [(swatch_marker(KINDS[kind][0]), f"{KINDS[kind][1]} ({counts[kind]})") for kind in shown]
    entries.append((lambda left, top: canvas.frame(left, top + 1, left + 12, top + 11, REGION_LINE),
                    f"region of the plan ({len(regions)})"))
    entries.append((swatch_block, "partition" if partition else "SRAM macro"))
    entries.append((swatch_shades, "function cells by density"))
    legend(canvas, entries)
    canvas.write(image_path, title)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed level with its spare-cell clusters "
                                                 "from the DEF and the spare plan.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed level")
    parser.add_argument("--plan", required=True, help="spare plan of the level (spares.txt)")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro or partition LEF (repeated)")
    parser.add_argument("--partition", help="master whose instances are partitions, drawn with their names")
    parser.add_argument("--image", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--title", help="line above the picture (default: design, cluster count and DEF)")
    args = parser.parse_args()

    try:
        failures = Failures()
        regions, clusters, spares = read_plan(args.plan, failures)
        if failures.items:
            raise ValueError("; ".join(message for message, _ in failures.items[:5]))
        for path in args.lef:
            if not os.path.isfile(path):
                raise ValueError(f"missing LEF {path}")
        macros = read_lef(args.lef)
        layout = read_layout(args.def_file)
        blocks, cells = sort_components(layout, macros, spares, args.partition)
        title = args.title or f"{layout.design}: {len(clusters)} spare clusters on {args.def_file}"
        counts = draw(layout, blocks, cells, regions, clusters, args.partition, args.width, args.image, title)
    except (OSError, ValueError, IndexError, KeyError, ZeroDivisionError, subprocess.CalledProcessError) as error:
        print(f"spare map: error: {error}", file=sys.stderr)
        return 1

    shown = ", ".join(f"{counts[kind]} {KINDS[kind][1]}" for kind in KINDS if counts[kind])
    print(f"{args.image}: {layout.design}, {len(cells)} function cells, {len(blocks)} blocks, {len(regions)} regions, "
          f"{len(clusters)} clusters ({shown})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layer_names(path):
    """Name of each layer/datatype in the kit's layer properties, as 'M1 drawing'."""
    names = {}
    if not path:
        return names
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        text = re.match(r"\s*\d+\s*/\s*\d+\s+(\S.*)$", entry.findtext("name") or "")
        if source and text:
            names[(int(source.group(1)), int(source.group(2)))] = text.group(1).strip()
    return names


def top_metal(free):
    return max(int(layer[1:]) for layer in free if re.fullmatch(r"M\d+", layer))


def layer_class(name, free):
    """free, upper (metal or via above the free ones) or base (everything else, V0 too)."""
    word = name.split()[0] if name else ""
    if word in free:
        return "free"
    top = top_metal(free)
    found = re.fullmatch(r"([MV])(\d+)", word)
    if found:
        index = int(found.group(2))
        if (found.group(1) == "M" and index > top) or (found.group(1) == "V" and index >= top):
            return "upper"
    return "base"


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells, one wanted")
    return layout, tops[0]


def texts(top, index):
    if index is None:
        return set()
    return {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()}


class Differences:
    """Where two layouts differ, from the layout comparison of cells of the same name: the
    layers with differing shapes, the instances and cells found in one layout only."""

    def __init__(self, before, after):
        self.layouts = (before, after)
        self.layers = set()
        self.instances = []
        self.cells = []
        self.layer = None
        compare = db.LayoutDiff()
        compare.on_begin_layer = self.begin_layer
        for kind in ("polygon", "path", "box", "text", "edge"):
            setattr(compare, f"on_{kind}_in_a_only", self.shape)
            setattr(compare, f"on_{kind}_in_b_only", self.shape)
        # the event's instance is gone once it returns, so its cell and place are kept
        compare.on_instance_in_a_only = lambda instance, _: self.instances.append((0, instance.cell_index,
                                                                                   str(instance.trans)))
        compare.on_instance_in_b_only = lambda instance, _: self.instances.append((1, instance.cell_index,
                                                                                   str(instance.trans)))
        compare.on_cell_in_a_only = lambda cell: self.cells.append((0, cell.name))
        compare.on_cell_in_b_only = lambda cell: self.cells.append((1, cell.name))
        compare.on_layer_in_a_only = lambda layer: self.layers.add((layer.layer, layer.datatype))
        compare.on_layer_in_b_only = lambda layer: self.layers.add((layer.layer, layer.datatype))
        compare.compare(before, after, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames)

    def begin_layer(self, layer, index_a, index_b):
        self.layer = (layer.layer, layer.datatype)

    def shape(self, *_):
        self.layers.add(self.layer)

    def reached(self, side, cell_index):
        """Layers on which a cell of one layout draws, through its own hierarchy."""
        layout = self.layouts[side]
        cell = layout.cell(cell_index)
        return {(layout.get_info(index).layer, layout.get_info(index).datatype)
                for index in layout.layer_indexes() if not cell.bbox(index).empty()}


def main():
    parser = argparse.ArgumentParser(description="Compare two layouts of one level layer by layer.")
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the later release")
    parser.add_argument("--before-label", default="before")
    parser.add_argument("--after-label", default="after")
    parser.add_argument("--free", required=True, help="layers that may change, as M1,V1,M2")
    parser.add_argument("--layer-names", help="the kit's layer properties (.lyp)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    free = set(args.free.split(","))
    names = layer_names(args.layer_names)
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    if before_top.name != after_top.name:
        raise SystemExit(f"top cells differ: {before_top.name} and {after_top.name}")
    level = after_top.name
    differences = Differences(before, after)

    # An instance found in one layout only changes every layer that its cell draws on. One
    # of a cell with base layers (a standard cell, not a via) is a placement change.
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    suspect = set(differences.layers)
    placements = []
    for side, cell_index, place in differences.instances:
        reached = differences.reached(side, cell_index)
        suspect |= reached
        if any(layer_class(names.get(key, ""), free) == "base" for key in reached):
            name = differences.layouts[side].cell(cell_index).name
            placements.append(f"{name} at {place} in the {(args.before_label, args.after_label)[side]} "
                              "layout only")
    placement_line = ("cell placements: equal" if not placements else
                      f"cell placements: {len(placements)} instances in one layout only, first {placements[0]}")
    # a cell in one layout only, such as a new via, counts through its instances
    cells_line = "cells in one layout only: " + (", ".join(
        f"{name} ({(args.before_label, args.after_label)[side]})" for side, name in differences.cells) or "none")

    # Each suspect layer is measured by XOR of its flat shapes and by its labels, so a layer
    # drawn again with the same geometry counts as equal.
    rows = []
    for key in keys:
        name = names.get(key, "unnamed")
        kind = layer_class(name, free)
        if key not in suspect:
            rows.append((f"{key[0]}/{key[1]}", name, kind, "", "", "", "equal"))
            continue
        index = (before.find_layer(*key), after.find_layer(*key))
        regions = [db.Region(top.begin_shapes_rec(layer)) if layer is not None else db.Region()
                   for top, layer in ((before_top, index[0]), (after_top, index[1]))]
        difference = regions[0] ^ regions[1]
        labels = (texts(before_top, index[0]), texts(after_top, index[1]))
        moved = len(labels[0].symmetric_difference(labels[1]))
        area = difference.area() * before.dbu * before.dbu
        status = "changed" if not difference.is_empty() or moved else "redrawn"
        rows.append((f"{key[0]}/{key[1]}", name, kind, str(difference.count()), f"{area:.4f}", str(moved), status))

    changed = [row for row in rows if row[-1] == "changed"]
    base = [row for row in changed if row[2] == "base"]
    upper = [row for row in changed if row[2] == "upper"]

    def listed(group):
        return ", ".join(f"{row[1].split()[0]} {row[0]}" for row in group)

    verdict = [f"masks of {level}: " + (f"{len(changed)} layers changed ({listed(changed)})" if changed
                                        else "no layer changed"),
               "base layers: " + (f"changed ({listed(base)})" if base else "unchanged"),
               f"layers above M{top_metal(free)}: " + (f"changed ({listed(upper)})" if upper else "unchanged"),
               placement_line]
    header = ("layer", "name", "class", "xor shapes", "xor um2", "labels moved", "status")
    table = [header] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = verdict + [cells_line,
                       f"{args.before_label}: {args.before} sha256 {sha256(args.before)}",
                       f"{args.after_label}: {args.after} sha256 {sha256(args.after)}",
                       f"free layers: {', '.join(sorted(free))}; V0 and every layer below M1 are base layers",
                       "a layer is measured by XOR only where the layout comparison found a difference on it",
                       ""]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(verdict))
    if base or upper or placements:
        print(f"masks of {level}: changed outside {', '.join(sorted(free))}, see {args.report}")
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compares the wiring of a metal-only change with its base layout, net by net."""

import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class DefError(Exception):
    pass


def read_nets(path):
    """Net name -> Counter of wire pieces: (layer, x0, y0, x1, y1) segments, (via, x, y) vias,
    ('RECT', layer, box) patches, and the net's pins."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise DefError(f"{path}: no NETS section")
    for entry in text[start:end].split(";")[1:]:
        entry = entry.strip()
        if not entry.startswith("-"):
            if entry:
                raise DefError(f"{path}: unread text in NETS: {entry[:60]}")
            continue
        words = entry.split()
        name = words[1]
        pieces = Counter()
        pins = []
        head, _, routing = entry.partition("+ ROUTED")
        head = head.split("+")[0]
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pins.append(f"{match.group(1)}/{match.group(2)}")
        routing = routing.split("+ USE")[0].split("+ PROPERTY")[0]
        for path_text in re.split(r"\bNEW\b", routing):
            path_text = path_text.strip()
            if not path_text:
                continue
            parse_path(path_text, pieces, path, name)
        nets[name] = {"pins": sorted(pins), "pieces": pieces}
    return nets


def parse_path(text, pieces, path, name):
    tokens = re.findall(r"\([^)]*\)|\S+", text)
    layer = tokens[0]
    last = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            match = POINT.fullmatch(token)
            if not match:
                raise DefError(f"{path}: net {name}: unread point {token}")
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            point = (x, y)
            if last is not None and point != last:
                a, b = sorted([last, point])
                pieces[(layer, *a, *b)] += 1
            last = point
        elif token == "RECT":
            box = " ".join(tokens[index + 1:index + 2])
            pieces[("RECT", layer, last, box)] += 1
            index += 1
        elif token in {"MASK", "TAPERRULE", "STYLE"}:
            index += 1
        elif token == "TAPER":
            pass
        elif token.startswith("VIRTUAL"):
            index += 1
        else:
            if not re.match(r"VIA\d\d", token):
                raise DefError(f"{path}: net {name}: unread word {token}")
            if last is None:
                raise DefError(f"{path}: net {name}: via {token} before any point")
            pieces[(token, *last)] += 1
            via_layer = token
            layer = next_layer(via_layer, layer)
        index += 1


def next_layer(via, layer):
    match = re.match(r"VIA(\d)(\d)", via)
    if match:
        low, high = f"M{match.group(1)}", f"M{match.group(2)}"
        return high if layer == low else low
    return layer


def piece_layers(piece):
    first = piece[0]
    if first == "RECT":
        return {piece[1]}
    match = re.match(r"VIA(\d)(\d)", first)
    if match:
        return {f"M{match.group(1)}", f"M{match.group(2)}"}
    return {first}


HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}


def rectangle(piece):
    """The drawn box of a segment or patch in database units, or None for a via."""
    if piece[0] == "RECT":
        _, layer, (x, y), box = piece
        dx0, dy0, dx1, dy1 = (int(value) for value in box.strip("() ").split())
        return layer, (x + dx0, y + dy0, x + dx1, y + dy1)
    if piece[0] in HALF_WIDTH:
        layer, x0, y0, x1, y1 = piece
        half = HALF_WIDTH[layer]
        return layer, (x0 - half, y0 - half, x1 + half, y1 + half)
    return None


def covered(piece, pieces):
    """True where the drawn box of a removed segment or patch lies inside the union of the
    boxes of the net's wiring after the change, so that a split segment or a patch that became
    wire counts as kept."""
    drawn = rectangle(piece)
    if drawn is None:
        return False
    layer, (x0, y0, x1, y1) = drawn
    boxes = [box for other in pieces for kind, box in [rectangle(other) or (None, None)] if kind == layer]

    def steps(low, high):
        step = max(1, (high - low) // 64)
        return sorted(set(range(low, high, step)) | {high})

    for x in steps(x0, x1):
        for y in steps(y0, y1):
            if not any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in boxes):
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--nets", required=True, help="the change's list of changed nets and their kinds")
    parser.add_argument("--free-layers", default="M1,M2,M3,M4")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    free = set(args.free_layers.split(","))
    listed = {}
    with open(args.nets) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 2 or words[1] not in {"new", "branch", "tie", "moved"}:
                print(f"unread line in {args.nets}: {line.rstrip()}")
                return 1
            listed[words[0]] = words[1]

    try:
        base = read_nets(args.base)
        changed = read_nets(args.changed)
    except DefError as error:
        print(error)
        return 1

    faults = []
    lines = []
    removed_by_kind = Counter()
    for name in sorted(set(base) | set(changed)):
        before = base.get(name, {"pins": [], "pieces": Counter()})
        after = changed.get(name, {"pins": [], "pieces": Counter()})
        if before == after:
            if name in listed and listed[name] != "tie":
                faults.append(f"{name}: listed as {listed[name]} but unchanged")
            continue
        kind = listed.get(name)
        removed = before["pieces"] - after["pieces"]
        added = after["pieces"] - before["pieces"]
        if kind == "branch":
            removed = Counter({piece: count for piece, count in removed.items()
                               if not covered(piece, after["pieces"])})
        layers = set()
        for piece in list(removed) + list(added):
            layers |= piece_layers(piece)
        base_layers = set()
        for piece in before["pieces"]:
            base_layers |= piece_layers(piece)
        lines.append(f"{name} {kind or 'unlisted'} base layers {','.join(sorted(base_layers)) or '-'}, "
                     f"pieces {sum(before['pieces'].values())} -> "
                     f"{sum(after['pieces'].values())}, removed {sum(removed.values())}, added "
                     f"{sum(added.values())}, changed on {','.join(sorted(layers)) or '-'}")
        if kind is None:
            faults.append(f"{name}: wiring or pins changed, but the net is not in the change's list")
        if layers - free:
            faults.append(f"{name}: wiring changed on {','.join(sorted(layers - free))}")
        if removed:
            removed_by_kind[kind] += sum(removed.values())
            if kind in {"branch", "new"}:
                faults.append(f"{name}: {sum(removed.values())} pieces of its wiring removed")

    with open(args.report, "w") as report:
        report.write(f"changed nets listed: {len(listed)}\n")
        report.write(f"nets whose wiring or pins differ: {len(lines)}\n")
        for kind in ("tie", "moved"):
            report.write(f"pieces removed from {kind} nets: {removed_by_kind[kind]}\n")
        report.write("\n".join(lines) + "\n")
        report.write(f"faults: {len(faults)}\n")
        for fault in faults:
            report.write(f"  {fault}\n")
    print(f"{len(lines)} nets changed of {len(listed)} listed, faults {len(faults)}")
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict


def read_abstract(path):
    header = []
    pins = {}
    obstructions = defaultdict(list)
    section = None
    name = None
    layer = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                section = "header"
            elif section is None:
                continue
            elif words[0] == "PIN" and len(words) == 2:
                section, name = "pin", words[1]
                pins[name] = []
            elif words[0] == "OBS":
                section, layer = "obs", None
            elif words[:1] == ["END"] and section == "pin" and words[1:] == [name]:
                section = "header"
            elif words[:1] == ["END"] and section == "obs" and len(words) == 1:
                section = "header"
            elif section == "pin":
                pins[name].append(" ".join(words))
            elif section == "obs":
                if words[0] == "LAYER":
                    layer = words[1]
                else:
                    obstructions[layer].append(" ".join(words))
            elif section == "header":
                header.append(" ".join(words))
    if not header:
        raise ValueError(f"{path}: no MACRO")
    return header, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description="Compare a block's LEF abstract with an earlier one: outline, pins "
                                                 "and obstructions.")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    try:
        header, pins, obstructions = read_abstract(args.before)
        header_now, pins_now, obstructions_now = read_abstract(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        return 1

    changes = []
    if header != header_now:
        lost = [line for line in header if line not in header_now]
        new = [line for line in header_now if line not in header]
        changes.append(f"macro: {' '.join(lost) or 'nothing'} became {' '.join(new) or 'nothing'}")
    for name in sorted(pins.keys() - pins_now.keys()):
        changes.append(f"pin {name}: removed")
    for name in sorted(pins_now.keys() - pins.keys()):
        changes.append(f"pin {name}: added")
    for name in sorted(pins.keys() & pins_now.keys()):
        if pins[name] != pins_now[name]:
            changes.append(f"pin {name}: {' '.join(pins[name])} became {' '.join(pins_now[name])}")
    for layer in sorted(obstructions.keys() | obstructions_now.keys()):
        old, new = sorted(obstructions.get(layer, [])), sorted(obstructions_now.get(layer, []))
        if old != new:
            changes.append(f"obstruction on {layer}: {len(set(old) - set(new))} shapes removed, "
                           f"{len(set(new) - set(old))} added")

    summary = f"{len(pins_now)} pins, obstructions on {', '.join(sorted(obstructions_now)) or 'no layer'}"
    if changes:
        print(f"differs: {args.after} from {args.before}")
        for line in changes[:40]:
            print(f"  {line}")
        if len(changes) > 40:
            print(f"  and {len(changes) - 40} more")
        return 1
    print(f"equal: {args.after} and {args.before} ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def cell_contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        texts = sorted(str(text) for text in db.Texts(cell.shapes(index)).each())
        if not region.is_empty() or texts:
            shapes[(info.layer, info.datatype)] = (region, texts)
    instances = sorted(f"{layout.cell(one.cell_index).name} {one.cplx_trans} {one.size()}" for one in cell.each_inst())
    return shapes, instances


def differences(before, one, after, other):
    found = []
    shapes, instances = cell_contents(before, one)
    shapes_now, instances_now = cell_contents(after, other)
    for layer in sorted(shapes.keys() | shapes_now.keys()):
        old, new = shapes.get(layer, (db.Region(), [])), shapes_now.get(layer, (db.Region(), []))
        if not (old[0] ^ new[0]).is_empty():
            found.append(f"layer {layer[0]}/{layer[1]}: shapes differ")
        if old[1] != new[1]:
            found.append(f"layer {layer[0]}/{layer[1]}: labels differ")
    if instances != instances_now:
        found.append(f"{len(set(instances) ^ set(instances_now))} instances differ")
    return found


# a top cell with a box and a placed part, and copies with the part's box or the top's moved
def write_cases(folder):
    for name, part_x, top_x in (("before", 0, 0), ("part_changed", 100, 0), ("top_changed", 0, 100)):
        layout = db.Layout()
        layout.dbu = 0.001
        part = layout.create_cell("part")
        part.shapes(layout.layer(17, 0)).insert(db.Box(part_x, 0, part_x + 500, 500))
        top = layout.create_cell("top")
        top.shapes(layout.layer(19, 0)).insert(db.Box(top_x, 1000, top_x + 2000, 1200))
        top.insert(db.CellInstArray(part.cell_index(), db.Trans(3000, 0)))
        layout.write(f"{folder}/{name}.gds")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files cell by cell: every cell but the changed "
                                                 "ones must hold the same shapes, labels and instances.")
    parser.add_argument("before", nargs="?")
    parser.add_argument("after", nargs="?")
    parser.add_argument("--changed", action="append", default=[], help="cell that may differ, repeated")
    parser.add_argument("--write-cases", metavar="FOLDER", help="write the self-test's small layouts and stop")
    args = parser.parse_args()
    if args.write_cases:
        write_cases(args.write_cases)
        return 0
    if not args.before or not args.after:
        parser.error("two GDS files are needed")

    before, after = db.Layout(), db.Layout()
    try:
        before.read(args.before)
        after.read(args.after)
    except RuntimeError as error:
        print(f"FAIL read: {error}")
        return 1
    if before.dbu != after.dbu:
        print(f"FAIL database unit {before.dbu} against {after.dbu}")
        return 1

    names = {cell.name for cell in before.each_cell()}
    names_now = {cell.name for cell in after.each_cell()}
    problems = [f"cell {name}: missing" for name in sorted(names - names_now)]
    problems += [f"cell {name}: added" for name in sorted(names_now - names)]
    for name in sorted(names & names_now):
        found = differences(before, before.cell(name), after, after.cell(name))
        if name in args.changed:
            print(f"changed {name}: " + ("; ".join(found) if found else "equal"))
        else:
            problems += [f"cell {name}: {line}" for line in found]
    for name in args.changed:
        if name not in names & names_now:
            problems.append(f"cell {name}: not in both files")

    kept = len((names & names_now) - set(args.changed))
    if problems:
        for line in problems[:40]:
            print(f"FAIL {line}")
        print(f"differs: {args.after} from {args.before} in {len(problems)} ways")
        return 1
    print(f"equal: {kept} cells of {args.after} and {args.before}, {', '.join(args.changed) or 'no cell'} aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())

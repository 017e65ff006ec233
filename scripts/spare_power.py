#!/usr/bin/env python3
import argparse
import csv
import re
import sys

ROLES = [("flop", re.compile(r"^spare_\d+_(flop|tck_rise|tck_fall)$")),
         ("tie", re.compile(r"^spare_\d+_tie$")),
         ("comb", re.compile(r"^spare_\d+_"))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "TABLE"), required=True,
                        help="a level's name and sign-off's power/instances.tsv")
    parser.add_argument("--report", help="write the table here as well")
    args = parser.parse_args()

    lines = ["level     cells mW  spares mW  share    flops mW  comb mW  tie mW  spare cells"]
    failed = False
    for name, table in args.level:
        try:
            with open(table, newline="") as handle:
                rows = list(csv.DictReader(handle, delimiter="\t"))
        except OSError as error:
            print(f"spare power {name}: {error}")
            failed = True
            continue
        if not rows or "instance" not in rows[0] or "total_w" not in rows[0]:
            print(f"spare power {name}: {table} has no instance and total_w columns")
            failed = True
            continue
        total = 0.0
        by_role = {role: 0.0 for role, _ in ROLES}
        count = 0
        for row in rows:
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                print(f"spare power {name}: unparsed power for {row.get('instance')}")
                failed = True
                continue
            total += power
            for role, pattern in ROLES:
                if pattern.match(row["instance"]):
                    by_role[role] += power
                    count += 1
                    break
        if count == 0:
            print(f"spare power {name}: no spare cell in {table}")
            failed = True
            continue
        spares = sum(by_role.values())
        lines.append(f"{name:9} {total * 1e3:8.3f}  {spares * 1e3:9.4f}  {100 * spares / total:6.3f}%  "
                     f"{by_role['flop'] * 1e3:8.4f}  {by_role['comb'] * 1e3:7.4f}  {by_role['tie'] * 1e3:6.4f}  {count}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

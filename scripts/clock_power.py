#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# Clock tree cells by name: the tree builder's, the trunk's, the clock gates and their copies,
# and the cells that the kit-update ECO adds to the tree
CLOCK_CELL = re.compile(r"^(clkbuf_|clock_trunk|trunk|clk_ref_root)|/u_cell(_copy\d+)?$|_(split|pad)\d*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", nargs="+", help="the sign-off run's power/instances.tsv")
    args = parser.parse_args()
    for path in args.instances:
        total = clock = 0.0
        cells = 0
        try:
            with open(path) as table:
                rows = csv.DictReader(table, delimiter="\t")
                if rows.fieldnames is None or not {"instance", "total_w"} <= set(rows.fieldnames):
                    raise ValueError("no instance and total_w columns")
                for row in rows:
                    power = float(row["total_w"])
                    total += power
                    if CLOCK_CELL.search(row["instance"]):
                        clock += power
                        cells += 1
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL clock power: {path}: {error}")
            sys.exit(1)
        if not cells:
            print(f"FAIL clock power: {path}: no clock tree cell")
            sys.exit(1)
        print(f"{path}: {cells} clock tree cells {clock * 1e3:.2f} mW of {total * 1e3:.2f} mW in all instances")


if __name__ == "__main__":
    main()

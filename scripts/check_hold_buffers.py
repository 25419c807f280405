#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from layout_files import LayoutError, kind_of, read_def, read_lef

# Hold repair names its buffers holdN; delay cells serve hold alone, whoever placed them
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
DELAY_CELL = re.compile(r"__(dlygate|dlymetal|clkdlybuf)\w*_\d+$")
BUFFER_CELL = re.compile(r"__(buf|clkbuf)_\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--after", required=True, help="DEF after hold repair")
    parser.add_argument("--before", help="DEF before hold repair; only cells new since then count")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=8.0, help="percent of the standard-cell area")
    args = parser.parse_args()

    try:
        macros, sites = read_lef(args.lef)
        _, after = read_def(args.after, sites)
        before = read_def(args.before, sites)[1] if args.before else None
        kinds = {name: kind_of(master, macros) for name, (master, _) in after.items()}
    except LayoutError as error:
        print(f"FAIL hold buffers: {error}")
        sys.exit(1)

    cell_area = sum(macros[after[name][0]][0] for name, kind in kinds.items() if kind == "cell")
    if cell_area <= 0:
        print(f"FAIL hold buffers: no standard cells in {args.after}")
        sys.exit(1)

    hold = collections.Counter()
    hold_area = 0.0
    other_new = collections.Counter()
    for name, (master, _) in after.items():
        if kinds[name] != "cell" or (before is not None and name in before):
            continue
        if HOLD_NAME.search(name) or DELAY_CELL.search(master):
            hold[master] += 1
            hold_area += macros[master][0]
        elif BUFFER_CELL.search(master):
            other_new[master] += 1

    # Two identical databases would show no repair at all, which is no measurement
    if before is not None and set(before) == set(after) and all(before[name][0] == after[name][0] for name in after):
        print(f"FAIL hold buffers: {args.before} and {args.after} hold the same cells, so no repair ran between them")
        sys.exit(1)

    share = 100.0 * hold_area / cell_area
    for master, count in sorted(hold.items(), key=lambda entry: -entry[1]):
        print(f"  {master:36} {count:6d}")
    if before is not None:
        print(f"  other new buffers, not counted: {sum(other_new.values())}")
    verdict = "PASS" if share < args.limit else "FAIL"
    print(f"{verdict} hold buffers: {sum(hold.values())} cells, {hold_area:.0f} um2, {share:.2f}% of "
          f"{cell_area:.0f} um2 of standard cells, limit {args.limit:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

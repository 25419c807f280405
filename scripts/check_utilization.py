#!/usr/bin/env python3
import argparse
import collections
import sys

from layout_files import LayoutError, kind_of, read_def, read_lef

SRAM_COUNT = 8


def measure(path, macros, sites):
    core, components = read_def(path, sites)
    area = collections.Counter()
    count = collections.Counter()
    unplaced = 0
    for master, status in components.values():
        kind = kind_of(master, macros)
        area[kind] += macros[master][0]
        count[kind] += 1
        unplaced += status == "UNPLACED"
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = 100.0 * (area["cell"] + area["tap"] + area["sram"]) / core_area
    return core, core_area, area, count, unplaced, share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the floorplan with taps, before placement")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=45.0, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="in points")
    args = parser.parse_args()

    failed = 0
    def item(ok, name, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += 0 if ok else 1

    try:
        macros, sites = read_lef(args.lef)
        start = measure(args.start, macros, sites)
        placed = measure(args.placed, macros, sites)
    except LayoutError as error:
        print(f"FAIL utilization: {error}")
        sys.exit(1)

    print(f"{'':10} {'core (um)':>19} {'cells':>8} {'cell um2':>10} {'taps':>7} {'tap um2':>9} "
          f"{'SRAMs':>5} {'SRAM um2':>10} {'util %':>7}")
    for label, (core, _, area, count, _, share) in (("start", start), ("placed", placed)):
        print(f"{label:10} {core[2] - core[0]:9.2f} x {core[3] - core[1]:7.2f} {count['cell']:8d} {area['cell']:10.0f} "
              f"{count['tap']:7d} {area['tap']:9.0f} {count['sram']:5d} {area['sram']:10.0f} {share:7.2f}")

    for label, (_, _, _, count, unplaced, _) in (("start", start), ("placed", placed)):
        item(count["sram"] == SRAM_COUNT, f"{label}/srams", f"{count['sram']} SRAMs, expected {SRAM_COUNT}")
        item(count["tap"] > 0, f"{label}/taps", f"{count['tap']} tap cells")
    item(placed[4] == 0, "placed/placement", f"{placed[4]} components unplaced")
    item(start[0] == placed[0], "core", "the same core in both DEFs" if start[0] == placed[0]
         else f"the core moved from {start[0]} to {placed[0]}")
    item(abs(start[5] - args.target) <= args.tolerance, "utilization",
         f"{start[5]:.2f}% at the start, target {args.target:.0f}% within {args.tolerance} points; "
         f"{placed[5]:.2f}% after placement")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Counts the cells of a hierarchical gate netlist by unit, a unit being the module of each
instance below the top; cells of the top itself form one row."""
import argparse
import collections
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\S+)\s*\(", re.M)
INSTANCE = re.compile(r"^[ \t]*([\w$\\]\S*)[ \t]+(\\\S+[ \t]|[\w$\[\].]+)[ \t]*\(", re.M)
REGISTER = re.compile(r"sky130_fd_sc_hd__s?e?df")


def read_modules(path):
    text = open(path).read()
    modules = {}
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = text.find("endmodule", start)
        body = text[start:end]
        header_end = body.find(";")
        modules[name] = [(kind, inst.strip()) for kind, inst in INSTANCE.findall(body[header_end + 1:])
                         if kind not in ("input", "output", "inout", "wire", "assign", "reg")]
    return modules


def read_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        cells = list(re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            area = re.search(r"\barea\s*:\s*([\d.]+)", text[cell.end():end])
            if area:
                areas[cell.group(1)] = float(area.group(1))
    return areas


def leaves(modules, name, memo):
    if name in memo:
        return memo[name]
    found = collections.Counter()
    for kind, _ in modules[name]:
        if kind in modules:
            found.update(leaves(modules, kind, memo))
        else:
            found[kind] += 1
    memo[name] = found
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--lib", action="append", default=[])
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"count_cells: no module {args.top} in {args.netlist}")
    areas = read_areas(args.lib)
    memo = {}
    units = collections.defaultdict(lambda: [0, collections.Counter()])
    for kind, _ in modules[args.top]:
        if kind in modules:
            unit = re.sub(r"(__[0-9a-f]{8})?(\$\d+)?$", "", kind)
            units[unit][0] += 1
            units[unit][1].update(leaves(modules, kind, memo))
        else:
            units[f"{args.top} (top level)"][1][kind] += 1

    rows = []
    for unit, (count, cells) in units.items():
        total = sum(cells.values())
        registers = sum(number for kind, number in cells.items() if REGISTER.match(kind))
        area = sum(areas.get(kind, 0.0) * number for kind, number in cells.items())
        rows.append((unit, count, total, registers, area))
    rows.sort(key=lambda row: -row[2])
    print(f"{'unit':32} {'copies':>6} {'cells':>8} {'registers':>9} {'area um2':>11}")
    for unit, count, total, registers, area in rows:
        print(f"{unit:32} {count:6} {total:8} {registers:9} {area:11.0f}")
    print(f"{'total':32} {'':6} {sum(r[2] for r in rows):8} {sum(r[3] for r in rows):9} {sum(r[4] for r in rows):11.0f}")
    if not areas:
        print("note: no Liberty given, so areas are 0")


main()

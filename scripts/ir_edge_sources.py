#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

FEED_LAYER = "met5"
KEPT_TABLES = ("files", "platform", "corner")

PATH = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s*SHAPE\s+\w+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)")


class SourceError(Exception):
    pass


def read_straps(path, layer):
    """Each supply net's stripes on the layer, as (x1, y1, x2, y2, width) in DEF units."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SourceError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^SPECIALNETS (\d+) ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        raise SourceError(f"{path}: no UNITS DISTANCE, DIEAREA or SPECIALNETS section")

    straps = {}
    for entry in section.group(2).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            if entry.strip():
                raise SourceError(f"{path}: special net entry not understood: {entry.strip()[:80]}")
            continue
        stripes = []
        for wire_layer, width, points in PATH.findall(entry):
            if wire_layer != layer:
                continue
            corners = []
            for x, y in POINT.findall(points):
                last = corners[-1] if corners else (None, None)
                corners.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
            if len(corners) == 1:  # a via
                continue
            if len(corners) != 2:
                raise SourceError(f"{path}: {name.group(1)} has a {layer} stripe of {len(corners)} points")
            (x1, y1), (x2, y2) = corners
            if x1 != x2 and y1 != y2:
                raise SourceError(f"{path}: {name.group(1)} has a slanted {layer} stripe at ({x1} {y1})")
            stripes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), int(width)))
        straps[name.group(1)] = join_collinear(stripes)
    if len(straps) != int(section.group(1)):
        raise SourceError(f"{path}: {len(straps)} special nets read, the section declares {section.group(1)}")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), straps


def join_collinear(stripes):
    """Stripes of one width on one centre line that touch are one strap."""
    def line_of(stripe):
        x1, y1, _, y2, _ = stripe
        return ("horizontal", y1, x1) if y1 == y2 else ("vertical", x1, y1)

    joined = []
    for stripe in sorted(stripes, key=line_of):
        if joined:
            x1, y1, x2, y2, width = joined[-1]
            if stripe[4] == width and y1 == y2 == stripe[1] == stripe[3] and stripe[0] <= x2:
                joined[-1] = (x1, y1, max(x2, stripe[2]), y2, width)
                continue
            if stripe[4] == width and x1 == x2 == stripe[0] == stripe[2] and stripe[1] <= y2:
                joined[-1] = (x1, y1, x2, max(y2, stripe[3]), width)
                continue
        joined.append(stripe)
    return joined


def end_points(strap):
    """A point half the strap's width in from each end, on its centre line."""
    x1, y1, x2, y2, width = strap
    if y1 == y2:
        return [(x1 + width // 2, y1), (x2 - width // 2, y2)]
    return [(x1, y1 + width // 2), (x2, y2 - width // 2)]


def edge_of(point, die):
    x, y = point
    sides = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(sides, key=sides.get)


def value(item):
    if isinstance(item, str):
        return '"' + item.replace("\\", "\\\\").replace('"', '\\"') + '"'
    if isinstance(item, bool):
        return "true" if item else "false"
    if isinstance(item, list):
        return "[" + ", ".join(value(part) for part in item) + "]"
    if isinstance(item, (int, float)):
        return repr(item)
    raise SourceError(f"cannot write {item!r} back as TOML")


def table(header, entries):
    lines = [header]
    for key, item in entries.items():
        if isinstance(item, dict):
            raise SourceError(f"{header} {key}: nested tables are not copied")
        lines.append(f"{key} = {value(item)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="sign-off configuration whose include, files, platform and corners are kept")
    parser.add_argument("out", help="configuration to write")
    parser.add_argument("--layer", default=FEED_LAYER)
    args = parser.parse_args()

    try:
        with open(args.base, "rb") as handle:
            base = tomllib.load(handle)
        if "def" not in base.get("files", {}):
            raise SourceError(f"{args.base} names no files.def")
        if "power" in base:
            raise SourceError(f"{args.base} has a [power] table of its own, which the new configuration would drop")
        units, die, straps = read_straps(base["files"]["def"], args.layer)

        sources = {}
        for net, found in straps.items():
            if not found:
                raise SourceError(f"{net} has no {args.layer} strap in {base['files']['def']}")
            points = [point for strap in found for point in end_points(strap)]
            edges = sorted({edge_of(point, die) for point in points})
            print(f"{net}: {len(found)} {args.layer} straps, {len(points)} feed points on the {' and '.join(edges)} edges")
            sources[net] = [[args.layer, x / units, y / units] for x, y in points]

        lines = [f"# Generated by scripts/ir_edge_sources.py from {args.base} and the {args.layer} straps of "
                 f"{base['files']['def']}; do not edit", ""]
        include = base.get("include", [])
        lines += [f"include = {value(include if isinstance(include, list) else [include])}", ""]
        for name in KEPT_TABLES:
            if isinstance(base.get(name), dict):
                lines += table(f"[{name}]", base[name]) + [""]
            for entry in base.get(name, []) if isinstance(base.get(name), list) else []:
                lines += table(f"[[{name}]]", entry) + [""]

        lines.append("[power]")
        for net, points in sources.items():
            lines.append(f"sources.{net} = [")
            lines += [f'    ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points]
            lines.append("]")
        Path(args.out).write_text("\n".join(lines) + "\n")
    except (OSError, tomllib.TOMLDecodeError, SourceError) as error:
        print(f"FAIL sources: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import random
import re
import statistics
import sys

CAP_SCALE = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}  # to fF
RES_SCALE = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}  # to ohm
LAYER_NOTE = re.compile(r"\$(?:lvl|layer)=(\S+)")
FIELDS = ("ground", "coupling", "total", "res")


class SpefError(Exception):
    pass


class Net:
    def __init__(self):
        self.ground = 0.0
        self.coupling = 0.0
        self.res = 0.0
        self.layers = collections.Counter()  # resistance by layer, where the writer names it

    @property
    def total(self):
        return self.ground + self.coupling


def number(text, path, line_number):
    # A triplet min:typ:max keeps its typical value
    parts = text.split(":")
    try:
        return float(parts[1] if len(parts) == 3 else parts[0])
    except ValueError:
        raise SpefError(f"{path}:{line_number}: '{text}' is not a number")


def read_spef(path):
    cap_scale = res_scale = None
    divider = "/"
    names = {}
    nets = {}
    net = None
    section = None

    def plain(name):
        name = names.get(name, name)
        if divider != "/":
            name = name.replace(divider, "/")
        return name.replace("\\", "")

    with open(path) as spef:
        for line_number, line in enumerate(spef, 1):
            text, _, note = line.partition("//")
            words = text.split()
            if not words:
                continue
            keyword = words[0]

            # HEADER
            if net is None:
                if keyword == "*DIVIDER" and len(words) > 1:
                    divider = words[1]
                elif keyword in ("*C_UNIT", "*R_UNIT"):
                    if len(words) != 3:
                        raise SpefError(f"{path}:{line_number}: bad {keyword} line")
                    scale = (CAP_SCALE if keyword == "*C_UNIT" else RES_SCALE).get(words[2].upper())
                    if scale is None:
                        raise SpefError(f"{path}:{line_number}: unknown unit {words[2]}")
                    if keyword == "*C_UNIT":
                        cap_scale = number(words[1], path, line_number) * scale
                    else:
                        res_scale = number(words[1], path, line_number) * scale
                elif keyword == "*NAME_MAP":
                    section = "map"
                elif keyword == "*D_NET":
                    if cap_scale is None or res_scale is None:
                        raise SpefError(f"{path}: no *C_UNIT or *R_UNIT before the first net")
                    if len(words) < 3:
                        raise SpefError(f"{path}:{line_number}: bad *D_NET line")
                    net = Net()
                    nets[plain(words[1])] = net
                    section = None
                elif keyword.startswith("*") and not keyword[1:].isdigit():
                    section = None
                elif section == "map":
                    if len(words) != 2:
                        raise SpefError(f"{path}:{line_number}: bad name map line")
                    names[keyword] = words[1]
                continue

            # NET SECTIONS
            if keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = keyword
            elif keyword == "*END":
                net = None
            elif section == "*CONN":
                continue
            elif keyword.startswith("*") and not keyword[1:].isdigit():
                raise SpefError(f"{path}:{line_number}: {keyword} inside a net")
            elif section == "*CAP":
                if len(words) == 3:
                    net.ground += number(words[2], path, line_number) * cap_scale
                elif len(words) == 4:
                    net.coupling += number(words[3], path, line_number) * cap_scale
                else:
                    raise SpefError(f"{path}:{line_number}: bad *CAP line")
            elif section == "*RES":
                if len(words) != 4:
                    raise SpefError(f"{path}:{line_number}: bad *RES line")
                ohms = number(words[3], path, line_number) * res_scale
                net.res += ohms
                layer = LAYER_NOTE.search(note)
                if layer:
                    net.layers[layer.group(1)] += ohms

    if net is not None:
        raise SpefError(f"{path}: ends inside a net, so the file is cut short")
    if not nets:
        raise SpefError(f"{path}: no *D_NET")
    return nets


def ratio(new, old):
    return new / old if old else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="reference SPEF")
    parser.add_argument("second", help="SPEF compared with it")
    parser.add_argument("--nets", nargs="*", default=[], help="net names, or @FILE with one a line")
    parser.add_argument("--sample", type=int, default=0, help="random nets drawn from the first file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-cap", type=float, default=0.0, help="fF; lighter nets are not drawn")
    parser.add_argument("--all", action="store_true", help="every net of the first file")
    parser.add_argument("--tolerance", type=float, help="largest change of a net's total capacitance or resistance")
    parser.add_argument("--quiet", action="store_true", help="totals only")
    args = parser.parse_args()

    wanted = []
    for item in args.nets:
        if item.startswith("@"):
            with open(item[1:]) as listing:
                wanted += [line.split()[0] for line in listing if line.strip() and not line.startswith("#")]
        else:
            wanted.append(item)
    wanted = [name.replace("\\", "") for name in wanted]

    try:
        first = read_spef(args.first)
        second = read_spef(args.second)
    except (SpefError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL spef: {error}")
        sys.exit(1)

    # NETS TO COMPARE
    if args.all:
        wanted += sorted(name for name in first if name not in wanted)
    if args.sample:
        pool = sorted(name for name, net in first.items() if net.total >= args.min_cap and name not in wanted)
        if len(pool) < args.sample:
            print(f"FAIL spef: {args.sample} nets asked for, {len(pool)} to draw from")
            sys.exit(1)
        wanted += random.Random(args.seed).sample(pool, args.sample)
    missing = [name for name in wanted if name not in first or name not in second]
    if missing:
        print(f"FAIL spef: {len(missing)} nets missing from one file, first {missing[0]}")
        sys.exit(1)
    if not wanted:
        print("FAIL spef: no nets compared")
        sys.exit(1)

    # PER NET
    header = "".join(f" {field + '_1':>10} {field + '_2':>10} {'ratio':>6}" for field in FIELDS)
    if not args.quiet:
        print(f"{'net':50}{header}")
    ratios = {field: [] for field in FIELDS}
    sums = {field: [0.0, 0.0] for field in FIELDS}
    for name in wanted:
        row = ""
        for field in FIELDS:
            old, new = getattr(first[name], field), getattr(second[name], field)
            sums[field][0] += old
            sums[field][1] += new
            ratios[field].append(ratio(new, old))
            row += f" {old:10.3f} {new:10.3f} {ratio(new, old):6.3f}"
        if not args.quiet:
            print(f"{name[-50:]:50}{row}")

    # TOTALS
    print(f"nets compared: {len(wanted)}; capacitance in fF, resistance in ohm; ratio is second over first")
    print(f"{'field':10} {'sum_1':>12} {'sum_2':>12} {'ratio':>7} {'median':>7} {'p5':>7} {'p95':>7}")
    for field in FIELDS:
        known = sorted(value for value in ratios[field] if value == value)
        if not known:
            print(f"{field:10} {sums[field][0]:12.1f} {sums[field][1]:12.1f}  no net with a nonzero first value")
            continue
        low = known[int(0.05 * (len(known) - 1))]
        high = known[int(0.95 * (len(known) - 1))]
        print(f"{field:10} {sums[field][0]:12.1f} {sums[field][1]:12.1f} {ratio(*sums[field][::-1]):7.4f} "
              f"{statistics.median(known):7.4f} {low:7.4f} {high:7.4f}")

    # BY LAYER
    layers = sorted(set().union(*(first[name].layers.keys() | second[name].layers.keys() for name in wanted)))
    if not layers:
        print("layers: neither file names the layer of its resistors")
    for layer in layers:
        old = sum(first[name].layers[layer] for name in wanted)
        new = sum(second[name].layers[layer] for name in wanted)
        print(f"layer {layer:8} res {old:12.1f} {new:12.1f} {ratio(new, old):7.4f}")

    # TOLERANCE
    # Nets under 0.1 fF or 0.1 ohm are left out, because the writers round them differently
    if args.tolerance is not None:
        outside = []
        for name in wanted:
            for field in ("total", "res"):
                old, new = getattr(first[name], field), getattr(second[name], field)
                if max(old, new) >= 0.1 and abs(new - old) > args.tolerance * max(old, new):
                    outside.append((abs(new - old) / max(old, new), name, field, old, new))
        if outside:
            worst = max(outside)
            print(f"FAIL spef: {len(outside)} of {len(wanted)} nets differ by more than {args.tolerance:.1%}, "
                  f"worst {worst[1]} {worst[2]} {worst[3]:.3f} against {worst[4]:.3f}")
            sys.exit(1)
        print(f"PASS spef: {len(wanted)} nets within {args.tolerance:.1%} in total capacitance and resistance")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
GRID_LAYER = "met5"
# DEF turns a pin shape counterclockwise for W, E and S, and mirrors it about the y axis for F*
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


class AbstractError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error}")


def box(x1, y1, x2, y2):
    """A rectangle in nm, corners ordered."""
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_def(path):
    """Die, signal and supply pins, and the grid's straps on met5 by net, all in nm."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section or not special:
        raise AbstractError(f"{path}: no UNITS, rectangular DIEAREA, PINS or SPECIALNETS")
    scale = 1000.0 / int(units.group(1))

    def nm(value):
        return round(int(value) * scale)

    pins = {}
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise AbstractError(f"{path}: PINS says {section.group(1)} pins and lists {len(entries)}")
    for entry in entries:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] if "+ PORT" in entry else [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if re.search(r"\+ (POLYGON|VIA)\b", port):
                raise AbstractError(f"{path}: pin {name} has a polygon or via shape, which this check does not read")
            if not place or not layers or place.group(3) not in ORIENT:
                raise AbstractError(f"{path}: pin {name} has no placed rectangle")
            turn = ORIENT[place.group(3)]
            for layer, x1, y1, x2, y2 in layers:
                a = turn(int(x1), int(y1))
                b = turn(int(x2), int(y2))
                x, y = int(place.group(1)), int(place.group(2))
                shapes.append((layer, box(nm(a[0] + x), nm(a[1] + y), nm(b[0] + x), nm(b[1] + y))))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}

    straps = collections.defaultdict(list)
    for net in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        if re.search(rf"\+ (RECT|POLYGON) {GRID_LAYER}\b", net):
            raise AbstractError(f"{path}: {name} has a {GRID_LAYER} rectangle or polygon, which this check does not read")
        # Special wires end at their points, without the half-width extension of regular wires
        for width, x1, y1, x2, y2 in re.findall(
                rf"(?:ROUTED|NEW) {GRID_LAYER} (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", net):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) // 2
            if x1 == x2:
                straps[name].append(box(nm(int(x1) - half), nm(y1), nm(int(x2) + half), nm(y2)))
            elif y1 == y2:
                straps[name].append(box(nm(x1), nm(int(y1) - half), nm(x2), nm(int(y2) + half)))
            else:
                raise AbstractError(f"{path}: a diagonal {GRID_LAYER} wire on {name}")
    return box(nm(die.group(1)), nm(die.group(2)), nm(die.group(3)), nm(die.group(4))), pins, straps


def read_lef(path):
    """Size, pins and obstructions of the one macro of an abstract, in nm."""
    text = read_text(path)
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise AbstractError(f"{path} holds {len(macros)} macros, expected one")
    body = macros[0][1]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise AbstractError(f"{path}: the macro has no SIZE")

    def nm(value):
        return round(float(value) * 1000)

    def shapes(block, where):
        found = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if not words or words[0] in ("PORT", "END", "CLASS"):
                continue
            if words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 6 and words[5] == ";":
                found.append((layer, box(nm(words[1]), nm(words[2]), nm(words[3]), nm(words[4]))))
            else:
                raise AbstractError(f"{path}: {where} has a line that this check does not read: {line.strip()}")
        return sorted(found)

    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION (\w+) ;", pin, re.M)
        use = re.search(r"^\s*USE (\w+) ;", pin, re.M)
        ports = re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S)
        if not ports:
            raise AbstractError(f"{path}: pin {name} has no PORT")
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
                      "shapes": sorted(shape for port in ports for shape in shapes(port, f"pin {name}"))}
    if len(pins) != len(re.findall(r"^\s*PIN \S+\s*$", body, re.M)):
        raise AbstractError(f"{path}: a pin without its END line")
    obstructions = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = shapes(obstructions[0], "OBS") if obstructions else []
    return box(0, 0, nm(size.group(1)), nm(size.group(2))), pins, blocked


def edge(shape, die):
    x1, y1, x2, y2 = shape
    sides = [side for side, touches in (("west", x1 == die[0]), ("east", x2 == die[2]),
                                        ("south", y1 == die[1]), ("north", y2 == die[3])) if touches]
    return sides[0] if len(sides) == 1 else "none" if not sides else "corner"


def covered(rectangles, area):
    """Whether the rectangles together cover the area, on the grid of their own edges."""
    xs = sorted({area[0], area[2]} | {r[0] for r in rectangles} | {r[2] for r in rectangles})
    ys = sorted({area[1], area[3]} | {r[1] for r in rectangles} | {r[3] for r in rectangles})
    xs = [x for x in xs if area[0] <= x <= area[2]]
    ys = [y for y in ys if area[1] <= y <= area[3]]
    for left, right in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (low + high) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in rectangles):
                return False, middle
    return True, None


def inside(shape, rectangles):
    return any(r[0] <= shape[0] and r[1] <= shape[1] and shape[2] <= r[2] and shape[3] <= r[3] for r in rectangles)


def microns(shape):
    return " ".join(f"{value / 1000:g}" for value in shape)


def check_pins(die, def_pins, lef_die, lef_pins):
    """Signal pins of the abstract against the DEF's: name, direction, layer, box and edge."""
    faults = []
    if die != lef_die:
        faults.append(f"outline {microns(lef_die)} in the abstract, {microns(die)} in the DEF")
    signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    abstract = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signals - abstract)[:5]:
        faults.append(f"{name} is a pin of the DEF and not of the abstract")
    for name in sorted(abstract - signals)[:5]:
        faults.append(f"{name} is a pin of the abstract and not of the DEF")
    by_edge = collections.defaultdict(list)
    for name in sorted(signals & abstract):
        mine, theirs = lef_pins[name], def_pins[name]
        if mine["direction"] != theirs["direction"]:
            faults.append(f"{name} is {mine['direction']} in the abstract and {theirs['direction']} in the DEF")
        if mine["shapes"] != theirs["shapes"]:
            shown = lambda pin: "; ".join(f"{layer} {microns(shape)}" for layer, shape in pin["shapes"])
            faults.append(f"{name} is {shown(mine)} in the abstract and {shown(theirs)} in the DEF")
            continue
        sides = {edge(shape, die) for _, shape in theirs["shapes"]} | {edge(shape, lef_die) for _, shape in mine["shapes"]}
        if len(sides) != 1 or sides & {"none", "corner"}:
            faults.append(f"{name} does not lie on one edge ({', '.join(sorted(sides))})")
            continue
        layer, shape = theirs["shapes"][0]
        by_edge[sides.pop()].append((name, layer, shape))
    return faults, by_edge


def check_grid(die, def_pins, straps, lef_pins, blocked):
    """Met5 of the abstract only on the DEF's straps, supply pins equal to them, and met1 to met4
    blocked over the whole outline."""
    faults = []
    grid = [shape for shapes in straps.values() for shape in shapes]
    if not grid:
        faults.append(f"the DEF has no {GRID_LAYER} straps")
    supplies = {name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(supplies):
        pin = lef_pins.get(name)
        if pin is None or pin["use"] != def_pins[name]["use"]:
            faults.append(f"supply {name} is not a {def_pins[name]['use'].lower()} pin of the abstract")
            continue
        mine = sorted(shape for layer, shape in pin["shapes"] if layer == GRID_LAYER)
        if any(layer != GRID_LAYER for layer, _ in pin["shapes"]):
            faults.append(f"supply {name} has pin shapes off {GRID_LAYER}")
        if mine != sorted(straps.get(name, [])):
            faults.append(f"supply {name} has {len(mine)} {GRID_LAYER} pin shapes, and the DEF {len(straps.get(name, []))} straps that differ")
    for name in sorted(set(lef_pins) - set(def_pins)):
        if lef_pins[name]["use"] in ("POWER", "GROUND"):
            faults.append(f"supply {name} is in the abstract and not in the DEF")
    shapes = [(f"pin {name}", shape) for name, pin in lef_pins.items() for layer, shape in pin["shapes"] if layer == GRID_LAYER]
    shapes += [("obstruction", shape) for layer, shape in blocked if layer == GRID_LAYER]
    outside = [(owner, shape) for owner, shape in shapes if not inside(shape, grid)]
    for owner, shape in outside[:5]:
        faults.append(f"{GRID_LAYER} {owner} {microns(shape)} lies off the grid's straps")
    if len(outside) > 5:
        faults.append(f"and {len(outside) - 5} more {GRID_LAYER} shapes off the straps")
    for layer in SIGNAL_LAYERS:
        rectangles = [shape for name, shape in blocked if name == layer]
        whole, hole = covered(rectangles, die) if rectangles else (False, None)
        if not whole:
            where = f" near {hole[0] / 1000:g} {hole[1] / 1000:g}" if hole else ""
            faults.append(f"the obstructions on {layer} leave the outline open{where}")
    return faults, len(grid), len(shapes)


def pin_map(by_edge):
    """Pins of each edge in order, with their layer and the most common pitch."""
    lines = []
    for side in ("west", "east", "south", "north"):
        pins = by_edge.get(side, [])
        if not pins:
            continue
        along = 1 if side in ("west", "east") else 0
        pins.sort(key=lambda pin: (pin[2][along] + pin[2][along + 2]))
        centres = [(pin[2][along] + pin[2][along + 2]) / 2000 for pin in pins]
        steps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
        layers = ", ".join(sorted({pin[1] for pin in pins}))
        pitch = f"pitch {steps.most_common(1)[0][0]:g} um" if steps else "one pin"
        lines.append(f"  {side:5} {len(pins):3d} pins on {layers}, {pitch}, {centres[0]:g} to {centres[-1]:g} um: "
                     f"{pins[0][0]} ... {pins[-1][0]}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the same block")
    parser.add_argument("--map", help="file for the pin map by edge")
    args = parser.parse_args()

    try:
        die, def_pins, straps = read_def(args.layout)
        lef_die, lef_pins, blocked = read_lef(args.lef)
    except AbstractError as error:
        print(f"FAIL abstract: {error}")
        sys.exit(1)

    pin_faults, by_edge = check_pins(die, def_pins, lef_die, lef_pins)
    grid_faults, strap_count, met5_count = check_grid(die, def_pins, straps, lef_pins, blocked)
    for fault in pin_faults + grid_faults:
        print(f"  {fault}")
    lines = pin_map(by_edge)
    for line in lines:
        print(line)
    if args.map:
        with open(args.map, "w") as out:
            out.write("\n".join(line.strip() for line in lines) + "\n")

    equal = sum(len(pins) for pins in by_edge.values())
    signals = sum(1 for pin in def_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    layers = ", ".join(sorted({layer for layer, _ in blocked}))
    print(f"{'FAIL' if pin_faults else 'PASS'} abstract pins: {equal} of the DEF's {signals} signal pins equal in the "
          f"abstract by name, direction, layer, box and edge; {len(pin_faults)} faults")
    print(f"{'FAIL' if grid_faults else 'PASS'} abstract grid: {met5_count} {GRID_LAYER} shapes on {strap_count} straps "
          f"of the DEF, obstructions on {layers}; {len(grid_faults)} faults")
    sys.exit(1 if pin_faults or grid_faults else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

from check_abstract import AbstractError, read_lef, read_text

INSTANCE = "block"


def read_technology(path):
    """Pitch and offset of each routing layer of a technology LEF, across x and y, in nm."""
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", read_text(path), re.M | re.S):
        body = re.sub(r"#.*", "", body)
        if not re.search(r"^\s*TYPE ROUTING ;", body, re.M):
            continue
        pitch = re.search(r"^\s*PITCH ([\d.]+)(?: ([\d.]+))? ;", body, re.M)
        offset = re.search(r"^\s*OFFSET ([\d.]+)(?: ([\d.]+))? ;", body, re.M)
        if not pitch or not offset:
            raise AbstractError(f"{path}: routing layer {name} has no PITCH or OFFSET that this script reads")
        layers[name] = {"pitch": tuple(round(float(value or pitch.group(1)) * 1000) for value in pitch.groups()),
                        "offset": tuple(round(float(value or offset.group(1)) * 1000) for value in offset.groups())}
    if not layers:
        raise AbstractError(f"{path} has no routing layers")
    return layers


def nearest_edge(shape, die):
    gaps = {"west": shape[0] - die[0], "east": die[2] - shape[2], "south": shape[1] - die[1], "north": die[3] - shape[3]}
    return min(gaps, key=gaps.get)


def tracks(layers, width, height, margin):
    """Tracks of every routing layer in both directions, in step with the block's own."""
    lines = []
    for name, layer in layers.items():
        for axis, size, pitch, offset in (("X", width, layer["pitch"][0], layer["offset"][0]),
                                          ("Y", height, layer["pitch"][1], layer["offset"][1])):
            start = (margin + offset) % pitch
            count = (size - start) // pitch + 1
            lines.append(f"TRACKS {axis} {start} DO {count} STEP {pitch} LAYER {name} ;")
    return lines


def facing_pin(shape, side, width, height, margin):
    """The top-level pin across the margin from a block pin, on its track, as a box in the top's coordinates."""
    x1, y1, x2, y2 = (value + margin for value in shape)
    if side == "west":
        return (0, y1, x2 - x1, y2)
    if side == "east":
        return (width - (x2 - x1), y1, width, y2)
    if side == "south":
        return (x1, 0, x2, y2 - y1)
    return (x1, height - (y2 - y1), x2, height)


def write_top(lef, tech, out, margin_um, design="trial_top"):
    """Writes the trial top DEF and returns the number of signal nets in it."""
    layers = read_technology(tech)
    die, pins, _ = read_lef(lef)
    margin = round(margin_um * 1000)
    width = die[2] - die[0] + 2 * margin
    height = die[3] - die[1] + 2 * margin
    text = open(lef).read()
    macro = text.split("\nMACRO ", 1)[1].split()[0]

    # ONE NET PER SIGNAL PIN
    signals = sorted(name for name, pin in pins.items() if pin["use"] == "SIGNAL")
    if not signals:
        raise AbstractError(f"{lef}: no signal pins")
    top_pins, nets = [], []
    for name in signals:
        pin = pins[name]
        layer, shape = pin["shapes"][0]
        side = nearest_edge(shape, die)
        if layer not in layers:
            raise AbstractError(f"{lef}: pin {name} is on {layer}, which is no routing layer of {tech}")
        x1, y1, x2, y2 = facing_pin(shape, side, width, height, margin)
        direction = {"INPUT": "INPUT", "OUTPUT": "OUTPUT"}.get(pin["direction"], "INOUT")
        top_pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                        f"      + PORT\n"
                        f"        + LAYER {layer} ( 0 0 ) ( {x2 - x1} {y2 - y1} )\n"
                        f"        + FIXED ( {x1} {y1} ) N ;")
        nets.append(f"    - {name} ( PIN {name} ) ( {INSTANCE} {name} ) + USE SIGNAL ;")

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    lines += tracks(layers, width, height, margin)
    lines += ["COMPONENTS 1 ;", f"    - {INSTANCE} {macro} + FIXED ( {margin - die[0]} {margin - die[1]} ) N ;",
              "END COMPONENTS"]
    lines += [f"PINS {len(top_pins)} ;"] + top_pins + ["END PINS"]
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech", required=True, help="technology LEF of the kit")
    parser.add_argument("--out", required=True, help="trial top DEF")
    parser.add_argument("--margin", type=float, default=30.0, help="um between the block and the top's edge")
    args = parser.parse_args()
    try:
        count = write_top(args.lef, args.tech, args.out, args.margin)
    except (AbstractError, OSError, IndexError) as error:
        print(f"FAIL trial top: {error}")
        sys.exit(1)
    print(f"wrote {args.out}: {count} nets")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import sys

FIELDS = ["role", "edge", "cell", "arrival", "slew", "x", "y", "length", "wire_cap", "pin_cap", "fanout", "pin"]


def read_paths(path):
    """Paths of a file written by the clock table, by kind, each a list of pin records."""
    paths = {}
    header = {}
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0] == "role":
                continue
            if words[0] in ("corner", "parasitics") and current is None:
                header[words[0]] = words[1]
                continue
            if words[0] == "path":
                current = paths.setdefault(words[1], {"sink": words[2], "pins": []})
                continue
            if current is None or len(words) != len(FIELDS):
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            record = dict(zip(FIELDS, words))
            try:
                for key in ("arrival", "slew", "x", "y", "length", "wire_cap", "pin_cap"):
                    record[key] = float(record[key])
                record["fanout"] = int(record["fanout"])
            except ValueError:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            current["pins"].append(record)
    if not paths or set(header) != {"corner", "parasitics"}:
        raise SystemExit(f"{path}: no corner, parasitics or clock path found")
    return header, paths


def stages(pins):
    """One record per cell on the path, with its cell and output wire delay in whole ps.

    Each arrival is rounded to 1 ps before the differences are taken, so the parts add up
    to the rounded arrival at the sink exactly."""
    roles = [pin["role"] for pin in pins]
    if roles[0] != "port" or roles[-1] != "sink" or roles[1:-1] != ["in", "out"] * ((len(pins) - 2) // 2):
        raise SystemExit(f"unexpected order of pins on the path: {' '.join(roles)}")
    ps = [round(pin["arrival"] * 1000) for pin in pins]
    port = {"label": "port", "cell": pins[0]["cell"], "pin": pins[0], "cell_ps": 0, "wire_ps": ps[1],
            "length": pins[0]["length"], "load": pins[0]["wire_cap"] + pins[0]["pin_cap"],
            "step": abs(pins[1]["x"] - pins[0]["x"]) + abs(pins[1]["y"] - pins[0]["y"])}
    result = [port]
    level = 0
    for index in range(1, len(pins) - 1, 2):
        entry, exit_ = pins[index], pins[index + 1]
        cell = entry["cell"].replace("sky130_fd_sc_hd__", "")
        if index == 1:
            label = "root"
        elif "dlclkp" in cell:
            label = "gate"
        else:
            level += 1
            label = str(level)
        after = pins[index + 2]
        result.append({"label": label, "cell": cell, "pin": entry, "cell_ps": ps[index + 1] - ps[index],
                       "wire_ps": ps[index + 2] - ps[index + 1], "length": exit_["length"],
                       "step": abs(after["x"] - exit_["x"]) + abs(after["y"] - exit_["y"]),
                       "load": exit_["wire_cap"] + exit_["pin_cap"], "slew": exit_["slew"]})
    if result[-1]["label"] != "gate":
        result[-1]["label"] = "leaf"
    return result, ps[-1]


def split(path, far):
    """The parts of the arrival at the sink, in ps, in the order of the table."""
    chain, total = stages(path["pins"])
    sink = path["pins"][-1]
    # The trunk reaches the far rows at the first stage whose input lies within far um of the sink
    reach = len(chain) - 1
    for index, stage in enumerate(chain[2:], 2):
        if abs(stage["pin"]["x"] - sink["x"]) + abs(stage["pin"]["y"] - sink["y"]) <= far:
            reach = index
            break
    cells = [stage for stage in chain[2:] if stage["label"] != "gate"]
    parts = [
        ("clock port, its drive and wire to the root", chain[0]["wire_ps"]),
        ("root buffer (" + chain[1]["cell"] + ")", chain[1]["cell_ps"]),
        (f"trunk wire, pin to the far rows ({sum(stage['length'] for stage in chain[1:reach]):.0f} um of nets)",
         sum(stage["wire_ps"] for stage in chain[1:reach])),
        (f"tree levels, cells ({len(cells)})", sum(stage["cell_ps"] for stage in cells)),
        ("tree levels, wire below the trunk", sum(stage["wire_ps"] for stage in chain[reach:-1])),
        ("clock gate copies", sum(stage["cell_ps"] for stage in chain if stage["label"] == "gate")),
        (f"leaf wire ({chain[-1]['length']:.0f} um)", chain[-1]["wire_ps"]),
    ]
    if sum(value for _, value in parts) != total:
        raise SystemExit(f"the parts add up to {sum(value for _, value in parts)} ps, not to the arrival of {total} ps")
    return chain, parts, total, reach


def print_path(kind, path, far, against):
    chain, parts, total, reach = split(path, far)
    print(f"\n{kind} sink {path['sink']}")
    print(f"{'stage':<6} {'cell':<12} {'x':>7} {'y':>7} {'net (um)':>9} {'step (um)':>10} {'load (pF)':>10} "
          f"{'slew (ns)':>10} {'cell (ns)':>10} {'wire (ns)':>10} {'arrival':>8}")
    time = 0
    for index, stage in enumerate(chain):
        time += stage["cell_ps"] + stage["wire_ps"]
        marker = " trunk" if 0 < index < reach else ""
        slew = f"{stage['slew']:10.3f}" if "slew" in stage else f"{'':>10}"
        cell = f"{stage['cell_ps'] / 1000:10.3f}" if index else f"{'':>10}"
        print(f"{stage['label']:<6} {stage['cell']:<12} {stage['pin']['x']:7.0f} {stage['pin']['y']:7.0f} "
              f"{stage['length']:9.0f} {stage['step']:10.0f} {stage['load']:10.3f} {slew} {cell} "
              f"{stage['wire_ps'] / 1000:10.3f} {time / 1000:8.3f}{marker}")
    cell_sum = sum(stage["cell_ps"] for stage in chain[1:])
    wire_sum = sum(stage["wire_ps"] for stage in chain[1:])
    step_sum = sum(stage["step"] for stage in chain)
    sink = path["pins"][-1]
    direct = abs(sink["x"] - chain[0]["pin"]["x"]) + abs(sink["y"] - chain[0]["pin"]["y"])
    print(f"{'sum':<6} {'':<12} {'':>7} {'':>7} {'':>9} {step_sum:10.0f} {'':>10} {'':>10} {cell_sum / 1000:10.3f} "
          f"{wire_sum / 1000:10.3f}   (wires after the root; the sink is {direct:.0f} um from the pin)")

    other = None
    if against and kind in against:
        other_chain, other_parts, other_total, _ = split(against[kind], far)
        if against[kind]["sink"] == path["sink"]:
            other = (other_chain, other_parts, other_total)
        else:
            print(f"\nthe other {kind} path ends at {against[kind]['sink']}, {other_total / 1000:.3f} ns, so no change by part")
    print(f"\n{'part':<52} {'ns':>7}{'   against':>10}{'   change':>9}" if other else f"\n{'part':<52} {'ns':>7}")
    for number, (name, value) in enumerate(parts):
        line = f"{name:<52} {value / 1000:7.3f}"
        if other:
            before = other[1][number][1]
            line += f"{before / 1000:10.3f}{(value - before) / 1000:+9.3f}"
        print(line)
    line = f"{'total':<52} {total / 1000:7.3f}"
    if other:
        line += f"{other[2] / 1000:10.3f}{(total - other[2]) / 1000:+9.3f}"
    print(line)

    if other:
        pairs = [(stage, before) for stage, before in zip(chain, other[0]) if stage["pin"]["pin"] == before["pin"]["pin"]]
        if len(pairs) != len(chain) or len(chain) != len(other[0]):
            print("the two paths pass different cells, so no change by stage")
            return
        print(f"\n{'stage':<6} {'load change (pF)':>17} {'cell change (ns)':>17} {'wire change (ns)':>17}")
        for stage, before in pairs:
            print(f"{stage['label']:<6} {stage['load'] - before['load']:+17.4f} "
                  f"{(stage['cell_ps'] - before['cell_ps']) / 1000:+17.3f} {(stage['wire_ps'] - before['wire_ps']) / 1000:+17.3f}")
        print(f"{'all':<6} {sum(stage['load'] - before['load'] for stage, before in pairs):+17.4f} "
              f"{sum(stage['cell_ps'] - before['cell_ps'] for stage, before in pairs) / 1000:+17.3f} "
              f"{sum(stage['wire_ps'] - before['wire_ps'] for stage, before in pairs) / 1000:+17.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="clock paths of one corner, as the clock table writes them")
    parser.add_argument("--against", help="the same for another layout or kit, to show the change")
    parser.add_argument("--far", type=float, default=500.0,
                        help="distance to the sink, um, within which the trunk ends (default 500)")
    args = parser.parse_args()

    header, paths = read_paths(args.paths)
    against = read_paths(args.against)[1] if args.against else None
    print(f"corner {header['corner']}, parasitics {header['parasitics']}")
    if args.against:
        print(f"against {args.against}")
    print(f"arrivals with the constraints' late derate, rounded to 1 ps at every pin; the trunk ends at the "
          f"first stage within {args.far:.0f} um of the sink")
    for kind in ("latest", "gated"):
        if kind not in paths:
            raise SystemExit(f"{args.paths}: no {kind} path")
        print_path(kind, paths[kind], args.far, against)
    return 0


if __name__ == "__main__":
    sys.exit(main())

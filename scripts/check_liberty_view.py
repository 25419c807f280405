#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import liberty_view
from liberty_view import LibertyError, Table

MEASURED = re.compile(r"^(ig_valid|ig_first|ig_last|ig_data|eg_ready|ig_ready|eg_valid|eg_first|eg_last|eg_data)\[\d+\]$")
CHECKS = {"setup": "setup_rising", "hold": "hold_rising"}
TIME_UNITS = {"1ns": 1.0, "1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1}
LOAD_UNITS = {"pf": 1.0, "ff": 1e-3}


def fail(message):
    print(f"FAIL liberty view: {message}")
    sys.exit(1)


def read_flat(path):
    """Rows of the flat session's port figures: port, kind, edge, time, clock slew, and the
    data slew of an input or the load of an output."""
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 7 or words[1] not in ("setup", "hold", "late", "early") or words[2] not in ("rise", "fall"):
            fail(f"{path} line {number}: not a port figure: {line[:60]}")
        try:
            rows.append((words[0], words[1], words[2], float(words[3]), float(words[4]), float(words[5]), words[6]))
        except ValueError:
            fail(f"{path} line {number}: not a port figure: {line[:60]}")
    if not rows:
        fail(f"no port figures in {path}")
    return rows


def view_time(cell_pin, kind, edge, clock_slew, other, tables):
    """The view's figure for one port, kind and edge, as a timer would take it from its arcs:
    the largest setup or hold time, the latest and the earliest clock-to-output time."""
    found = []
    for timing in cell_pin.children("timing"):
        if timing.get("related_pin") != "clk_core":
            continue
        wanted = CHECKS.get(kind, "rising_edge")
        if timing.get("timing_type") != wanted:
            continue
        name = f"{edge}_constraint" if kind in CHECKS else f"cell_{edge}"
        for group in timing.children(name):
            table = Table(group, tables)
            if kind in CHECKS:
                values = {"related_pin_transition": clock_slew, "constrained_pin_transition": other}
            else:
                # The timer adds the pin's own capacitance, the block's wire to it, to the load
                own = float(cell_pin.get(f"{edge}_capacitance", cell_pin.get("capacitance", 0.0)))
                values = {"input_net_transition": clock_slew, "total_output_net_capacitance": other + own}
            found.append(table.at(values))
    if not found:
        return None
    return min(found) if kind == "early" else max(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="Liberty view of the block at one corner")
    parser.add_argument("--flat", required=True, help="port figures of the flat design at the same corner")
    parser.add_argument("--tolerance", type=float, required=True, help="ps either way")
    parser.add_argument("--early-derate", type=float, required=True, help="the chip's early derate of the view's delay arcs")
    parser.add_argument("--late-derate", type=float, required=True, help="the chip's late derate of the view's delay arcs")
    args = parser.parse_args()

    try:
        library = liberty_view.read(args.lib)
    except LibertyError as error:
        fail(str(error))
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{args.lib} holds {len(cells)} cells, expected the block alone")
    time_scale = TIME_UNITS.get(str(library.get("time_unit", "1ns")).replace(" ", "").lower())
    load_unit = library.get("capacitive_load_unit")
    try:
        load_scale = LOAD_UNITS[str(load_unit[1]).lower()] * float(load_unit[0])
    except (TypeError, IndexError, KeyError, ValueError):
        load_scale = None
    if time_scale is None or load_scale is None:
        fail(f"{args.lib}: units {library.get('time_unit')} and {load_unit} are not understood")
    pins = liberty_view.pins(cells[0])
    tables = liberty_view.templates(library)
    rows = read_flat(args.flat)

    # Every measured pin of the view has figures, and every figure a pin with arcs
    flat_ports = {row[0] for row in rows}
    view_ports = {name for name, pin in pins.items() if MEASURED.match(name)}
    if view_ports - flat_ports:
        fail(f"{len(view_ports - flat_ports)} ports of the view have no flat figures, such as {sorted(view_ports - flat_ports)[0]}")
    if flat_ports - view_ports:
        fail(f"{len(flat_ports - view_ports)} ports with flat figures are not in the view, such as {sorted(flat_ports - view_ports)[0]}")

    # Each input has setup and hold, each output a late and an early time, for both edges
    found = collections.Counter((row[0], row[1], row[2]) for row in rows)
    for port in sorted(view_ports):
        kinds = ("setup", "hold") if pins[port].get("direction") == "input" else ("late", "early")
        missing = [f"{kind} {edge}" for kind in kinds for edge in ("rise", "fall") if found[(port, kind, edge)] != 1]
        if missing:
            fail(f"{port} has no single flat figure for {', '.join(missing)}")

    worst = {}
    spread = collections.defaultdict(list)
    misses = []
    for port, kind, edge, flat, clock_slew, other, far in rows:
        try:
            view = view_time(pins[port], kind, edge, clock_slew / time_scale, other / (load_scale if kind in ("late", "early") else time_scale), tables)
        except (LibertyError, ValueError) as error:
            fail(f"{port} {kind} {edge}: {error}")
        if view is None:
            fail(f"{port} has a flat {kind} path on a {edge} edge (to {far}) but the view has no such arc")
        # Delay arcs get the chip's derates like its own cells, check arcs none
        view *= {"late": args.late_derate, "early": args.early_derate}.get(kind, 1.0)
        difference = (view * time_scale - flat) * 1000.0
        group = re.sub(r"\[\d+\]$", "", port)
        spread[(group, kind)].append(difference)
        if (group, kind) not in worst or abs(difference) > abs(worst[(group, kind)][0]):
            worst[(group, kind)] = (difference, port, edge, flat, view * time_scale)
        if abs(difference) > args.tolerance:
            misses.append((port, kind, edge, flat, view * time_scale, difference, far))

    print(f"  {'ports':10} {'figure':6} {'count':>5} {'mean ps':>8} {'worst ps':>9}  worst port, flat and view in ns")
    for (group, kind), values in sorted(spread.items()):
        difference, port, edge, flat, view = worst[(group, kind)]
        print(f"  {group:10} {kind:6} {len(values):5d} {sum(values) / len(values):8.1f} {difference:9.1f}  "
              f"{port} {edge} {flat:.4f} {view:.4f}")
    for port, kind, edge, flat, view, difference, far in misses[:20]:
        print(f"  MISS {port} {kind} {edge}: view {view:.4f} ns, flat {flat:.4f} ns ({difference:+.1f} ps), flat path at {far}")
    allowed = f"{args.tolerance:g} ps"
    if misses:
        print(f"FAIL liberty view: {len(misses)} of {len(rows)} port figures of {args.lib} lie more than {allowed} from the flat design")
        sys.exit(1)
    print(f"PASS liberty view: {len(rows)} port figures of {args.lib} within {allowed} of the flat design")


if __name__ == "__main__":
    main()

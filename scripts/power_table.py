#!/usr/bin/env python3
"""Where the power goes: the sign-off run's power by instance, split by unit and by kind,
with the clock gates' enable duty and the enables of ungated registers on the workload.

Reads a sign-off run's folder (power/instances.tsv, activity/activity.tcl, layout/final.v
and report.json) and writes reStructuredText tables. Every instance of the table must fall
into one unit and one kind, the sums must equal the run's own figures within 0.1 mW, and
every register must have its clock pin's activity; anything else stops the script."""
import argparse
import collections
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode|conb)_")
REGISTER = re.compile(r"__s?e?df\w*_\d+$")
GATE = re.compile(r"__s?dlclkp_\d+$")

# Units by the start of the instance's name, first match wins
UNITS = [
    ("SRAMs", re.compile(r"g_bank\[\d+\]\.u_ring_bank/u_sram$")),
    ("clock trunk", re.compile(r"(clock_trunk_\d+|trunk\d+_\d+(_net_pad)?)$")),
    ("trees below the taps", re.compile(r"clkbuf_")),
    ("hold buffers", re.compile(r"(.*/)?hold\d+$")),
    ("ingress aligners", re.compile(r"g_port\[")),
    ("ring bank logic", re.compile(r"g_bank\[")),
    ("read scheduler", re.compile(r"u_read_scheduler[./]")),
    ("flow table", re.compile(r"u_flow_table[./]")),
    ("read crossbar", re.compile(r"u_read_crossbar[./]")),
    ("read-ahead buffers", re.compile(r"g_output\[\d+\]\.u_read_ahead_buffer")),
    ("mixers", re.compile(r"g_output\[\d+\]\.u_mixer")),
    ("output sequencers", re.compile(r"g_output\[\d+\]\.u_output_sequencer")),
    ("egress framers", re.compile(r"g_output\[\d+\]\.u_egress_framer")),
    ("configuration decoder", re.compile(r"u_config_decoder[./]")),
    ("time base and resets", re.compile(r"(u_time_base|u_core_reset_sync|u_ref_reset_sync|u_epoch_stretch)[./]")),
    ("repair and port buffers at the top", re.compile(r"[^./]+$")),
]


def read_netlist(path):
    cells, pins = {}, {}
    for cell, name, body in INSTANCE.findall(open(path).read()):
        name = name.strip().lstrip("\\")
        cells[name] = cell
        pins[name] = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
    return cells, pins


def read_activity(path):
    activity = {}
    for line in open(path):
        match = ACTIVITY.match(line.rstrip("\n"))
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("set "):
            sys.exit(f"power_table: unread activity line: {line[:120]}")
    return activity


def unit_of(name, cell):
    if GATE.search(cell):
        return "clock gate copies"
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    sys.exit(f"power_table: no unit for {name} ({cell})")


def kind_of(name, cell, clock_cells):
    if "sram" in cell:
        return "SRAM"
    if PHYSICAL.search(cell):
        return "physical cells"
    if name in clock_cells:
        return "clock tree cells and their wires"
    if REGISTER.search(cell):
        return None  # split into clock and data below
    return "combinational logic"


def pin_key(name, pin):
    return name.replace("/", ".") + "." + pin


def register_group(name):
    """A register's name without bit indices and the synthesis suffix, as module/register."""
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder (build/signoff/NAME)")
    parser.add_argument("--title", default="")
    parser.add_argument("--groups", type=int, default=25, help="ungated register groups listed")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report["figures"]
    cells, pins = read_netlist(f"{args.run}/layout/final.v")
    activity = read_activity(f"{args.run}/activity/activity.tcl")

    power = {}
    with open(f"{args.run}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_table: unexpected header {header}")
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3)
    missing = [name for name in power if name not in cells and not PHYSICAL.search(power[name][0])]
    if missing:
        sys.exit(f"power_table: {len(missing)} instances not in the netlist, such as {missing[0]}")

    # The clock network: from the clock ports through buffers, inverters and gates
    drivers_of_net = collections.defaultdict(list)
    loads_of_net = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in ("X", "Y", "GCLK", "Q", "Q_N", "SUM", "COUT"):
                drivers_of_net[net].append(name)
            else:
                loads_of_net[net].append((name, pin))
    clock_cells, frontier = set(), ["clk_core", "clk_ref"]
    while frontier:
        net = frontier.pop()
        for name, pin in loads_of_net[net]:
            cell = cells[name]
            if name in clock_cells:
                continue
            if GATE.search(cell) and pin == "CLK" or re.search(r"__(clk)?(buf|inv)_\d+$", cell) and pin == "A":
                clock_cells.add(name)
                frontier.extend(net for p, net in pins[name].items() if p in ("X", "Y", "GCLK"))

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_kind = collections.defaultdict(float)
    registers = {}
    for name, (cell, internal, switching, leakage) in power.items():
        unit = "physical cells" if name not in cells else unit_of(name, cell)
        row = by_unit[unit]
        row[0] += 0 if PHYSICAL.search(cell) else 1
        row[1] += internal + leakage
        row[2] += switching
        row[3] += internal + switching + leakage
        kind = kind_of(name, cell, clock_cells)
        if kind is None:
            by_kind["register clock pins and internals"] += internal + leakage
            by_kind["register data (their outputs' nets)"] += switching
            registers[name] = cell
        else:
            by_kind[kind] += internal + switching + leakage

    # SRAMs: the sign-off run adds its per-macro figure to the Liberty power
    sram_liberty = by_unit["SRAMs"][3]
    sram_added = figures["macro_power_mw"] - sram_liberty
    by_unit["SRAMs"][3] += sram_added
    by_kind["SRAM"] += sram_added
    total = sum(row[3] for row in by_unit.values())
    if abs(total - figures["power_mw"]) > 0.1 or abs(sum(by_kind.values()) - total) > 1e-6:
        sys.exit(f"power_table: sum {total:.3f} mW against the run's {figures['power_mw']:.3f} mW")

    # Registers behind a gate, and the enables
    gated = {}
    for name in registers:
        clock_pin = "CLK" if "CLK" in pins[name] else "CLK_N"
        key = pin_key(name, clock_pin)
        if key not in activity:
            sys.exit(f"power_table: no activity on {key}")
        drivers = drivers_of_net[pins[name][clock_pin]]
        if len(drivers) != 1:
            sys.exit(f"power_table: clock net of {name} has {len(drivers)} drivers")
        if GATE.search(cells[drivers[0]]):
            gated[name] = drivers[0]
    gates = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, gate in gated.items():
        # copies of one gate of the source share its name up to _copyN
        source = re.sub(r"_copy\d+$", "", gate)
        key = pin_key(gate, "GCLK")
        clock = activity[pin_key(gate, "CLK")][0]
        group = gates[source]
        group[0] += 1
        group[2] += activity[key][0] / clock if clock else 0.0
        group[3] += power[name][1] + power[name][3]
    for gate in {gate for gate in gated.values()}:
        gates[re.sub(r"_copy\d+$", "", gate)][1] += 1

    ungated = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name, cell in registers.items():
        if name in gated:
            continue
        group = ungated[register_group(name)]
        group[0] += 1
        group[1] += power[name][1] + power[name][3]
        if "DE" in pins[name]:
            key = pin_key(name, "DE")
            if key not in activity:
                sys.exit(f"power_table: no activity on {key}")
            group[2] += activity[key][1]
            group[3] += 1

    out = []
    title = args.title or report.get("name", args.run)
    out += [title, "-" * len(title), ""]
    out += [f"Sign-off power {figures['power_mw']:.1f} mW (clock {figures['clock_power_mw']:.1f}, "
            f"sequential {figures['sequential_power_mw']:.1f}, combinational "
            f"{figures['combinational_power_mw']:.1f}, macros {figures['macro_power_mw']:.1f}); the "
            f"rows below add up to {total:.1f} mW. SRAM rows hold the Liberty power of the eight "
            f"macros ({sram_liberty:.1f} mW) and the {sram_added:.1f} mW that the sign-off "
            "configuration adds to them.", ""]

    def table(header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
        lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
        return lines + [rule, ""]

    rows = [(unit, count, f"{cell_power:.2f}", f"{switching:.2f}", f"{all_power:.2f}",
             f"{100 * all_power / total:.1f}")
            for unit, (count, cell_power, switching, all_power)
            in sorted(by_unit.items(), key=lambda item: -item[1][3]) if abs(all_power) >= 0.005]
    out += ["By unit (mW; cells without fill, taps, decap and diodes; a cell's switching power "
            "is that of the net it drives):", ""]
    out += table(["Unit", "Cells", "Internal", "Switching", "Total", "%"], rows)
    rows = [(kind, f"{value:.2f}", f"{100 * value / total:.1f}")
            for kind, value in sorted(by_kind.items(), key=lambda item: -item[1]) if abs(value) >= 0.005]
    out += ["By kind (mW):", ""]
    out += table(["Kind", "Total", "%"], rows)

    count = len(registers)
    out += [f"Registers: {count}; behind a clock gate {len(gated)} ({100 * len(gated) / count:.1f}%), "
            f"behind {sum(g[1] for g in gates.values())} copies of {len(gates)} gates of the source.", ""]
    rows = []
    for source, (flops, copies, duty, flop_power) in sorted(gates.items()):
        rows.append((source.replace("/u_cell", ""), copies, flops, f"{100 * duty / flops:.1f}",
                     f"{flop_power:.3f}"))
    merged = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0])
    for source, copies, flops, duty, flop_power in rows:
        key = re.sub(r"\[\d+\]", "[]", source)
        entry = merged[key]
        entry[0] += copies
        entry[1] += flops
        entry[2] += float(duty) * flops
        entry[3] += float(flop_power)
        entry[4] += 1
    rows = [(key, entry[4], entry[0], entry[1], f"{entry[2] / entry[1]:.1f}", f"{entry[3]:.2f}")
            for key, entry in sorted(merged.items())]
    out += ["Gated groups, by gate of the source with indices merged (enable high: share of clock "
            "edges that the gate passed on the workload, mean over the registers):", ""]
    out += table(["Gate", "Gates", "Copies", "Registers", "Enable high %", "Registers' clock and "
                  "internal mW"], rows)

    rows = sorted(ungated.items(), key=lambda item: -item[1][1])
    listed = [(group, flops, f"{flop_power:.2f}", f"{100 * duty / enabled:.1f}" if enabled else "no enable",
               f"{1000 * flop_power / flops:.2f}")
              for group, (flops, flop_power, duty, enabled) in rows[:args.groups]]
    with_enable = sum(entry[0] for _, entry in rows if entry[3])
    out += [f"Registers clocked every cycle: {count - len(gated)}, of which {with_enable} have an "
            f"enable pin (DE). Their clock and internal power is "
            f"{sum(entry[1] for _, entry in rows):.2f} mW. The {args.groups} groups with most:", ""]
    out += table(["Register group", "Bits", "Clock and internal mW", "Enable high %", "uW a bit"], listed)
    print("\n".join(out))


if __name__ == "__main__":
    main()

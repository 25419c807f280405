#!/usr/bin/env python3
"""Holds a floorplan and a placed DEF, with the flow's settings, to the block's floorplan and
scan targets. Prints one line per item and exits 1 if any fails or cannot be judged."""
import argparse
import collections
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.015
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
CORE_CHAINS = 8
CHAIN_CLOCKS = {index: "clk_core" for index in range(CORE_CHAINS)} | {CORE_CHAINS: "clk_ref"}
SOUTH_PORTS = ["clk_core", "clk_ref", "ref_epoch", "rst_core_n", "rst_ref_n", "scan_en", "test_mode",
               "scan_in", "scan_out"]
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")
SCAN_OUT_GATE = re.compile(r"sky130_fd_sc_hd__and2_\d+$")
INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv)_\d+$")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed += 0 if ok else 1


# READERS

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?: [A-Z]+)?)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            macros[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, count_y))
    design["rows"] = rows

    components, masters = {}, {}
    for entry in section(text, "COMPONENTS").split(";"):
        named = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if named:
            masters[named.group(1)] = named.group(2)
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / scale, int(y) / scale, orient)
        elif entry.strip():
            name = re.search(r"-\s+(\S+)", entry)
            components[name.group(1) if name else entry.strip()] = None
    design["components"] = components
    design["masters"] = masters

    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        pins[name.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "net": name.group(2),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    routed_layers = collections.Counter()
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry):
            routed_layers[layer] += 1
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special_layers = collections.Counter()
    for entry in section(text, "SPECIALNETS").split(";"):
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry):
            special_layers[layer] += 1
    design["special_signal_layers"] = special_layers
    return design


# CHECKS

def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows))


def check_utilization(report, design, macros, row_height):
    if not design["rows"]:
        report.item(False, "utilization", "no rows in the floorplan")
        return
    x1, y1, x2, y2 = core_box(design)
    y2 += row_height
    area = 0.0
    for name, kind in design["masters"].items():
        master = macros.get(kind)
        if master is None:
            report.item(False, "utilization", f"no LEF size for {kind}")
            return
        area += master["size"][0] * master["size"][1]
    core = (x2 - x1) * (y2 - y1)
    share = area / core
    report.item(abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                f"{100 * share:.1f}% of a {x2 - x1:.0f} x {y2 - y1:.0f} um core, target {100 * UTILIZATION:.0f}%")
    aspect = (x2 - x1) / (y2 - y1)
    report.item(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "aspect", f"{aspect:.3f}, target {ASPECT}")


def srams_by_bank(report, design):
    banks = {}
    for name, placed in design["components"].items():
        if placed and placed[0] == SRAM:
            bank = re.search(r"g_bank\\?\[(\d)\\?\]", name)
            if not bank:
                report.item(False, "macros", f"no bank number in {name}")
                continue
            banks[int(bank.group(1))] = (name,) + placed[1:]
    return banks


def check_macros(report, design, macros):
    banks = srams_by_bank(report, design)
    if sorted(banks) != list(range(8)):
        report.item(False, "macros", f"banks found {sorted(banks)}, expected 0 to 7")
        return banks
    width, height = macros[SRAM]["size"]
    die = design["die"]
    for bank, (name, x, y, orient) in sorted(banks.items()):
        south = bank < 4
        expected = "N" if south else "FS"
        report.item(orient == expected, f"orientation/bank{bank}",
                    f"{orient}, expected {expected} ({'R0' if south else 'MX'}) with the read port to the centre")
    south_y = {banks[bank][2] for bank in range(4)}
    north_y = {banks[bank][2] for bank in range(4, 8)}
    report.item(len(south_y) == 1 and len(north_y) == 1 and min(north_y) > max(south_y) + height,
                "rows", f"south row at y {sorted(south_y)}, north row at y {sorted(north_y)}")
    columns = [banks[bank][1] for bank in range(4)]
    report.item(columns == sorted(columns) and all(banks[bank][1] == banks[bank + 4][1] for bank in range(4)),
                "columns", "banks 0 to 3 and 4 to 7 run west to east in the same columns")
    gaps = [columns[index + 1] - columns[index] - width for index in range(3)]
    core = core_box(design) if design["rows"] else die
    ends = [columns[0] - core[0], core[2] - columns[3] - width]
    report.item(min(gaps) > 0 and max(gaps) - min(gaps) < 1.0, "column gaps", " ".join(f"{gap:.1f}" for gap in gaps))
    report.item(all(end > 0 for end in ends), "end gaps", " ".join(f"{end:.1f}" for end in ends))
    return banks


def check_halos(report, design, macros, banks, halo):
    width, height = macros[SRAM]["size"]
    boxes = [(x - halo, y - halo, x + width + halo, y + height + halo) for _, x, y, _ in banks.values()]
    inside = []
    for name, placed in design["components"].items():
        if placed is None or placed[0] == SRAM:
            continue
        master = macros.get(placed[0])
        if master is None:
            inside.append(f"{name} (unknown master)")
            continue
        cx1, cy1 = placed[1], placed[2]
        cx2, cy2 = cx1 + master["size"][0], cy1 + master["size"][1]
        for bx1, by1, bx2, by2 in boxes:
            if cx1 < bx2 - 1e-3 and cx2 > bx1 + 1e-3 and cy1 < by2 - 1e-3 and cy2 > by1 + 1e-3:
                inside.append(name)
                break
    report.item(not inside, "halos", f"{len(inside)} cells within {halo} um of an SRAM"
                + (f", such as {inside[0]}" if inside else ""))


def port_index(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    if not match:
        return None
    return int(match.group(2)) // 32 if match.group(1).endswith("_data") else int(match.group(2))


def check_pins(report, design, macros, banks):
    die = design["die"]
    width, height = macros[SRAM]["size"]
    band = (banks[0][2] + height, banks[4][2]) if banks and 0 in banks and 4 in banks else (die[1], die[3])
    sides = collections.defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            report.item(False, f"pin/{name}", "not placed")
            continue
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        base = re.sub(r"\[\d+\]$", "", name)
        expected = "west" if base.startswith("ig_") else "east" if base.startswith("eg_") else "south"
        ok = side == expected and pin["layer"] in SIGNAL_LAYERS
        if expected != "south":
            ok = ok and band[0] < y < band[1]
        elif base not in SOUTH_PORTS:
            ok = False
        if not ok:
            report.item(False, f"pin/{name}", f"{side} edge on {pin['layer']}, expected {expected}"
                        + ("" if expected == "south" else f" between y {band[0]:.0f} and {band[1]:.0f}"))
        sides[expected].append((name, x, y))
    for side, prefix in (("west", "ig_"), ("east", "eg_")):
        ordered = sorted(sides[side], key=lambda entry: entry[2])
        ports = [port_index(name) for name, _, _ in ordered]
        report.item(bool(ports) and ports == sorted(ports), f"pin order/{side}",
                    f"{len(ports)} {prefix}* pins, grouped by port from south to north")
    report.item(len(sides["south"]) == 25, "pins/south", f"{len(sides['south'])} clock, reset and test pins")


def check_layers(report, design, settings):
    signal = settings.get("signal_layers", ["?"])[0]
    clock = settings.get("clock_layers", ["?"])[0]
    def span(text):
        match = re.match(r"met(\d)-met(\d)$", text)
        return range(int(match.group(1)), int(match.group(2)) + 1) if match else None
    report.item(span(signal) == range(1, 5), "settings/signal_layers", f"{signal}, expected met1-met4")
    report.item(span(clock) is not None and max(span(clock)) <= 4, "settings/clock_layers", f"{clock} within met1-met4")
    wires = design["routed_layers"]
    report.item("met5" not in wires, "routing/signals", "signal wires by layer: "
                + (", ".join(f"{layer} {count}" for layer, count in sorted(wires.items())) or "none yet"))
    report.item("met5" not in design["special_signal_layers"], "routing/special",
                "met5 carries only supply nets")


def drivers_and_loads(design, macros):
    """Maps each net to its driver (instance, pin) or ('PIN', name), and lists its loads."""
    driver, loads, net_of = {}, collections.defaultdict(list), {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            placed = design["components"].get(inst)
            master = macros.get(placed[0]) if placed else None
            direction = master["pins"].get(pin, "INPUT") if master else "INPUT"
            net_of[(inst, pin)] = net
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return driver, loads, net_of


def master_of(design, inst):
    placed = design["components"].get(inst)
    return placed[0] if placed else ""


def clock_source(design, driver, net_of, inst, memo):
    """Follows a clock pin back through buffers, inverters and clock gates to a port."""
    net = net_of.get((inst, "CLK"))
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net in memo:
            return memo[net]
        source = driver.get(net)
        if source is None:
            return None
        if source[0] == "PIN":
            memo[net] = source[1]
            return source[1]
        cell, _ = source
        master = master_of(design, cell)
        pin = "CLK" if "clkgate" in master or "dlclkp" in master else "A"
        net = net_of.get((cell, pin))
    return None


def check_scan(report, design, macros):
    driver, loads, net_of = drivers_and_loads(design, macros)
    scan_flops = {inst for inst, placed in design["components"].items()
                  if placed and "SCD" in macros.get(placed[0], {}).get("pins", {})}

    def from_scan_enable(net):
        """True when a net carries scan_en itself, directly or through buffers and pairs of inverters."""
        parity = 0
        for _ in range(256):
            source = driver.get(net)
            if source is None:
                return False
            if source[0] == "PIN":
                return source[1] == "scan_en" and parity == 0
            master = master_of(design, source[0])
            if not PASS_THROUGH.match(master):
                return False
            parity ^= 1 if INVERTING.match(master) else 0
            net = net_of.get((source[0], "A"))
        return False

    def reach(net, seen):
        """SCD pins and scan_out ports behind a net, through buffers, inverters and the AND with
        scan_en that holds each scan_out low in functional mode."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin == "SCD":
                found.append((inst, pin))
            elif (pin == "A" and SCAN_OUT_GATE.match(master_of(design, inst))
                  and from_scan_enable(net_of.get((inst, "B")))):
                out = net_of.get((inst, "X"))
                if out and out not in seen:
                    seen.add(out)
                    found.extend(reach(out, seen))
            elif PASS_THROUGH.match(master_of(design, inst)) and pin == "A":
                out = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found.extend(reach(out, seen))
        return found

    memo = {}
    chained = set()
    for index, clock in CHAIN_CLOCKS.items():
        name = f"scan_in[{index}]"
        pin = design["pins"].get(name)
        if pin is None:
            report.item(False, f"scan/chain{index}", f"no port {name}")
            continue
        net = pin["net"]
        chain, ending, problem = [], None, None
        while problem is None and ending is None:
            targets = [target for target in reach(net, {net}) if target[0] != "PIN" or target[1].startswith("scan_out")]
            flops = [target for target in targets if target[0] != "PIN"]
            ports = [target[1] for target in targets if target[0] == "PIN"]
            if len(flops) + len(ports) != 1:
                problem = f"after {len(chain)} flops the chain reaches {len(flops)} scan inputs and ports {ports}"
            elif ports:
                ending = ports[0]
            else:
                inst = flops[0][0]
                if inst in chained or inst in chain:
                    problem = f"{inst} is reached twice"
                chain.append(inst)
                net = net_of.get((inst, "Q"))
                if net is None:
                    problem = f"{inst} drives nothing"
        if problem is None and ending != f"scan_out[{index}]":
            problem = f"ends at {ending}"
        clocks = {clock_source(design, driver, net_of, inst, memo) for inst in chain}
        if problem is None and clocks != {clock}:
            problem = f"flops on clocks {sorted(str(c) for c in clocks)}, expected {clock} alone"
        if problem is None and chain:
            last = chain[-1]
            source = driver.get(net_of.get((last, "D")))
            if source is None or source[0] == "PIN" or "conb" in master_of(design, source[0]):
                problem = f"ends on {last}, a synchroniser's first stage"
        if problem is None and not chain:
            problem = "holds no flop"
        chained.update(chain)
        report.item(problem is None, f"scan/chain{index}",
                    problem or f"{len(chain)} flops on {clock}, ending at scan_out[{index}]")
    missing = scan_flops - chained
    report.item(not missing, "scan/coverage", f"{len(chained)} of {len(scan_flops)} scan flops in chains"
                + (f", {sorted(missing)[0]} among those left out" if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the taps are placed")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        macros = read_lef(args.lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        check_utilization(report, floorplan, macros, float(settings["row_height"][0]))
        banks = check_macros(report, placed, macros)
        halo = float(settings.get("macro_halo", ["0"])[0])
        report.item(halo > 0, "settings/macro_halo", f"{halo} um")
        if sorted(banks) == list(range(8)):
            check_halos(report, placed, macros, banks, halo)
        check_pins(report, placed, macros, banks)
        check_layers(report, placed, settings)
        chains = int(settings.get("scan_core_chains", ["0"])[0])
        report.item(chains == CORE_CHAINS, "settings/scan_core_chains", f"{chains}, expected {CORE_CHAINS}")
        check_scan(report, placed, macros)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        report.item(False, "check", f"could not be run: {error!r}")
    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} items failed")
    sys.exit(1 if report.failed else 0)


main()

#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np

from compare_spef import SpefError, read_spef

SIGNAL_USES = {"SIGNAL", "CLOCK"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class InputError(Exception):
    pass


class Net:
    def __init__(self):
        self.use = "SIGNAL"
        self.rule = None
        self.length = {}     # um by routing layer
        self.vias = {}       # by cut layer
        self.cut_share = {}  # by cut layer, each via counted as 1 over its number of cuts


# TECHNOLOGY LEF
def read_lef(paths):
    widths = {}   # routing layer: default width, um
    cuts = []
    vias = {}     # via: [cut layer, cuts, layers]
    for path in paths:
        block = name = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                if block is None:
                    # Property definitions also open with LAYER, but end on the same line
                    if words[0] in ("LAYER", "VIA") and len(words) > 1 and words[-1] != ";":
                        block, name, layer = words[0], words[1], None
                        if block == "VIA":
                            vias[name] = [None, 0, []]
                elif words[0] == "END" and words[1:2] == [name]:
                    block = None
                elif block == "LAYER":
                    if words[:2] == ["TYPE", "ROUTING"]:
                        widths.setdefault(name, None)
                    elif words[:2] == ["TYPE", "CUT"]:
                        cuts.append(name)
                    elif words[0] == "WIDTH" and name in widths and widths[name] is None:
                        widths[name] = float(words[1])
                elif words[0] == "LAYER":
                    layer = words[1]
                    vias[name][2].append(layer)
                elif words[0] == "RECT" and layer in cuts:
                    vias[name][0] = layer
                    vias[name][1] += 1
    if not widths or not cuts:
        raise InputError(f"no routing or cut layers in {' '.join(paths)}")
    via_cuts = {}
    for name, (cut, count, layers) in vias.items():
        cut = cut or next((layer for layer in layers if layer in cuts), None)
        if cut:
            via_cuts[name] = (cut, max(count, 1))
    return widths, cuts, via_cuts


# ROUTED DEF
def def_sections(path):
    sections = set()
    with open(path) as design:
        for line in design:
            if line[:1].isupper():
                sections.add(line.split()[0])
                if line.startswith("COMPONENTS"):
                    break
    return sections


def def_statements(path, section):
    # Each statement of one section as its words, checked against the declared count
    inside = False
    declared = None
    count = 0
    words = []
    with open(path) as design:
        for line in design:
            if not inside:
                head = line.split()
                if head[:1] == [section]:
                    inside = True
                    declared = int(head[1]) if len(head) > 1 and head[1].isdigit() else None
                continue
            if line.startswith("END " + section):
                if words:
                    raise InputError(f"{path}: a statement is left open at END {section}")
                if declared is not None and count != declared:
                    raise InputError(f"{path}: {section} declares {declared} statements and holds {count}")
                return
            words += line.split()
            if words and words[-1] == ";":
                count += 1
                yield words[:-1]
                words = []
    raise InputError(f"{path}: the {section} section does not end, so the file is cut short")


def read_def(path, widths, cuts, lef_vias):
    units = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
                break
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    sections = def_sections(path)

    # Generated vias and non-default rules
    vias = dict(lef_vias)
    for words in def_statements(path, "VIAS") if "VIAS" in sections else []:
        text = " ".join(words)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        if layers:
            vias[words[1]] = (layers.group(2), int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1)
        else:
            rects = re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text)
            cut = next((layer for layer in rects if layer in cuts), None)
            vias[words[1]] = (cut, max(rects.count(cut), 1))
    rules = {}
    for words in def_statements(path, "NONDEFAULTRULES") if "NONDEFAULTRULES" in sections else []:
        text = " ".join(words)
        rules[words[1]] = {layer: float(width) / units for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text)}

    # Wires and vias of each net
    nets = {}
    for words in def_statements(path, "NETS"):
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"{path}: a net without a name: {' '.join(words[:6])}")
        name = words[1].replace("\\", "")
        net = nets[name] = Net()
        layer = last = None
        routing = False
        i = 2
        while i < len(words):
            word = words[i]
            if word == "+":
                key = words[i + 1] if i + 1 < len(words) else ""
                routing = key in ROUTE_STARTS
                if key == "USE":
                    net.use = words[i + 2]
                elif key == "NONDEFAULTRULE":
                    net.rule = words[i + 2]
                    if net.rule not in rules:
                        raise InputError(f"{path}: net {name} names an unknown rule {net.rule}")
                elif routing:
                    layer, last = words[i + 2], None
                    i += 1
                i += 2
            elif not routing:
                i += 1
            elif word == "NEW":
                layer, last = words[i + 1], None
                i += 2
            elif layer not in widths:
                raise InputError(f"{path}: net {name} routes on {layer}, which is no routing layer of the LEF")
            elif word == "(":
                close = words.index(")", i)
                point = words[i + 1:close]
                if len(point) not in (2, 3):
                    raise InputError(f"{path}: net {name} has a bad point ( {' '.join(point)} )")
                x = last[0] if point[0] == "*" else float(point[0])
                y = last[1] if point[1] == "*" else float(point[1])
                if last is not None:
                    net.length[layer] = net.length.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                i = close + 1
            elif word == "TAPER":
                i += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                i += 2
            elif word in ("RECT", "VIRTUAL"):
                i = words.index(")", i) + 1
            elif word in vias:
                cut, count = vias[word]
                if cut not in cuts:
                    raise InputError(f"{path}: via {word} has no cut layer of the LEF")
                net.vias[cut] = net.vias.get(cut, 0) + 1
                net.cut_share[cut] = net.cut_share.get(cut, 0.0) + 1.0 / count
                i += 2 if i + 1 < len(words) and words[i + 1] in ORIENTS else 1
            else:
                raise InputError(f"{path}: net {name} has '{word}' in its routing, which is no point, via or keyword")
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets, rules


# PLATFORM VALUES
def read_platform(path):
    layers = {}
    vias = {}
    wires = {}
    with open(path) as platform:
        for line in platform:
            line = line.split("#")[0]
            found = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
            if found:
                kind, name, rest = found.groups()
                values = {key: float(value) for key, value in re.findall(r"-(capacitance|resistance)\s+(" + NUMBER + ")", rest)}
                if kind == "layer":
                    layers[name] = (values["capacitance"], values["resistance"])
                else:
                    vias[name] = values["resistance"]
            found = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-layer\s+(\S+)", line)
            if found:
                wires[found.group(1)] = found.group(2)
    if not layers or not wires:
        raise InputError(f"{path}: no set_layer_rc -layer or set_wire_rc lines")
    return layers, vias, wires


# FIT
def fit(matrix, target):
    values, _, rank, _ = np.linalg.lstsq(matrix, target, rcond=None)
    if rank < matrix.shape[1]:
        raise InputError("the fit is singular: some layer or cut appears on no fitted net")
    residual = matrix @ values - target
    freedom = max(len(target) - len(values), 1)
    errors = np.sqrt(np.diag(np.linalg.pinv(matrix.T @ matrix)) * (residual @ residual) / freedom)
    return values, errors


def spread(ratio):
    return np.percentile(ratio, 5), np.median(ratio), np.percentile(ratio, 95)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the vias' cut layers and wire widths")
    parser.add_argument("--spef", nargs="+", required=True, metavar="[CORNER=]FILE",
                        help="sign-off SPEF for each timing corner; one without a corner gives values for all corners")
    parser.add_argument("--platform", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--output", required=True, help="Tcl file of set_layer_rc and set_wire_rc commands")
    parser.add_argument("--max-missing", type=float, default=0.005,
                        help="largest share of routed nets missing from either file (default 0.005)")
    parser.add_argument("--min-cap", type=float, default=2.0,
                        help="fF; lighter nets, mostly pin stubs, stay out of the capacitance fit and its spread")
    parser.add_argument("--cap-spread", type=float, nargs=2, default=(0.75, 1.33), metavar=("LOW", "HIGH"),
                        help="bounds of the 5th and 95th percentile of fitted over SPEF capacitance")
    parser.add_argument("--res-spread", type=float, nargs=2, default=(0.95, 1.05), metavar=("LOW", "HIGH"),
                        help="the same for resistance")
    parser.add_argument("--median-tolerance", type=float, default=0.05, help="largest distance of either median from 1")
    parser.add_argument("--min-share", type=float, default=0.01,
                        help="least share of the routed length that a layer needs to be fitted")
    parser.add_argument("--min-vias", type=int, default=1000, help="least number of vias that a cut layer needs to be fitted")
    parser.add_argument("--one-set", metavar="CORNER",
                        help="write only this corner's values, without -corner, so that they serve every corner")
    parser.add_argument("--table", help="also write each net's lengths, vias and SPEF figures to this file")
    args = parser.parse_args()

    corners = {}
    for item in args.spef:
        corner, _, path = item.rpartition("=")
        corners[corner] = path
    if "" in corners and len(corners) > 1:
        parser.error("give every SPEF a corner, or give one SPEF without")
    if args.one_set is not None and args.one_set not in corners:
        parser.error(f"--one-set names {args.one_set}, which no --spef gives")

    try:
        widths, cuts, lef_vias = read_lef(args.lef)
        nets, rules = read_def(args.design, widths, cuts, lef_vias)
        platform_layers, platform_vias, wires = read_platform(args.platform)
        extractions = {corner: read_spef(path) for corner, path in corners.items()}
    except (InputError, SpefError, OSError, UnicodeDecodeError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL calibrate: {error}")
        sys.exit(1)

    # NETS ON BOTH SIDES
    routed = {name: net for name, net in nets.items() if net.use in SIGNAL_USES and net.length}
    print(f"DEF {args.design}: {len(nets)} nets, {len(routed)} routed signal and clock nets, "
          f"{sum(net.rule is not None for net in routed.values())} of them under a non-default rule")
    failures = []
    for corner, spef in extractions.items():
        no_spef = [name for name in routed if name not in spef]
        no_def = [name for name in spef if name not in nets]
        print(f"SPEF {corners[corner]}: {len(spef)} nets, {len(no_spef)} routed nets missing from it, "
              f"{len(no_def)} of its nets missing from the DEF")
        for missing, side in ((no_spef, "the SPEF"), (no_def, "the DEF")):
            if len(missing) > args.max_missing * len(routed):
                failures.append(f"{len(missing)} nets are missing from {side} of corner {corner or 'all'}, "
                                f"more than {args.max_missing:.1%} of {len(routed)}, such as {missing[0]}")
    if failures:
        for failure in failures:
            print(f"FAIL calibrate: {failure}")
        sys.exit(1)

    # LAYERS AND CUTS TO FIT
    total = {layer: sum(net.length.get(layer, 0.0) for net in routed.values()) for layer in widths}
    via_total = {cut: sum(net.vias.get(cut, 0) for net in routed.values()) for cut in cuts}
    layers = [layer for layer in widths if total[layer] >= args.min_share * sum(total.values())]
    fitted_cuts = [cut for cut in cuts if via_total[cut] >= args.min_vias]
    print("routed length (mm): " + ", ".join(f"{layer} {total[layer] / 1e3:.1f}" for layer in widths))
    print("vias: " + ", ".join(f"{cut} {via_total[cut]}" for cut in cuts))

    # Capacitance goes by length alone, because the estimate puts none on vias. Wires under a
    # wider rule count at the default width for resistance, as the estimate takes them
    names = sorted(name for name in routed if all(name in spef for spef in extractions.values()))
    lengths = np.array([[routed[name].length.get(layer, 0.0) for layer in layers] for name in names])
    res_lengths = lengths.copy()
    for row, name in enumerate(names):
        rule = rules.get(routed[name].rule, {})
        for column, layer in enumerate(layers):
            if rule.get(layer):
                res_lengths[row, column] *= widths[layer] / rule[layer]
    shares = np.array([[routed[name].cut_share.get(cut, 0.0) for cut in fitted_cuts] for name in names])
    default_rule = np.array([routed[name].rule is None for name in names])
    clock = np.array([routed[name].use == "CLOCK" for name in names])

    # FIT BY CORNER
    output = []
    for corner, spef in extractions.items():
        caps = np.array([spef[name].total for name in names])
        resistances = np.array([spef[name].res for name in names])

        # Nets under a wider rule stay out of the fit, because their wider spacing cuts the coupling
        used = default_rule & (caps >= args.min_cap)
        cap_values, cap_errors = fit(lengths[used], caps[used])
        cap_ratio = lengths @ cap_values / np.where(caps > 0, caps, np.nan)
        res_used = default_rule & (resistances > 0)
        res_matrix = np.hstack([res_lengths, shares])
        res_values, res_errors = fit(res_matrix[res_used], resistances[res_used])
        res_ratio = res_matrix @ res_values / np.where(resistances > 0, resistances, np.nan)

        # PRINTED FIT
        print(f"\ncorner {corner or 'all'}, {corners[corner]}: capacitance over {used.sum()} nets of {args.min_cap:g} fF "
              f"and more, resistance over {res_used.sum()} nets")
        print(f"{'layer':6} {'C fitted':>11} {'C platform':>11} {'ratio':>6} {'error':>6}   "
              f"{'R fitted':>11} {'R platform':>11} {'ratio':>6} {'error':>6}")
        layer_values = {}
        for column, layer in enumerate(layers):
            cap, res = cap_values[column] * 1e-3, res_values[column] * 1e-3
            old_cap, old_res = platform_layers.get(layer, (np.nan, np.nan))
            layer_values[layer] = (cap, res)
            print(f"{layer:6} {cap:11.4e} {old_cap:11.4e} {cap / old_cap:6.3f} {cap_errors[column] / cap_values[column]:6.2%}   "
                  f"{res:11.4e} {old_res:11.4e} {res / old_res:6.3f} {res_errors[column] / res_values[column]:6.2%}")
        for layer in platform_layers:
            if layer not in layer_values:
                print(f"{layer:6} not fitted ({total.get(layer, 0.0) / 1e3:.1f} mm routed), platform value kept")
        via_values = {}
        for column, cut in enumerate(fitted_cuts, len(layers)):
            value, error = res_values[column] * 1e-3, res_errors[column] * 1e-3
            old = platform_vias.get(cut, np.nan)
            if value > 0 and error < 0.1 * value:
                via_values[cut] = value
                verdict = "fitted"
            else:
                verdict = "platform value kept"
            print(f"{cut:6} via {value:11.4e} +- {error:.1e}, platform {old:11.4e}, {verdict}")
        for cut in cuts:
            if cut not in fitted_cuts:
                print(f"{cut:6} via not fitted ({via_total[cut]} vias), platform value kept")
        print("units: pF/um and kohm/um, kohm per via; error is the standard error of the fitted value")

        low, middle, high = spread(cap_ratio[used])
        total_ratio = (lengths[used] @ cap_values).sum() / caps[used].sum()
        print(f"capacitance, fitted over SPEF: median {middle:.3f}, 5th percentile {low:.3f}, 95th {high:.3f}, "
              f"sum {total_ratio:.3f}")
        for label, group in (("signal nets", ~clock & default_rule), ("clock nets, default rule", clock & default_rule),
                             ("nets under a wider rule", ~default_rule)):
            group = group & (caps >= args.min_cap)
            if group.any():
                group_low, group_middle, group_high = spread(cap_ratio[group])
                print(f"  {label:24} {group.sum():6d} nets: median {group_middle:.3f}, 5th {group_low:.3f}, 95th {group_high:.3f}")
        res_low, res_middle, res_high = spread(res_ratio[res_used])
        print(f"resistance, fitted over SPEF: median {res_middle:.3f}, 5th percentile {res_low:.3f}, 95th {res_high:.3f}")

        # BOUNDS
        where = f"corner {corner or 'all'}"
        for quantity, (low_value, middle_value, high_value), (low_bound, high_bound) in (
                ("capacitance", (low, middle, high), args.cap_spread),
                ("resistance", (res_low, res_middle, res_high), args.res_spread)):
            if low_value < low_bound or high_value > high_bound:
                failures.append(f"{where}: {quantity} spread {low_value:.3f} to {high_value:.3f} "
                                f"is beyond {low_bound:g} to {high_bound:g}")
            if abs(middle_value - 1) > args.median_tolerance:
                failures.append(f"{where}: {quantity} median {middle_value:.3f} is off 1 by more than {args.median_tolerance:g}")
        for layer, (cap, res) in layer_values.items():
            if not (cap > 0 and res > 0):
                failures.append(f"{where}: {layer} fits to {cap:.3e} pF/um and {res:.3e} kohm/um")

        # COMMANDS
        if args.one_set is not None and corner != args.one_set:
            continue
        option = f" -corner {corner}" if corner and args.one_set is None else ""
        output.append(f"\n# {corner.upper() if option else 'ALL CORNERS'}")
        for layer, (cap, res) in platform_layers.items():
            if layer in layer_values:
                cap, res = layer_values[layer]
            output.append(f"set_layer_rc{option} -layer {layer} -capacitance {cap:.5e} -resistance {res:.5e}")
        for cut in cuts:
            value = via_values.get(cut, platform_vias.get(cut))
            if value is not None:
                output.append(f"set_layer_rc{option} -via {cut} -resistance {value:.5e}")
        for kind, layer in wires.items():
            output.append(f"set_wire_rc{option} -{kind} -layer {layer}")

    if args.table:
        with open(args.table, "w") as table:
            columns = [f"length_{layer}" for layer in layers] + [f"vias_{cut}" for cut in fitted_cuts]
            table.write(" ".join(["net", "use", "rule"] + columns + [f"{kind}_{corner or 'all'}" for corner in corners
                                                                    for kind in ("cap", "res")]) + "\n")
            for row, name in enumerate(names):
                net = routed[name]
                figures = [f"{extractions[corner][name].total:.4f} {extractions[corner][name].res:.3f}" for corner in corners]
                table.write(f"{name} {net.use} {net.rule or '-'} " + " ".join(f"{value:.3f}" for value in lengths[row]) + " "
                            + " ".join(f"{net.vias.get(cut, 0)}" for cut in fitted_cuts) + " " + " ".join(figures) + "\n")

    if failures:
        for failure in failures:
            print(f"FAIL calibrate: {failure}")
        sys.exit(1)

    written = [args.one_set] if args.one_set is not None else list(corners)
    spef_list = ", ".join(f"{corners[corner]} ({corner})" if corner else corners[corner] for corner in written)
    with open(args.output, "w") as tcl:
        tcl.write(f"# Generated by scripts/calibrate_layer_rc.py from {args.design} and {spef_list}\n")
        if args.one_set:
            tcl.write(f"# One set, the {args.one_set} corner's, serves every corner. Once any corner's values differ from the\n"
                      "# technology's, the layout tool estimates global routes from gcell centres, which adds a few fF\n"
                      "# to every short net\n")
        tcl.write("# pF/um and kohm/um, kohm per via\n")
        tcl.write("\n".join(output) + "\n")
    print(f"\nPASS calibrate: {args.output} written")


if __name__ == "__main__":
    main()

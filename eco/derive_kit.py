#!/usr/bin/env python3
"""Write the kit update as a derived copy of the installed sky130hd kit."""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

# KIT UPDATE
CELL_PREFIX = "sky130_fd_sc_hd__"
BANNED_CELLS = ("clkbuf_1", "clkinv_1", "dlygate4sd1_1", "a2111oi_0", "o2111ai_1")
CAP_FACTORS = {
    "met1": 1.12,
    "met2": 1.12,
    "met3": 1.12,
    "met4": 1.08,
    "met5": 1.08,
}

# SOURCES
LIBERTY_CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
RULES_CORNERS = ("max", "nom", "min")

# The extraction rules number their layers from li1 upwards as Metal 1 to Metal 6
RULES_LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")
RULES_KINDS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
RULES_HEADER = ("Extraction Rules for OpenRCX", "DIAGMODEL ", "LayerCount ", "DensityRate ", "DensityModel ")

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class KitError(Exception):
    pass


def banned_names():
    return [CELL_PREFIX + cell for cell in BANNED_CELLS]


def scale_number(text, factor, keep_exponent):
    """Scale a number given as text, with ten significant digits so that no rounding is added."""
    match = re.fullmatch(r"([-+]?(?:\d+\.?\d*|\.\d+))([eE][-+]?\d+)?", text)
    if not match:
        raise KitError(f"not a number: {text!r}")
    if keep_exponent and match.group(2):
        return "%.10g%s" % (float(match.group(1)) * factor, match.group(2))
    return "%.10g" % (float(text) * factor)


# TECHNOLOGY LEF
def scale_tlef(text, factors):
    lines = text.split("\n")
    layer = None
    scaled = {name: [] for name in factors}

    for index, line in enumerate(lines):
        start = re.fullmatch(r"\s*LAYER\s+(\S+)\s*", line)
        if start:
            layer = start.group(1)
            continue
        if layer and re.fullmatch(r"\s*END\s+" + re.escape(layer) + r"\s*", line):
            layer = None
            continue
        if layer not in factors:
            continue

        value = re.fullmatch(r"(\s*(?:EDGECAPACITANCE|CAPACITANCE\s+CPERSQDIST)\s+)(" + NUMBER + r")(\s*;.*)", line)
        if value:
            number = scale_number(value.group(2), factors[layer], keep_exponent=True)
            lines[index] = value.group(1) + number + value.group(3)
            scaled[layer].append(line.split()[0])
        elif "CAPACITANCE" in line:
            raise KitError(f"technology LEF line {index + 1}: capacitance in a form not handled: {line.strip()}")

    for name, keywords in scaled.items():
        if sorted(keywords) != ["CAPACITANCE", "EDGECAPACITANCE"]:
            raise KitError(f"technology LEF layer {name}: expected one EDGECAPACITANCE and one CPERSQDIST, found {keywords}")
    return "\n".join(lines)


# EXTRACTION RULES
def scale_rules(text, factors):
    """Scale the coupling and fringe columns of every capacitance table.

    RESOVER tables are kept as they are, because their first two columns are
    the wire width and spacing of the resistance table, not capacitance.
    """
    lines = text.split("\n")
    metal_factor = 1.0
    kind = None
    rows_expected = None
    rows_seen = 0
    started = False

    for index, line in enumerate(lines):
        where = f"extraction rules line {index + 1}"
        fields = line.split()

        # Table rows
        if rows_expected is not None:
            if fields[:2] == ["END", "DIST"]:
                if rows_seen != rows_expected:
                    raise KitError(f"{where}: table holds {rows_seen} rows, its header says {rows_expected}")
                rows_expected = None
                continue
            if len(fields) != 4 or not all(re.fullmatch(NUMBER, field) for field in fields):
                raise KitError(f"{where}: expected 4 numbers in a table row, found {line!r}")
            rows_seen += 1
            if kind == "RESOVER" or metal_factor == 1.0:
                continue
            parts = re.split(r"(\s+)", line)
            numbers = [position for position, part in enumerate(parts) if part and not part.isspace()]
            for column in (1, 2):
                position = numbers[column]
                parts[position] = scale_number(parts[position], metal_factor, keep_exponent=False)
            lines[index] = "".join(parts)
            continue

        # Headers and table openings
        if not fields:
            continue
        if fields[0] == "Metal":
            if len(fields) < 3 or not fields[1].isdigit() or fields[2] not in RULES_KINDS:
                raise KitError(f"{where}: unexpected layer header {line!r}")
            number = int(fields[1])
            if not 1 <= number <= len(RULES_LAYERS):
                raise KitError(f"{where}: Metal {number} is beyond the {len(RULES_LAYERS)} layers of the kit")
            metal_factor = factors.get(RULES_LAYERS[number - 1], 1.0)
            kind = fields[2]
            started = True
        elif fields[:2] == ["DIST", "count"]:
            if kind is None or len(fields) != 5 or not fields[2].isdigit():
                raise KitError(f"{where}: unexpected table opening {line!r}")
            rows_expected = int(fields[2])
            rows_seen = 0
        elif fields[:2] == ["WIDTH", "Table"] and started:
            continue
        elif fields[:2] == ["END", "DensityModel"] and started:
            continue
        elif not started and line.startswith(RULES_HEADER):
            if fields[0] == "LayerCount" and fields[1:] != [str(len(RULES_LAYERS))]:
                raise KitError(f"{where}: {line!r}, expected {len(RULES_LAYERS)} layers from li1 to met5")
        else:
            raise KitError(f"{where}: unexpected line {line!r}")

    if rows_expected is not None:
        raise KitError("extraction rules end inside a table")
    if not started:
        raise KitError("extraction rules hold no layer table")
    return "\n".join(lines)


# ROUTING ESTIMATE RC
def scale_setrc(text, factors):
    lines = text.split("\n")
    seen = []

    for index, line in enumerate(lines):
        match = re.fullmatch(r"(\s*set_layer_rc\s+-layer\s+(\S+)\s.*?-capacitance\s+)(" + NUMBER + r")(.*)", line)
        if not match or match.group(2) not in factors:
            continue
        number = scale_number(match.group(3), factors[match.group(2)], keep_exponent=True)
        lines[index] = match.group(1) + number + match.group(4)
        seen.append(match.group(2))

    if sorted(seen) != sorted(factors):
        raise KitError(f"layer RC script: expected one capacitance per layer of {sorted(factors)}, found {seen}")
    return "\n".join(lines)


# CELL REMOVAL
def drop_blocks(lines, spans):
    """Drop each span of lines and one blank line after it."""
    drop = set()
    for first, last in spans:
        drop.update(range(first, last + 1))
        if last + 1 < len(lines) and not lines[last + 1].strip():
            drop.add(last + 1)
    return [line for index, line in enumerate(lines) if index not in drop]


def remove_lef_macros(text, names):
    lines = text.split("\n")
    spans = []

    for name in names:
        starts = [index for index, line in enumerate(lines) if re.fullmatch(r"MACRO\s+" + re.escape(name) + r"\s*", line)]
        if len(starts) != 1:
            raise KitError(f"cell LEF: expected one MACRO {name}, found {len(starts)}")
        end = re.compile(r"END\s+" + re.escape(name) + r"\s*")
        last = next((index for index in range(starts[0], len(lines)) if end.fullmatch(lines[index])), None)
        if last is None:
            raise KitError(f"cell LEF: MACRO {name} has no END line")
        spans.append((starts[0], last))

    return "\n".join(drop_blocks(lines, spans))


def brace_depth_change(line):
    # Braces inside strings and one-line comments do not open or close groups
    line = re.sub(r'"[^"]*"', "", line)
    line = re.sub(r"/\*.*?\*/", "", line)
    return line.count("{") - line.count("}")


def remove_liberty_cells(text, names):
    lines = text.split("\n")
    spans = []

    for name in names:
        header = re.compile(r'\s*cell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{.*')
        starts = [index for index, line in enumerate(lines) if header.fullmatch(line)]
        if len(starts) != 1:
            raise KitError(f"Liberty: expected one cell {name}, found {len(starts)}")
        depth = 0
        last = None
        for index in range(starts[0], len(lines)):
            depth += brace_depth_change(lines[index])
            if depth == 0:
                last = index
                break
        if last is None:
            raise KitError(f"Liberty: the group of cell {name} is never closed")
        spans.append((starts[0], last))

    return "\n".join(drop_blocks(lines, spans))


# INPUTS
def kit_sources():
    missing = [name for name in ("PDK_ROOT", "FLOW_HOME") if not os.environ.get(name)]
    if missing:
        raise KitError(f"{' and '.join(missing)} not set in the environment")
    pdk = Path(os.environ["PDK_ROOT"]) / "sky130A"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "sky130hd"

    sources = {
        "sky130_fd_sc_hd.tlef": (platform / "lef" / "sky130_fd_sc_hd.tlef", scale_tlef, CAP_FACTORS),
        "sky130_fd_sc_hd_merged.lef": (platform / "lef" / "sky130_fd_sc_hd_merged.lef", remove_lef_macros, banned_names()),
    }
    for corner in LIBERTY_CORNERS:
        name = f"sky130_fd_sc_hd__{corner}.lib"
        sources[name] = (pdk / "libs.ref" / "sky130_fd_sc_hd" / "lib" / name, remove_liberty_cells, banned_names())
    for corner in RULES_CORNERS:
        name = f"rules.openrcx.sky130A.{corner}.calibre"
        sources[name] = (pdk / "libs.tech" / "openlane" / name, scale_rules, CAP_FACTORS)
    sources["setRC.tcl"] = (platform / "setRC.tcl", scale_setrc, CAP_FACTORS)

    absent = [str(path) for path, _, _ in sources.values() if not path.is_file()]
    if absent:
        raise KitError("missing kit file " + ", ".join(absent))
    return sources


def derive(out_dir):
    sources = kit_sources()

    # Everything is derived before anything is written, so a fault leaves no partial kit
    outputs = {}
    for name, (path, transform, argument) in sources.items():
        data = path.read_bytes()
        try:
            text = data.decode("ascii")
        except UnicodeDecodeError as error:
            raise KitError(f"{path}: not plain ASCII ({error})") from None
        try:
            derived = transform(text, argument)
        except KitError as error:
            raise KitError(f"{path}: {error}") from None
        outputs[name] = (path, hashlib.sha256(data).hexdigest(), derived.encode("ascii"))

    out_dir.mkdir(parents=True, exist_ok=True)
    manifest = ["Kit update derived from the installed kit", "", "wire capacitance factors"]
    manifest += [f"  {layer} {factor}" for layer, factor in CAP_FACTORS.items()]
    manifest += ["", "banned cells"]
    manifest += [f"  {name}" for name in banned_names()]
    manifest += ["", "outputs (name, sha256, source, source sha256)"]
    for name, (path, source_sum, data) in outputs.items():
        temporary = out_dir / (name + ".tmp")
        temporary.write_bytes(data)
        temporary.replace(out_dir / name)
        manifest.append(f"  {name} {hashlib.sha256(data).hexdigest()} {path} {source_sum}")
    (out_dir / "derived.txt").write_text("\n".join(manifest) + "\n")
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Write the updated sky130hd kit files into a folder.")
    parser.add_argument("--out", required=True, type=Path, help="folder for the derived kit")
    arguments = parser.parse_args()

    try:
        outputs = derive(arguments.out)
    except (KitError, OSError) as error:
        print(f"derive_kit: error: {error}", file=sys.stderr)
        return 1
    print(f"derive_kit: wrote {len(outputs)} kit files and derived.txt to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

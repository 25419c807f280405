#!/usr/bin/env python3
"""Hold an ECO layout to the bounds of the kit update against the frozen layout."""

import argparse
import re
import sys
from pathlib import Path

BANNED_REPLACEMENTS = {
    "sky130_fd_sc_hd__clkbuf_1": "sky130_fd_sc_hd__clkbuf_2",
    "sky130_fd_sc_hd__clkinv_1": "sky130_fd_sc_hd__clkinv_2",
    "sky130_fd_sc_hd__dlygate4sd1_1": "sky130_fd_sc_hd__dlygate4sd2_1",
    "sky130_fd_sc_hd__a2111oi_0": "sky130_fd_sc_hd__a2111oi_1",
    "sky130_fd_sc_hd__o2111ai_1": "sky130_fd_sc_hd__o2111ai_2",
}
CHANGE_LIMIT_PCT = 8.0
MACRO_PREFIX = "sky130_sram_"

# Fill and decap cells are laid afresh after every edit, and taps never move, so neither is
# counted, which keeps the share of changed cells on the safe side
FILL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_\d+$")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;\s*$")


class DefError(Exception):
    pass


def sections(path):
    """The DEF's die, components, pins and special nets, the last two as their text."""
    die = None
    components = {}
    pins = []
    special = []
    expected = {}
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("DIEAREA"):
                    die = line.strip()
                    continue
                match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS)\s+(\d+)\s*;", line)
                if match:
                    section = match.group(1)
                    expected[section] = int(match.group(2))
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    raise DefError(f"{path}:{number}: component line not understood: {line.strip()}")
                name, master, status, x, y, orient = match.groups()
                components[name] = (master, status, int(x), int(y), orient)
            elif section == "PINS":
                pins.append(line)
            else:
                special.append(line)
    if die is None:
        raise DefError(f"{path}: no DIEAREA")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if name not in expected:
            raise DefError(f"{path}: no {name} section")
    if len(components) != expected["COMPONENTS"]:
        raise DefError(f"{path}: {len(components)} components read, the header gives {expected['COMPONENTS']}")
    return die, components, "".join(pins), "".join(special)


def compare(start_path, eco_path, banned_cells_lef):
    failures = []
    start_die, start, start_pins, start_grid = sections(start_path)
    eco_die, eco, eco_pins, eco_grid = sections(eco_path)

    def verdict(ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            failures.append(item)

    # OUTLINE, PINS AND GRID
    verdict(start_die == eco_die, "outline", eco_die if start_die == eco_die else f"{start_die} became {eco_die}")
    verdict(start_pins == eco_pins, "pins", "every pin shape and place as in the frozen layout"
            if start_pins == eco_pins else "the PINS section differs")
    verdict(start_grid == eco_grid, "grid", "every special net wire as in the frozen layout"
            if start_grid == eco_grid else "the SPECIALNETS section differs")

    # SRAMS
    macros = sorted(name for name, entry in start.items() if entry[0].startswith(MACRO_PREFIX))
    moved = [name for name in macros if eco.get(name) != start[name]]
    eco_macros = sorted(name for name, entry in eco.items() if entry[0].startswith(MACRO_PREFIX))
    verdict(bool(macros) and not moved and eco_macros == macros, "srams",
            f"{len(macros)} SRAMs in place" if macros and not moved and eco_macros == macros
            else f"{len(macros)} SRAMs in the frozen layout, {len(eco_macros)} in the ECO, changed: {', '.join(moved) or 'none'}")

    # BANNED CELLS
    left = sorted({entry[0] for entry in eco.values() if entry[0] in BANNED_REPLACEMENTS})
    verdict(not left, "banned", "no instance of a banned cell" if not left else "still used: " + ", ".join(left))
    missing = [cell for cell in BANNED_REPLACEMENTS if re.search(rf"^MACRO {cell}\s*$", banned_cells_lef, re.M)]
    verdict(not missing, "kit", "the updated cell LEF holds none of the banned cells" if not missing
            else "the updated cell LEF still holds " + ", ".join(missing))

    # CHANGED CELLS
    cells = {name: entry for name, entry in start.items() if not entry[0].startswith(MACRO_PREFIX) and not FILL.match(entry[0])}
    eco_cells = {name: entry for name, entry in eco.items() if not entry[0].startswith(MACRO_PREFIX) and not FILL.match(entry[0])}
    added = [name for name in eco_cells if name not in cells]
    removed = [name for name in cells if name not in eco_cells]
    replaced = resized = moved_cells = 0
    for name, entry in cells.items():
        if name not in eco_cells:
            continue
        after = eco_cells[name]
        if entry[0] != after[0]:
            # A replacement that the legaliser moved for its new width still counts as one
            if BANNED_REPLACEMENTS.get(entry[0]) == after[0]:
                replaced += 1
            else:
                resized += 1
        elif entry[2:] != after[2:]:
            moved_cells += 1
    changed = len(added) + len(removed) + resized + moved_cells
    share = 100.0 * changed / len(cells) if cells else 100.0
    print(f"  standard cells {len(cells)}, added {len(added)}, removed {len(removed)}, resized {resized}, "
          f"moved {moved_cells}, banned cells replaced {replaced}")
    verdict(bool(cells) and share <= CHANGE_LIMIT_PCT, "changes",
            f"{share:.2f}% of the frozen layout's standard cells changed besides banned cells, limit {CHANGE_LIMIT_PCT:g}%")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--kit", required=True, help="folder of the updated kit")
    args = parser.parse_args()
    try:
        lef = Path(args.kit, "sky130_fd_sc_hd_merged.lef").read_text()
        failures = compare(args.start, args.eco, lef)
    except (OSError, DefError) as error:
        print(f"FAIL eco bounds: {error}")
        return 1
    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

import re


class LayoutError(Exception):
    pass


def read_lef(paths):
    """Area and class of every macro, and the height of every site, in the LEF files."""
    macros, sites = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+(?: [A-Z]+)?)\s*;", match.group(2), re.M)
            if not size or not kind:
                raise LayoutError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            macros[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = float(size.group(2))
    if not macros:
        raise LayoutError(f"no macros in {' '.join(paths)}")
    return macros, sites


def read_def(path, sites):
    """Core box from the rows, and each component's master and placement status."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise LayoutError(f"{path}: no UNITS DISTANCE")
    scale = float(units.group(1))

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise LayoutError(f"{path}: no ROW statements, so no core")
    if rows[0][0] not in sites:
        raise LayoutError(f"{path}: the LEFs give no size for the row site {rows[0][0]}")
    height = sites[rows[0][0]] * scale
    x1 = min(int(x) for _, x, _, _, _, _, _ in rows)
    y1 = min(int(y) for _, _, y, _, _, _, _ in rows)
    x2 = max(int(x) + int(across) * int(step_x) for _, x, _, across, _, step_x, _ in rows)
    y2 = max(int(y) + (int(up) - 1) * int(step_y) + height for _, _, y, _, up, _, step_y in rows)
    core = (x1 / scale, y1 / scale, x2 / scale, y2 / scale)

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise LayoutError(f"{path}: no COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise LayoutError(f"{path}: cannot read the component entry '{entry[:80]}'")
        status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)", match.group(3))
        components[match.group(1)] = (match.group(2), status.group(1) if status else "UNPLACED")
    if len(components) != int(section.group(1)):
        raise LayoutError(f"{path}: {len(components)} components read, the section declares {section.group(1)}")
    return core, components


def kind_of(master, macros):
    """Sorts a master into sram, tap, filler or cell."""
    if master not in macros:
        raise LayoutError(f"no LEF macro for {master}")
    kind = macros[master][1]
    if kind.startswith("BLOCK"):
        return "sram"
    if kind == "CORE WELLTAP":
        return "tap"
    if kind == "CORE SPACER" or re.search(r"__(decap|fill)_\d+$", master):
        return "filler"
    return "cell"

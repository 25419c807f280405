import hashlib
import importlib.util
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "eco" / "derive_kit.py"

# KIT UPDATE
FACTORS = {"met1": 1.12, "met2": 1.12, "met3": 1.12, "met4": 1.08, "met5": 1.08}
RULES_FACTORS = {2: 1.12, 3: 1.12, 4: 1.12, 5: 1.08, 6: 1.08}  # Metal 1 of the rules is li1
BANNED = [
    "sky130_fd_sc_hd__clkbuf_1",
    "sky130_fd_sc_hd__clkinv_1",
    "sky130_fd_sc_hd__dlygate4sd1_1",
    "sky130_fd_sc_hd__a2111oi_0",
    "sky130_fd_sc_hd__o2111ai_1",
]
TOLERANCE = 1e-6
LIBERTY_CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
RULES_CORNERS = ["max", "nom", "min"]


def kit_sources():
    missing = [name for name in ("PDK_ROOT", "FLOW_HOME") if not os.environ.get(name)]
    if missing:
        pytest.fail(f"{' and '.join(missing)} not set, so the installed kit cannot be found")
    pdk = Path(os.environ["PDK_ROOT"]) / "sky130A"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "sky130hd"
    sources = {
        "sky130_fd_sc_hd.tlef": platform / "lef" / "sky130_fd_sc_hd.tlef",
        "sky130_fd_sc_hd_merged.lef": platform / "lef" / "sky130_fd_sc_hd_merged.lef",
        "setRC.tcl": platform / "setRC.tcl",
    }
    for corner in LIBERTY_CORNERS:
        name = f"sky130_fd_sc_hd__{corner}.lib"
        sources[name] = pdk / "libs.ref" / "sky130_fd_sc_hd" / "lib" / name
    for corner in RULES_CORNERS:
        name = f"rules.openrcx.sky130A.{corner}.calibre"
        sources[name] = pdk / "libs.tech" / "openlane" / name
    absent = [str(path) for path in sources.values() if not path.is_file()]
    if absent:
        pytest.fail("missing kit file " + ", ".join(absent))
    return sources


def lines_of(path):
    return Path(path).read_text().split("\n")


# CHECKERS
def ratio_problem(where, before, after, factor):
    old = float(before)
    new = float(after)
    if old == 0.0:
        return None if new == 0.0 else f"{where}: {before} became {after}"
    ratio = new / old
    if abs(ratio / factor - 1.0) > TOLERANCE:
        return f"{where}: {before} became {after}, ratio {ratio:.9g} instead of {factor}"
    return None


def same_length_problem(source, derived):
    if len(source) != len(derived):
        return [f"{len(source)} lines in the source, {len(derived)} in the derived file"]
    return []


def tlef_problems(source_path, derived_path):
    source = lines_of(source_path)
    derived = lines_of(derived_path)
    problems = same_length_problem(source, derived)
    if problems:
        return problems
    cap_line = re.compile(r"(\s*(?:EDGECAPACITANCE|CAPACITANCE\s+CPERSQDIST)\s+)(\S+)(\s*;.*)")
    layer = None
    scaled = Counter()

    for number, (before, after) in enumerate(zip(source, derived), 1):
        start = re.fullmatch(r"LAYER\s+(\w+)\s*", before)
        if start:
            layer = start.group(1)
        elif layer and before.strip() == f"END {layer}":
            layer = None
        old = cap_line.fullmatch(before)
        if layer in FACTORS and old:
            new = cap_line.fullmatch(after)
            if not new or new.group(1) != old.group(1) or new.group(3) != old.group(3):
                problems.append(f"line {number}: {before.strip()!r} became {after.strip()!r}")
                continue
            problem = ratio_problem(f"line {number} ({layer})", old.group(2), new.group(2), FACTORS[layer])
            if problem:
                problems.append(problem)
            scaled[layer] += 1
        elif before != after:
            problems.append(f"line {number}: {before.strip()!r} changed to {after.strip()!r}")

    for layer in FACTORS:
        if scaled[layer] != 2:
            problems.append(f"layer {layer}: {scaled[layer]} capacitance values found, expected 2")
    return problems


def rules_problems(source_path, derived_path):
    source = lines_of(source_path)
    derived = lines_of(derived_path)
    problems = same_length_problem(source, derived)
    if problems:
        return problems
    metal = None
    kind = None
    in_table = False
    scaled_rows = Counter()

    for number, (before, after) in enumerate(zip(source, derived), 1):
        fields = before.split()
        if in_table and fields != ["END", "DIST"]:
            old = before.split()
            new = after.split()
            if len(old) != 4 or len(new) != 4:
                problems.append(f"line {number}: table row {before!r} became {after!r}")
                continue
            if (old[0], old[3]) != (new[0], new[3]):
                problems.append(f"line {number}: distance or resistance changed, {before!r} became {after!r}")
            # RESOVER rows hold width and spacing in their first columns, not capacitance
            factor = 1.0 if kind == "RESOVER" else RULES_FACTORS.get(metal, 1.0)
            if factor == 1.0:
                if before != after:
                    problems.append(f"line {number}: Metal {metal} {kind} row changed, {before!r} became {after!r}")
                continue
            for column in (1, 2):
                if not re.fullmatch(r"\d+(\.\d+)?(e[-+]\d+)?", new[column]):
                    problems.append(f"line {number}: {new[column]!r} is not written in the style of the source")
                problem = ratio_problem(f"line {number} (Metal {metal} {kind})", old[column], new[column], factor)
                if problem:
                    problems.append(problem)
            scaled_rows[metal] += 1
            continue

        if before != after:
            problems.append(f"line {number}: {before!r} changed to {after!r}")
        if fields[:1] == ["Metal"]:
            metal = int(fields[1])
            kind = fields[2]
        elif fields[:2] == ["DIST", "count"]:
            in_table = True
        elif fields[:2] == ["END", "DIST"]:
            in_table = False

    for metal in RULES_FACTORS:
        if not scaled_rows[metal]:
            problems.append(f"no capacitance row of Metal {metal} found")
    return problems


def setrc_problems(source_path, derived_path):
    source = lines_of(source_path)
    derived = lines_of(derived_path)
    problems = same_length_problem(source, derived)
    if problems:
        return problems
    layer_line = re.compile(r"(set_layer_rc -layer (\S+) .*-capacitance )(\S+)(.*)")
    scaled = Counter()

    for number, (before, after) in enumerate(zip(source, derived), 1):
        old = layer_line.fullmatch(before)
        if old and old.group(2) in FACTORS:
            new = layer_line.fullmatch(after)
            if not new or (new.group(1), new.group(4)) != (old.group(1), old.group(4)):
                problems.append(f"line {number}: {before!r} became {after!r}")
                continue
            problem = ratio_problem(f"line {number} ({old.group(2)})", old.group(3), new.group(3), FACTORS[old.group(2)])
            if problem:
                problems.append(problem)
            scaled[old.group(2)] += 1
        elif before != after:
            problems.append(f"line {number}: {before!r} changed to {after!r}")

    for layer in FACTORS:
        if scaled[layer] != 1:
            problems.append(f"layer {layer}: {scaled[layer]} capacitance values found, expected 1")
    return problems


def removed_runs(source, derived):
    """Runs of source lines that the derived file leaves out, or None if it is not a subsequence."""
    runs = []
    position = 0
    current = None
    for index, line in enumerate(source):
        if position < len(derived) and line == derived[position]:
            position += 1
            current = None
        elif current is None:
            current = [index, index]
            runs.append(current)
        else:
            current[1] = index
    if position != len(derived):
        return None
    return [source[first:last + 1] for first, last in runs]


def cell_problems(source_path, derived_path, header, closes):
    source = lines_of(source_path)
    derived = lines_of(derived_path)
    source_cells = [match.group(1) for line in source if (match := header.fullmatch(line))]
    derived_cells = [match.group(1) for line in derived if (match := header.fullmatch(line))]
    problems = []

    # Cells
    for name in BANNED:
        if name not in source_cells:
            problems.append(f"{name} is not in the source, so its removal cannot be checked")
    left_in = sorted(set(BANNED) & set(derived_cells))
    if left_in:
        problems.append(f"banned cells still present: {', '.join(left_in)}")
    expected = [name for name in source_cells if name not in BANNED]
    missing = sorted(set(expected) - set(derived_cells))
    if missing:
        problems.append(f"cells lost: {', '.join(missing)}")
    if len(derived_cells) != len(expected):
        problems.append(f"{len(derived_cells)} cells in the derived file, expected {len(expected)} of {len(source_cells)}")
    text = "\n".join(derived)
    mentioned = [name for name in BANNED if re.search(re.escape(name) + r"\b", text)]
    if mentioned:
        problems.append(f"banned names still mentioned: {', '.join(mentioned)}")

    # Everything else
    runs = removed_runs(source, derived)
    if runs is None:
        problems.append("the derived file holds lines that the source lacks, or in another order")
        return problems
    removed = []
    for run in runs:
        start = header.fullmatch(run[0])
        body = run[:-1] if len(run) > 1 and not run[-1].strip() else run
        if not start or start.group(1) not in BANNED or not closes(start.group(1), body):
            problems.append(f"removed lines are not one whole banned cell: {run[0].strip()!r} .. {run[-1].strip()!r}")
        else:
            removed.append(start.group(1))
    if sorted(removed) != sorted(BANNED):
        problems.append(f"removed cells {sorted(removed)}, expected {sorted(BANNED)}")
    return problems


def lef_problems(source_path, derived_path):
    header = re.compile(r"MACRO (\S+)\s*")

    def closes(name, body):
        return body[-1].strip() == f"END {name}"

    return cell_problems(source_path, derived_path, header, closes)


def liberty_problems(source_path, derived_path):
    header = re.compile(r'\s*cell \("([^"]+)"\) \{\s*')

    def closes(name, body):
        depth = 0
        for index, line in enumerate(body):
            depth += line.count("{") - line.count("}")
            if depth == 0:
                return index == len(body) - 1
        return False

    return cell_problems(source_path, derived_path, header, closes)


# FIXTURES
@pytest.fixture(scope="session")
def sources():
    return kit_sources()


@pytest.fixture(scope="session")
def derived(sources, tmp_path_factory):
    out = tmp_path_factory.mktemp("kit_update")
    result = subprocess.run([sys.executable, str(SCRIPT), "--out", str(out)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return out


@pytest.fixture(scope="session")
def derive_kit():
    spec = importlib.util.spec_from_file_location("derive_kit", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# DERIVED KIT
def test_technology_lef(sources, derived):
    name = "sky130_fd_sc_hd.tlef"
    assert tlef_problems(sources[name], derived / name) == []


@pytest.mark.parametrize("corner", RULES_CORNERS)
def test_extraction_rules(sources, derived, corner):
    name = f"rules.openrcx.sky130A.{corner}.calibre"
    assert rules_problems(sources[name], derived / name) == []


def test_layer_rc(sources, derived):
    assert setrc_problems(sources["setRC.tcl"], derived / "setRC.tcl") == []


def test_cell_lef(sources, derived):
    name = "sky130_fd_sc_hd_merged.lef"
    assert lef_problems(sources[name], derived / name) == []


@pytest.mark.parametrize("corner", LIBERTY_CORNERS)
def test_liberty(sources, derived, corner):
    name = f"sky130_fd_sc_hd__{corner}.lib"
    assert liberty_problems(sources[name], derived / name) == []


def test_manifest(sources, derived):
    manifest = (derived / "derived.txt").read_text()
    for name, path in sources.items():
        digest = hashlib.sha256((derived / name).read_bytes()).hexdigest()
        assert re.search(rf"^\s*{re.escape(name)} {digest} {re.escape(str(path))} ", manifest, re.M), name
    for name in BANNED:
        assert re.search(rf"^\s*{re.escape(name)}$", manifest, re.M), name
    for layer, factor in FACTORS.items():
        assert re.search(rf"^\s*{layer} {factor}$", manifest, re.M), layer


# WRONG DERIVATIONS
def test_rules_scaled_by_wrong_factor(sources, derive_kit, tmp_path):
    source = sources["rules.openrcx.sky130A.max.calibre"]
    wrong = tmp_path / "rules.calibre"
    wrong.write_text(derive_kit.scale_rules(source.read_text(), {layer: 1.10 for layer in FACTORS}))
    problems = rules_problems(source, wrong)
    assert any("instead of 1.12" in problem for problem in problems)
    assert any("instead of 1.08" in problem for problem in problems)


def test_rules_with_resistance_table_scaled(sources, derive_kit, tmp_path):
    source = sources["rules.openrcx.sky130A.nom.calibre"]
    lines = derive_kit.scale_rules(source.read_text(), FACTORS).split("\n")
    row = lines.index("Metal 2 RESOVER 0") + 3
    fields = lines[row].split()
    fields[1] = "%g" % (float(fields[1]) * 1.12)
    lines[row] = " ".join(fields)
    wrong = tmp_path / "rules.calibre"
    wrong.write_text("\n".join(lines))
    problems = rules_problems(source, wrong)
    assert len(problems) == 1 and "RESOVER row changed" in problems[0]


def test_technology_lef_with_li1_scaled(sources, derive_kit, tmp_path):
    source = sources["sky130_fd_sc_hd.tlef"]
    wrong = tmp_path / "wrong.tlef"
    wrong.write_text(derive_kit.scale_tlef(source.read_text(), {**FACTORS, "li1": 1.12}))
    problems = tlef_problems(source, wrong)
    assert len(problems) == 2 and all("EDGECAPACITANCE 40.697E-6" in problem or "CPERSQDIST 36.9866E-6" in problem for problem in problems)


def test_layer_rc_left_as_is(sources, tmp_path):
    wrong = tmp_path / "setRC.tcl"
    wrong.write_text(sources["setRC.tcl"].read_text())
    problems = setrc_problems(sources["setRC.tcl"], wrong)
    assert len(problems) == len(FACTORS)


def test_liberty_with_banned_cell_left_in(sources, derive_kit, tmp_path):
    source = sources["sky130_fd_sc_hd__ss_100C_1v60.lib"]
    wrong = tmp_path / "wrong.lib"
    wrong.write_text(derive_kit.remove_liberty_cells(source.read_text(), BANNED[1:]))
    problems = liberty_problems(source, wrong)
    assert any("still present: sky130_fd_sc_hd__clkbuf_1" in problem for problem in problems)


def test_cell_lef_with_wrong_cell_removed(sources, derive_kit, tmp_path):
    source = sources["sky130_fd_sc_hd_merged.lef"]
    wrong = tmp_path / "wrong.lef"
    names = ["sky130_fd_sc_hd__clkbuf_16"] + BANNED[1:]
    wrong.write_text(derive_kit.remove_lef_macros(source.read_text(), names))
    problems = lef_problems(source, wrong)
    assert any("cells lost: sky130_fd_sc_hd__clkbuf_16" in problem for problem in problems)
    assert any("still present: sky130_fd_sc_hd__clkbuf_1" in problem for problem in problems)


# SCRIPT FAULTS
def run_script(out, environment):
    return subprocess.run([sys.executable, str(SCRIPT), "--out", str(out)], capture_output=True, text=True, env=environment)


def test_script_needs_environment(tmp_path):
    environment = {key: value for key, value in os.environ.items() if key != "PDK_ROOT"}
    result = run_script(tmp_path / "out", environment)
    assert result.returncode == 1
    assert "PDK_ROOT not set" in result.stderr
    assert not (tmp_path / "out").exists()


def test_script_stops_on_missing_file(sources, tmp_path):
    environment = dict(os.environ, FLOW_HOME=str(tmp_path / "empty"))
    result = run_script(tmp_path / "out", environment)
    assert result.returncode == 1
    assert "missing kit file" in result.stderr and "sky130_fd_sc_hd.tlef" in result.stderr
    assert not (tmp_path / "out").exists()

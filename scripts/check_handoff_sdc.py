#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REFUSED = re.compile(r"\b(source|include|read_sdc|at_mean_arrival|mean_clock_arrival)\b")


def fail(message):
    print(f"FAIL handoff sdc: {message}")
    sys.exit(1)


def refusals(path):
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        code = line.split("#", 1)[0]
        match = REFUSED.search(code)
        if match:
            found.append(f"{path} line {number} calls {match.group(1)}: {line.strip()}")
    return found


def read_figures(path):
    figures = {}
    propagated = {}
    ended = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "worst" and len(fields) == 3:
                figures[("worst", fields[1])] = float(fields[2])
            elif fields[0] == "port" and len(fields) == 4:
                figures[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
            elif fields[0] == "propagated" and len(fields) == 3:
                propagated[fields[1]] = fields[2] == "1"
            elif fields[0] == "end" and len(fields) == 2:
                ended = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise RuntimeError(f"{path} line {number} not understood: {line}")
    ports = len({name for name, _ in figures if name != "worst"})
    if ended is None or ended != ports or ("worst", "setup") not in figures or ("worst", "hold") not in figures:
        raise RuntimeError(f"{path} is incomplete")
    return figures, propagated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, nargs="+", metavar="MODE=FILE", help="hand-off constraints by mode")
    parser.add_argument("--views", type=Path, help="hand-off folder with the netlist and each corner's SPEF")
    parser.add_argument("--design", default="dargaville_xc")
    parser.add_argument("--corners", nargs="+")
    parser.add_argument("--cell-lib", help="Liberty path of the cells, to which CORNER.lib is added")
    parser.add_argument("--sram-lib", type=Path)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"), help="folder of the mode constraints")
    parser.add_argument("--signoff", type=Path, help="sign-off report of the design, for comparison only")
    parser.add_argument("--timer", help="command that runs a timer session on a Tcl script")
    parser.add_argument("--work", type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds per session")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    # CONSTRAINT TEXT
    modes = {}
    for item in args.sdc:
        mode, _, file = item.partition("=")
        if not file:
            fail(f"--sdc takes MODE=FILE, not {item}")
        modes[mode] = file
    # A file name with {corner} stands for one file per corner
    files = {}
    for mode, file in modes.items():
        for corner in (args.corners or [""]) if "{corner}" in file else [""]:
            path = Path(file.format(corner=corner)) if corner else Path(file)
            if not path.is_file():
                fail(f"no hand-off constraints {path}")
            files[(mode, corner)] = path
    found = [entry for path in files.values() for entry in refusals(path)]
    if found:
        fail(f"{len(found)} lines reach for another file or the sign-off library; {found[0]}")
    print(f"text: {', '.join(str(path) for path in files.values())} source no file")

    # INPUTS
    for name in ("views", "corners", "cell_lib", "sram_lib", "timer", "work"):
        if not getattr(args, name):
            fail(f"--{name.replace('_', '-')} is needed for the timing sessions")
    sessions = []
    for mode in modes:
        for corner in args.corners:
            libs = [Path(f"{args.cell_lib}{corner}.lib"), args.sram_lib]
            netlist = args.views / f"{args.design}.v"
            spef = args.views / f"{args.design}_{corner}.spef"
            project = args.constraints / f"{mode}.sdc"
            for path in libs + [netlist, spef, project]:
                if not path.is_file():
                    fail(f"missing input {path}")
            handoff = files.get((mode, corner), files.get((mode, "")))
            for side, sdc in (("handoff", handoff), ("project", project)):
                sessions.append((mode, corner, side, sdc, libs, netlist, spef))
    report = None
    if args.signoff:
        if not args.signoff.is_file():
            fail(f"no sign-off report {args.signoff}")
        report = json.loads(args.signoff.read_text()).get("figures", {})
    args.work.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).with_name("handoff_sdc_timing.tcl").resolve()

    # TIMER SESSIONS
    # Hand-off sessions are sealed: the script refuses every file but the one SDC
    def run(session):
        mode, corner, side, sdc, libs, netlist, spef = session
        out = args.work / f"{mode}_{corner}_{side}.txt"
        log = args.work / f"{mode}_{corner}_{side}.log"
        out.unlink(missing_ok=True)
        environment = {
            "THREADS": str(args.threads), "DESIGN_TOP": args.design,
            "CHECK_LIBS": " ".join(str(path.resolve()) for path in libs),
            "CHECK_NETLIST": str(netlist.resolve()), "CHECK_SPEF": str(spef.resolve()),
            "CHECK_SDC": str(sdc.resolve()) if side == "handoff" else str(sdc),
            "CHECK_OUT": str(out.resolve()), "CHECK_SEALED": "1" if side == "handoff" else "0",
        }
        command = shlex.split(args.timer) + ["-threads", str(args.threads), str(script)]
        start = time.monotonic()
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
                                        env={**os.environ, **environment})
                status = result.returncode
            except subprocess.TimeoutExpired:
                status = "timed out"
        elapsed = time.monotonic() - start
        if status != 0 or not out.is_file():
            lines = log.read_text(errors="replace").splitlines()
            errors = [line for line in lines if line.startswith("Error") or "refused" in line]
            return session, None, f"exit {status}, {(errors or lines or ['no output'])[-1]}", elapsed
        try:
            return session, read_figures(out), None, elapsed
        except RuntimeError as error:
            return session, None, str(error), elapsed

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, sessions))
    figures = {}
    problems = []
    for (mode, corner, side, sdc, *_), result, problem, elapsed in results:
        print(f"session {args.label or args.design} {corner} {mode} {side}: {elapsed:.0f} s")
        if problem:
            problems.append(f"{corner} {mode} {side} ({sdc}): {problem}")
        else:
            figures[(mode, corner, side)] = result

    # COMPARISON
    tolerance = args.tolerance_ps / 1000.0
    for mode in modes:
        for corner in args.corners:
            if (mode, corner, "handoff") not in figures or (mode, corner, "project") not in figures:
                print(f"{args.label or args.design} {corner} {mode}: not timed")
                continue
            (handoff, handoff_clocks), (project, project_clocks) = (figures[(mode, corner, side)] for side in ("handoff", "project"))
            misses = []
            if set(handoff) != set(project):
                misses.append(f"{len(set(handoff) ^ set(project))} figures in one session only")
            for clock, propagated in project_clocks.items():
                if handoff_clocks.get(clock) != propagated:
                    misses.append(f"{clock} propagated {handoff_clocks.get(clock)} against {propagated}")
            largest, where = 0.0, "none"
            for key in set(handoff) & set(project):
                first, second = handoff[key], project[key]
                if (first is None) != (second is None):
                    misses.append(f"{' '.join(key)} constrained in one session only")
                    continue
                if first is None:
                    continue
                if abs(first - second) > largest:
                    largest, where = abs(first - second), " ".join(key)
            if largest > tolerance + 1e-9:
                misses.append(f"largest difference {largest * 1000:.3f} ps at {where}")
            constrained = sum(1 for key, value in project.items() if key[0] != "worst" and value is not None)
            line = (f"{args.label or args.design} {corner} {mode}: setup {handoff[('worst', 'setup')]:.6f} ns "
                    f"(project {project[('worst', 'setup')]:.6f}), hold {handoff[('worst', 'hold')]:.6f} ns "
                    f"(project {project[('worst', 'hold')]:.6f}), {constrained} port figures, "
                    f"largest difference {largest * 1000:.3f} ps at {where}")
            if report is not None:
                differences = []
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key not in report:
                        problems.append(f"sign-off report has no {key}")
                        continue
                    differences.append(f"{check} {(handoff[('worst', check)] - report[key]) * 1000:+.1f} ps")
                line += f"; against sign-off {', '.join(differences)}"
            print(line)
            if misses:
                problems.append(f"{corner} {mode}: {'; '.join(misses)}")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} problems, first: {problems[0]}")
    print("PASS handoff sdc")


if __name__ == "__main__":
    main()

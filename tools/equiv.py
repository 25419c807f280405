#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


def fail(message):
    print(f"FAIL equivalence: {message}")
    sys.exit(1)


def run(command, log_path, cwd=None, timeout=None):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except FileNotFoundError as error:
            fail(f"cannot start {command[0]}: {error}")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} still running after {timeout} s, see {log_path}")


# NETLIST COPY
# The chains' outputs are taken off the netlist's port list and kept as plain wires, so that the
# flops and buffers that drive them stay in the netlist
def remove_outputs(text, ports):
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    kept = ",\n    ".join(name for name in names if name not in ports)
    return text[:header.start(1)] + kept + text[header.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="working folder, emptied first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hints", help="the synthesis stages folder")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE, inputs held in the comparison")
    parser.add_argument("--remove-output", nargs="*", default=[], help="outputs that only the netlist drives")
    parser.add_argument("--physical", default=r"$^", help="cells that carry no logic, which may be dropped")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="time budget of the proof in seconds")
    args = parser.parse_args()

    # FOLDERS
    # eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
    # runs in the real folder with every input one folder below
    for path in [args.netlist] + args.rtl + args.lib:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if args.hints and not os.path.isdir(args.hints):
        fail(f"missing hints folder {args.hints}")
    work = os.path.realpath(args.out)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    with open(args.netlist) as handle:
        netlist = handle.read()
    physical = sum(1 for _ in re.finditer(rf"^\s*({args.physical})\s+\S+\s*\(", netlist, re.M))
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(remove_outputs(netlist, args.remove_output))

    libraries = []
    for lib in args.lib:
        shutil.copy(lib, inputs)
        libraries.append(f"in/{os.path.basename(lib)}")
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "hints"))

    # REFERENCE
    started = time.time()
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(work, "ref_findings.txt")]
    for lib in args.lib:
        command += ["--lib", lib]
    for port in args.remove_output:
        command += ["--remove-port", port]
    status = run(command + [os.path.abspath(path) for path in args.rtl], os.path.join(work, "ref.log"))
    if status != 0 or not os.path.isfile(os.path.join(inputs, "ref.v")):
        fail(f"gatesyn ref exited {status}, see {work}/ref.log")
    with open(os.path.join(work, "ref_findings.txt")) as handle:
        stops = [line.strip() for line in handle if line.startswith("stop")]
    if stops:
        fail(f"the reference was not written: {stops[0]}")

    # JOB
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        # register by register; the clock tree stage copies clock gates, and the copies are
        # taken to power up as their gate does
        "registers: paired",
        "cloned_gates: allow",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        # two clocks: the pulse rule would refuse the design, so glitches and crossings go unchecked
        "control_rule: off",
    ]
    if args.hold:
        job.append("constants: {" + ", ".join(item.replace("=", ": ") for item in args.hold) + "}")
    if args.hints:
        job.append("hints: ['in/hints']")
    job += [
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # PROOF
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "run.log"), cwd=work, timeout=args.wall + 600)
    seconds = time.time() - started
    try:
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"eqcheck exited {status} and left no report ({error}), see {work}/run.log")

    verdict = report.get("verdict", "?")
    print(f"equivalence: {verdict}, eqcheck exit {status}, {seconds:.0f} s in all, "
          f"{report.get('resources', {}).get('wall_s', 0):.0f} s of proof")
    claim = report.get("claim", "")
    if claim:
        print(f"  claim: {claim}")
    if status == 1:
        for difference in report.get("comparison", {}).get("differences", [])[:5]:
            print(f"  difference: {difference.get('golden')} against {difference.get('candidate')}, "
                  f"after {difference.get('frames')} clock frames")
        fail(f"not equivalent, see {work}/eqcheck.log")
    if status == 2:
        fail(f"no answer within the budget ({report.get('why', '')}), which is never a pass")
    if status != 0:
        fail(f"eqcheck exited {status}: {report.get('why', '')}")

    # Only cells without logic may be dropped from the netlist, or let off as loads alone (diodes)
    dropped = re.search(r"instances dropped: (\d+) in the golden, (\d+) in the candidate", claim)
    if not dropped:
        fail("the claim does not say how many instances were dropped")
    let_off = re.search(r"cells of the candidate that only load a net let off: (\d+)", claim)
    loads = int(let_off.group(1)) if let_off else 0
    if int(dropped.group(1)) != 0 or int(dropped.group(2)) + loads != physical:
        fail(f"{dropped.group(2)} netlist instances dropped and {loads} let off, but it holds {physical} cells without logic")
    points = report.get("comparison", {}).get("compare_points_compared", 0)
    print(f"PASS equivalence: {points} compare points, {physical} cells without logic left out")


if __name__ == "__main__":
    main()

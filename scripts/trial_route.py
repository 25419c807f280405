#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

from check_abstract import AbstractError
from trial_top import write_top

# Messages of the router's pin access, and its summary counts where it prints them
NO_ACCESS = re.compile(r"DRT-0073|no access point|(?:macro|stdCellPin)NoAp\s*=\s*[1-9]", re.I)


def fail(reason):
    print(f"FAIL trial route: {reason}")
    sys.exit(1)


def routed_nets(path):
    """Names of the nets in a DEF's NETS section, and of those that have wiring."""
    text = open(path).read()
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise AbstractError(f"{path} has no NETS section")
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise AbstractError(f"{path}: NETS says {section.group(1)} nets and lists {len(entries)}")
    names = [entry.split()[0] for entry in entries]
    wired = {entry.split()[0] for entry in entries if re.search(r"\+ (?:ROUTED|FIXED|COVER) \w+", entry)}
    return names, wired


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech", required=True, help="technology LEF of the kit")
    parser.add_argument("--out", required=True, help="folder for the trial top, the log and the reports")
    parser.add_argument("--margin", type=float, default=30.0, help="um between the block and the top's edge")
    parser.add_argument("--layers", default="met1-met5", help="signal layers of the chip")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the layout tool's command on scripts/trial_route.tcl")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        fail("no command for the layout tool")
    if not os.environ.get("THREADS", "").isdigit():
        fail("THREADS is not set to a number")

    # TRIAL TOP
    os.makedirs(args.out, exist_ok=True)
    top = os.path.join(args.out, "trial_top.def")
    log = os.path.join(args.out, "trial_route.log")
    drc = os.path.join(args.out, "trial_drc.rpt")
    routed = os.path.join(args.out, "trial_routed.def")
    summary = os.path.join(args.out, "trial_summary.txt")
    for stale in (top, log, drc, routed, summary):
        if os.path.exists(stale):
            os.remove(stale)
    try:
        nets = write_top(args.lef, args.tech, top, args.margin)
    except (AbstractError, OSError, IndexError) as error:
        fail(f"no trial top: {error}")

    # ROUTE
    environment = dict(os.environ, TRIAL_DIR=args.out, TRIAL_TECH_LEF=args.tech, TRIAL_LEF=args.lef,
                       TRIAL_DEF=top, TRIAL_LAYERS=args.layers)
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the router ran past {args.timeout} s, see {log}")
    except OSError as error:
        fail(f"the layout tool did not start: {error}")
    seconds = time.monotonic() - start
    text = open(log, errors="replace").read()

    # PIN ACCESS
    access = [line.strip() for line in text.splitlines() if NO_ACCESS.search(line)]
    for line in access[:5]:
        print(f"  {line}")
    if access:
        fail(f"{len(access)} pin access messages in {log}")
    if status != 0:
        errors = [line.strip() for line in text.splitlines() if re.search(r"\bERROR\b|Error", line)]
        for line in errors[:5]:
            print(f"  {line}")
        fail(f"the layout tool exited with {status}, see {log}")

    # VIOLATIONS
    counts = re.findall(r"Number of violations = (\d+)", text)
    if not counts:
        fail(f"no violation count from the detailed router in {log}")
    if not os.path.exists(drc) or not os.path.exists(summary):
        fail(f"no DRC report or summary in {args.out}")
    reported = len(re.findall(r"violation type", open(drc).read()))
    written = re.fullmatch(r"violations (\d+)\n?", open(summary).read())
    if not written:
        fail(f"{summary} is not read")
    if int(counts[-1]) or reported or int(written.group(1)):
        fail(f"{counts[-1]} violations at the router's last pass, {reported} in {drc}")

    # WIRING
    try:
        names, wired = routed_nets(routed)
    except (AbstractError, OSError) as error:
        fail(str(error))
    open_nets = [name for name in names if name not in wired]
    for name in open_nets[:5]:
        print(f"  {name} has no wiring")
    if len(names) != nets or open_nets:
        fail(f"{len(wired)} of {nets} nets routed")

    antennas = [line.strip() for line in text.splitlines() if re.search(r"antenna", line, re.I) and "WARNING" in line]
    for line in antennas[:3]:
        print(f"  {line}")
    print(f"PASS trial route: {nets} nets from the block's signal pins to the top's edge routed, no pin access error, "
          f"0 violations, {seconds:.1f} s")


if __name__ == "__main__":
    main()

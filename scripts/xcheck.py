#!/usr/bin/env python3
import argparse
import os
import re
import sys

from gate_netlist import NetlistError, simulate


def fail(message):
    print(f"FAIL unknown outputs: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list, a top and a log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.bench] + args.models:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    try:
        status, text = simulate(args.simulator, args.out, args.models + [args.netlist, args.bench], "xcheck_tb", [])
    except NetlistError as error:
        fail(str(error))
    log = os.path.join(args.out, "xcheck_tb.log")

    for line in re.findall(r"^XCHECK \S+ is .*$", text, re.M)[:20]:
        print(f"  {line}")
    summary = re.search(r"^XCHECK (\d+) cycles .*$", text, re.M)
    if not summary:
        fail(f"the bench printed no summary (simulator exit {status}), see {log}")
    print(f"  {summary.group(0)}")
    if status != 0 or not re.search(r"^XCHECK PASS$", text, re.M):
        fail(f"the simulator exited {status}, see {log}")
    print("PASS unknown outputs: ig_ready, eg_valid, eg_first, eg_last and scan_out known at every cycle")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import datetime
import os
import subprocess
import sys
import time


def children_map():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            parents.setdefault(int(fields[1]), []).append(int(entry))
        except (OSError, IndexError):
            continue
    return parents


def tree_rss_kib(root):
    parents = children_map()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        stack.extend(parents.get(pid, []))
        try:
            with open(f"/proc/{pid}/status") as handle:
                for line in handle:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
                        break
        except OSError:
            continue
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    started = time.time()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss_kib(process.pid))
        time.sleep(args.interval)
    wall = time.time() - started

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write(f"label {args.label}\n")
        report.write(f"command {' '.join(command)}\n")
        report.write(f"started {datetime.datetime.fromtimestamp(started, datetime.timezone.utc).isoformat(timespec='seconds')}\n")
        report.write(f"wall_s {wall:.0f}\n")
        report.write(f"peak_rss_gib {peak / 1048576:.2f}\n")
        report.write(f"exit {process.returncode}\n")
    print(f"{args.label}: {wall / 60:.1f} min, peak memory {peak / 1048576:.1f} GiB (sampled every {args.interval:g} s), exit {process.returncode}")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()

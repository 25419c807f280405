#!/usr/bin/env python3
import argparse
import os
import re
import sys

from gate_netlist import Netlist, NetlistError, plain, simulate

CHAINS = 9
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv)_\d+$")
SCAN_OUT_GATE = re.compile(r"sky130_fd_sc_hd__and2_\d+$")


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


# CHAINS FROM THE NETLIST
def from_scan_enable(netlist, net):
    """True when a net carries scan_en itself, directly or through buffers and pairs of inverters."""
    scan_enable = netlist.net("scan_en")
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        if PASS_THROUGH.match(master):
            drivers[pins.get("X", pins.get("Y"))] = name
    parity = 0
    for _ in range(256):
        if net == scan_enable:
            return parity == 0
        name = drivers.get(net)
        if name is None:
            return False
        master, pins = netlist.cells[name]
        parity ^= 1 if INVERTING.match(master) else 0
        net = pins.get("A")
    return False


def reach(netlist, net, end, seen):
    """Scan inputs and the chain's end behind a net, through buffers and inverters, with
    the number of inversions on the way."""
    found = []
    if net == end:
        found.append(("end", None, 0))
    for name, pin in netlist.loads.get(net, []):
        master, pins = netlist.cells[name]
        if pin == "SCD":
            found.append(("flop", name, 0))
        elif pin == "A" and SCAN_OUT_GATE.match(master) and from_scan_enable(netlist, pins.get("B")):
            # the AND with scan_en in front of each scan_out port passes the chain while shifting
            out = pins.get("X")
            if out is not None and out not in seen:
                seen.add(out)
                found += reach(netlist, out, end, seen)
        elif pin == "A" and PASS_THROUGH.match(master):
            out = pins.get("X", pins.get("Y"))
            if out is None or out in seen:
                continue
            seen.add(out)
            turn = 1 if INVERTING.match(master) else 0
            found += [(kind, flop, parity + turn) for kind, flop, parity in reach(netlist, out, end, seen)]
    return found


def trace(netlist, index):
    net = netlist.net(f"scan_in[{index}]")
    end = netlist.net(f"scan_out[{index}]")
    chain, parity = [], 0
    while True:
        targets = reach(netlist, net, end, {net})
        flops = [target for target in targets if target[0] == "flop"]
        ends = [target for target in targets if target[0] == "end"]
        if len(flops) + len(ends) != 1:
            fail(f"chain {index}: after {len(chain)} flops the path reaches {len(flops)} scan inputs "
                 f"and the chain's output {len(ends)} times")
        kind, name, turns = targets[0]
        parity += turns
        if kind == "end":
            return chain, parity % 2
        if name in chain:
            fail(f"chain {index}: {name} is reached twice")
        chain.append(name)
        net = netlist.cells[name][1].get("Q")
        if net is None:
            fail(f"chain {index}: {name} has no Q connection")


def read_report(path):
    chains = {}
    for line in open(path):
        if not line.strip():
            continue
        match = re.match(r"chain (\d+) (\S+) (\d+) (\S+) (\S+)$", line.strip())
        if not match:
            fail(f"{path}: cannot read '{line.strip()}'")
        chains[int(match.group(1))] = (int(match.group(3)), plain(match.group(4)), plain(match.group(5)))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="the flow's scan chain report, which the netlist must agree with")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list, a top and a log")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in [args.netlist, args.bench] + args.models + ([args.report] if args.report else []):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        fail(str(error))

    chains = {index: trace(netlist, index) for index in range(CHAINS)}
    in_chains = {name for chain, _ in chains.values() for name in chain}
    scan_flops = {name for name, (_, pins) in netlist.cells.items() if "SCD" in pins}
    if scan_flops - in_chains:
        fail(f"{len(scan_flops - in_chains)} scan flops in no chain, such as {sorted(scan_flops - in_chains)[0]}")

    if args.report:
        reported = read_report(args.report)
        if sorted(reported) != list(range(CHAINS)):
            fail(f"{args.report} lists chains {sorted(reported)}")
        for index, (chain, _) in chains.items():
            if reported[index] != (len(chain), plain(chain[0]), plain(chain[-1])):
                fail(f"chain {index}: the netlist has {len(chain)} flops from {chain[0]} to {chain[-1]}, "
                     f"the report {reported[index]}")

    for index, (chain, parity) in chains.items():
        print(f"chain {index}: {len(chain)} flops{', inverting' if parity else ''}, {chain[0]} to {chain[-1]}")

    # SIMULATION
    plusargs = [f"+seed={args.seed}"]
    for index, (chain, parity) in chains.items():
        plusargs += [f"+length{index}={len(chain)}", f"+invert{index}={parity}"]
    try:
        status, text = simulate(args.simulator, args.out, args.models + [args.netlist, args.bench], "scan_shift_tb",
                                plusargs)
    except NetlistError as error:
        fail(str(error))
    log = os.path.join(args.out, "scan_shift_tb.log")
    results = dict(re.findall(r"^SCAN chain (\d+) .*?(PASS|FAIL)$", text, re.M))
    for line in re.findall(r"^SCAN chain \d+ (?:length|shift).*$", text, re.M):
        print(f"  {line}")
    if status != 0:
        fail(f"the simulator exited {status}, see {log}")
    if "SCAN DONE" not in text or sorted(results) != [str(index) for index in range(CHAINS)]:
        fail(f"the bench did not report every chain, see {log}")
    failed = [index for index, verdict in results.items() if verdict != "PASS"]
    if failed:
        fail(f"chains {', '.join(failed)} shifted wrong, see {log}")
    print(f"PASS scan shift: {CHAINS} chains, {len(in_chains)} flops, each pattern seen at scan_out")


if __name__ == "__main__":
    main()

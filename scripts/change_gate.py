#!/usr/bin/env python3
import argparse
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
PASS_THROUGH = re.compile(r"(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
OUTPUT_PINS = ("X", "Y")


# The dual of a gate has the same pins: nand2 and nor2, and3 and or3, a21oi and o21ai
def dual(kind):
    match = re.match(r"(nand|nor|and|or)(\d)(_\d+)$", kind)
    if match:
        swap = {"nand": "nor", "nor": "nand", "and": "or", "or": "and"}
        return swap[match.group(1)] + match.group(2) + match.group(3)
    match = re.match(r"([ao])(\d+)(oi|ai|o|a)(_\d+)$", kind)
    if match:
        first = "o" if match.group(1) == "a" else "a"
        last = {"oi": "ai", "ai": "oi", "o": "a", "a": "o"}[match.group(3)]
        return first + match.group(2) + last + match.group(4)
    return None


def netlist_net(assigns, net):
    seen = set()
    while net in assigns and net not in seen:
        seen.add(net)
        net = assigns[net]
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output", help="the port behind which a gate is changed")
    parser.add_argument("changed")
    parser.add_argument("--lib", required=True, help="Liberty file that must hold the new cell")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    driver = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if not master.startswith(PREFIX):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins, match.start(1))
        for pin in OUTPUT_PINS:
            if pin in pins:
                driver[pins[pin]] = name
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))

    # Nearest gate with a dual in the combinational cone behind the port
    queue = [netlist_net(assigns, args.output)]
    seen = set(queue)
    chosen = None
    while queue and chosen is None:
        net = queue.pop(0)
        name = driver.get(net)
        if name is None:
            continue
        master, pins, start = cells[name]
        kind = master[len(PREFIX):]
        if "CLK" in pins:
            continue
        if not PASS_THROUGH.match(kind) and dual(kind):
            chosen = (name, kind, master, start)
            break
        for pin, source in sorted(pins.items()):
            source = netlist_net(assigns, source)
            if pin not in OUTPUT_PINS and source not in seen:
                seen.add(source)
                queue.append(source)
    if chosen is None:
        sys.exit(f"change_gate: no gate with a dual of the same pins behind {args.output}")
    name, kind, master, start = chosen
    other = dual(kind)
    if not re.search(rf"cell\s*\(\s*\"?{PREFIX}{other}\"?\s*\)", open(args.lib).read()):
        sys.exit(f"change_gate: the library has no {PREFIX}{other}")
    changed = text[:start] + PREFIX + other + text[start + len(master):]
    open(args.changed, "w").write(changed)
    print(f"{name} behind {args.output}: {kind} changed to {other}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import re
import sys

INPUTS = re.compile(r"^(ig_valid|ig_first|ig_last|ig_data|eg_ready)\[\d+\]$")
OUTPUTS = re.compile(r"^(ig_ready|eg_valid|eg_first|eg_last|eg_data)\[\d+\]$")


class ReportError(Exception):
    pass


def documents(path):
    """The JSON documents of the flat session in order, with the timer's notes left out."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    text = re.sub(r"^\[INFO [^\n]*\n", "", text, flags=re.M)
    decoder = json.JSONDecoder()
    at = 0
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at >= len(text):
            return
        try:
            document, at = decoder.raw_decode(text, at)
        except json.JSONDecodeError as error:
            raise ReportError(f"{path} line {text.count(chr(10), 0, at) + 1}: not a path report ({error.msg})")
        yield document


def figure(request, check):
    """One port figure in ns against the clock port. The session sets zero port delays and no
    uncertainty, so an input's setup and hold times are its data delay, the library check and
    the capture clock's latency from clk_core, and an output's time is its arrival after clk_core."""
    port, edge, side = request["port"], request["edge"], request["side"]
    kind = "check" if INPUTS.match(port) else "output_delay"
    if check.get("type") != kind:
        raise ReportError(f"{port}: a path report of type {check.get('type')}, not {kind}")
    if abs(check["crpr"]) > 1e-15:
        raise ReportError(f"{port}: a path with a clock pessimism credit, so with a launch clock path")
    source = check["source_path"]
    if INPUTS.match(port):
        target = check.get("target_clock_path") or []
        if check["startpoint"] != port or not source or source[0]["pin"] != port:
            raise ReportError(f"{port}: the path starts at {check['startpoint']}")
        if not target or target[0]["pin"] != "clk_core" or check.get("target_clock_edge") != "rise":
            raise ReportError(f"{port}: the capture clock path does not start at a rising clk_core")
        data = check["data_arrival_time"] - source[0]["arrival"]
        latency = target[-1]["arrival"] - target[0]["arrival"]
        if side == "max":
            kind, value = "setup", data + check["margin"] - latency
        else:
            kind, value = "hold", check["required_time"] - target[0]["arrival"] - data
        return (port, kind, edge, value, target[0]["slew"], source[0]["slew"], check["endpoint"])
    if OUTPUTS.match(port):
        clock = check.get("source_clock_path") or []
        if check["endpoint"] != port:
            raise ReportError(f"{port}: the path ends at {check['endpoint']}")
        if not clock or clock[0]["pin"] != "clk_core" or check.get("source_clock_edge") != "rise":
            raise ReportError(f"{port}: the launch clock path does not start at a rising clk_core")
        value = check["data_arrival_time"] - clock[0]["arrival"]
        kind = "late" if side == "max" else "early"
        return (port, kind, edge, value, clock[0]["slew"], request["load"], check["startpoint"])
    raise ReportError(f"{port} is no measured port")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="path reports of the flat session")
    parser.add_argument("--out", required=True, help="table of port figures")
    args = parser.parse_args()

    rows = []
    try:
        request = None
        for document in documents(args.json):
            if "checks" not in document:
                if request is not None:
                    raise ReportError(f"no path report for {request['port']} {request['edge']} {request['side']}")
                request = document
                continue
            if request is None or len(document["checks"]) != 1:
                raise ReportError("a path report that no request names, or more than one path in it")
            rows.append(figure(request, document["checks"][0]))
            request = None
        if request is not None:
            raise ReportError(f"no path report for {request['port']} {request['edge']} {request['side']}")
    except (ReportError, KeyError, TypeError, IndexError) as error:
        print(f"FAIL port figures: {error}")
        sys.exit(1)
    if not rows:
        print(f"FAIL port figures: no path in {args.json}")
        sys.exit(1)

    with open(args.out, "w") as out:
        out.write("# port kind edge time_ns clock_slew_ns data_slew_ns_or_load_pf far_end\n")
        for port, kind, edge, value, clock_slew, other, far in rows:
            scale = 1e12 if kind in ("late", "early") else 1e9
            out.write(f"{port} {kind} {edge} {value * 1e9:.5f} {clock_slew * 1e9:.5f} {other * scale:.5f} {far}\n")
    print(f"wrote {len(rows)} port figures to {args.out}")


if __name__ == "__main__":
    main()

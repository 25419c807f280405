#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SOURCE_LINE = "source /opt/signoff/sdc.tcl"
CHOICE_LINE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
CREATE_CLOCK = re.compile(r"^create_clock\s.*-name\s+(\w+)")


def fail(message):
    print(f"FAIL handoff sdc: {message}")
    sys.exit(1)


def read_arrivals(path):
    if not path.is_file():
        fail(f"no arrival dump {path}")
    header = {}
    sinks = {}
    means = {}
    library = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] in ("mode", "corner") and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif fields[0] == "sink" and len(fields) == 4:
                sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
            elif fields[0] == "mean" and len(fields) == 4:
                means[fields[1]] = float(fields[2])
            elif fields[0] == "constraints_mean" and len(fields) == 3:
                library.setdefault(fields[1], {})["mean"] = float(fields[2])
            elif fields[0] == "constraints_pick" and len(fields) == 3:
                library.setdefault(fields[1], {})["pick"] = fields[2]
            else:
                raise ValueError
        except ValueError:
            fail(f"{path} line {number} not understood: {line}")
    if set(header) != {"mode", "corner"}:
        fail(f"{path} names no mode or corner")
    for clock in sinks:
        if clock not in means or set(library.get(clock, {})) != {"mean", "pick"}:
            fail(f"{path} lacks the mean or the constraints' pick of {clock}")
    return header, sinks, means, library


def nearest(times, mean):
    return min(times, key=lambda pin: (abs(times[pin] - mean), pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, type=Path, help="the mode's constraints")
    parser.add_argument("--arrivals", required=True, nargs="+", type=Path, help="one dump for each corner")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--comment", default="", help="first line of the file, after '# '")
    parser.add_argument("--corner", required=True, help="the corner that the written constraints serve")
    parser.add_argument("--limit-ps", type=float, default=1.0,
                        help="largest offset of the reference pin from the mean at its corner")
    args = parser.parse_args()

    if not args.sdc.is_file():
        fail(f"no constraints {args.sdc}")
    lines = args.sdc.read_text().splitlines()
    mode = args.sdc.stem

    # SUBSTITUTIONS
    # Exactly one source line and one choice per created clock. Anything else that reaches for
    # the sign-off library would be left dangling in the written file
    clocks = [match.group(1) for line in lines if (match := CREATE_CLOCK.match(line.strip()))]
    if not clocks:
        fail(f"{args.sdc} creates no clock")
    sources = [index for index, line in enumerate(lines) if line.strip() == SOURCE_LINE]
    if len(sources) != 1:
        fail(f"{args.sdc} has {len(sources)} lines '{SOURCE_LINE}', expected 1")
    variables = {}
    choices = []
    for index, line in enumerate(lines):
        match = CHOICE_LINE.match(line.strip())
        if match:
            variables[match.group(1)] = match.group(2)
            choices.append(index)
    if sorted(variables.values()) != sorted(clocks) or len(choices) != len(clocks):
        fail(f"{args.sdc} chooses references for {sorted(variables.values())}, expected one for each of {sorted(clocks)}")
    removed = set(sources) | set(choices)
    for index, line in enumerate(lines):
        code = line.split("#", 1)[0]
        if index in removed or not code.strip():
            continue
        if re.search(r"\b(source|read_sdc|include|at_mean_arrival|mean_clock_arrival)\b", code):
            fail(f"{args.sdc} line {index + 1} reaches for another file or the sign-off library: {line.strip()}")
        for name in variables:
            bare = re.sub(r"\{\*\}\$" + name + r"\b", "", code)
            if re.search(r"\$\{?" + name + r"\b", bare):
                fail(f"{args.sdc} line {index + 1} uses ${name} other than as {{*}}${name}: {line.strip()}")
    for name in variables:
        if not any(f"{{*}}${name}" in line for line in lines):
            fail(f"{args.sdc} never uses {{*}}${name}")

    # ARRIVALS AT EACH CORNER
    corners = {}
    for path in args.arrivals:
        header, sinks, means, library = read_arrivals(path)
        if header["mode"] != mode:
            fail(f"{path} is for mode {header['mode']}, the constraints for {mode}")
        if header["corner"] in corners:
            fail(f"two dumps for corner {header['corner']}")
        for clock in clocks:
            if clock not in sinks:
                fail(f"{path} has no sinks of {clock}")
            times = sinks[clock]
            mean = sum(times.values()) / len(times)
            # The dump must follow the library's rule, or the pick below means nothing. Times are
            # written to the femtosecond, so picks that close are taken as equal
            if abs(mean - means[clock]) > 2e-6 or abs(mean - library[clock]["mean"]) > 2e-6:
                fail(f"{path}: mean of {clock} is {mean:.6f} ns, the dump says {means[clock]:.6f} "
                     f"and the constraints {library[clock]['mean']:.6f}")
            own = nearest(times, library[clock]["mean"])
            if abs(times[own] - mean) + 2e-6 < abs(times.get(library[clock]["pick"], float("inf")) - mean):
                fail(f"{path}: the constraints pick {library[clock]['pick']} for {clock}, the dump {own}")
        corners[header["corner"]] = (sinks, means, library)

    # REFERENCE PINS
    # Each corner takes the library's own pick at that corner. Hundreds of sinks lie within a
    # femtosecond of the mean, but their common clock paths with the port registers, and with
    # them the pessimism that the timer removes, differ by up to 0.2 ns, so only the same
    # register gives the same port figures
    if args.corner not in corners:
        fail(f"no dump for corner {args.corner}")
    references = {}
    for clock in clocks:
        sinks, means, library = corners[args.corner]
        pin = library[clock]["pick"]
        if pin not in sinks[clock]:
            fail(f"the constraints' pick {pin} is not a sink of {clock} at {args.corner}")
        offset = (sinks[clock][pin] - means[clock]) * 1000
        if abs(offset) > args.limit_ps:
            fail(f"{clock}: {pin} lies {offset:+.3f} ps from the mean at {args.corner}, above {args.limit_ps} ps")
        references[clock] = pin
        print(f"{mode} {args.corner} {clock}: {pin}, {offset:+.3f} ps from the mean of {len(sinks[clock])} sinks")

    # WRITTEN CONSTRAINTS
    comments = [
        "# CLOCK ARRIVAL",
        "# Port budgets count from the mean clock arrival at the registers, through the register",
        f"# nearest that mean on the hand-off netlist and SPEF at {args.corner}. The register differs",
        "# by corner, so each corner has its own file. Mean at each corner, and the arrival of the",
        "# register named here less that mean",
    ]
    for clock in clocks:
        pin = references[clock]
        comments.append(f"# {clock} {pin}")
        for corner, (sinks, means, _) in corners.items():
            offset = f"{(sinks[clock][pin] - means[clock]) * 1000:+.3f} ps" if pin in sinks[clock] else "not a sink"
            comments.append(f"#   {corner} mean {means[clock]:.6f} ns, register {offset}")
    last_clock = max(index for index, line in enumerate(lines) if CREATE_CLOCK.match(line.strip()))

    text = []
    if args.comment:
        text.append(f"# {args.comment}")
    for index, line in enumerate(lines):
        if index == sources[0]:
            text.extend(comments)
            continue
        if index in removed:
            continue
        for name, clock in variables.items():
            words = f"-clock {clock} -reference_pin [get_pins {{{references[clock]}}}]"
            line = re.sub(r"\{\*\}\$" + name + r"\b", lambda _: words, line)
        text.append(line)
        if index == last_clock:
            text.append("set_propagated_clock [all_clocks]")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text) + "\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()

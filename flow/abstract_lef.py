#!/usr/bin/env python3
import argparse
import re
import sys

# Met5 over the block belongs to the chip, apart from the supply straps, which stay as pins
FREE_LAYERS = {"met5"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract with every used layer blocked")
    parser.add_argument("out")
    parser.add_argument("--comment", required=True, help="first line of the written abstract")
    args = parser.parse_args()

    try:
        lines = open(args.lef).read().splitlines()
    except OSError as error:
        print(f"FAIL abstract: {error}")
        sys.exit(1)
    if lines and lines[0].startswith("#"):
        lines = lines[1:]
    macros = [line for line in lines if line.startswith("MACRO ")]
    starts = [number for number, line in enumerate(lines) if line.strip() == "OBS"]
    if len(macros) != 1 or len(starts) != 1:
        print(f"FAIL abstract: {args.lef} holds {len(macros)} macros and {len(starts)} obstruction sections, expected one each")
        sys.exit(1)

    # OBSTRUCTIONS
    start = starts[0]
    end = next((number for number in range(start + 1, len(lines)) if lines[number].strip() == "END"), None)
    if end is None:
        print(f"FAIL abstract: the obstruction section of {args.lef} has no END")
        sys.exit(1)
    kept, layer, dropped = [], None, 0
    for line in lines[start + 1:end]:
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
        elif not re.match(r"\s*RECT\s", line):
            print(f"FAIL abstract: unexpected obstruction line '{line.strip()}' in {args.lef}")
            sys.exit(1)
        if layer in FREE_LAYERS:
            dropped += 1
            continue
        kept.append(line)

    with open(args.out, "w") as out:
        out.write(f"# {args.comment}\n")
        out.write("\n".join(lines[:start + 1] + kept + lines[end:]) + "\n")
    print(f"wrote {args.out}: {len(kept)} obstruction lines kept, {dropped} on {', '.join(sorted(FREE_LAYERS))} left out")


if __name__ == "__main__":
    main()

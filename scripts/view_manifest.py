#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder that the names count from")
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+", help="every view that the manifest must list")
    args = parser.parse_args()

    missing = [path for path in args.views if not os.path.isfile(path)]
    if missing:
        print(f"FAIL manifest: {len(missing)} views are not built, such as {missing[0]}")
        sys.exit(1)
    rows = []
    for path in args.views:
        name = os.path.relpath(path, args.root)
        if name.startswith(".."):
            print(f"FAIL manifest: {path} lies outside {args.root}")
            sys.exit(1)
        rows.append((name, os.path.getsize(path), sha256(path)))

    with open(args.out, "w") as out:
        out.write("# Written by make handoff-manifest: view, bytes, sha256\n")
        out.write("# The GDS files carry no write time in their library and structure headers, so a rebuild\n")
        out.write("# of the same layout gives the same sums. The SPEF comes from OpenRCX (since release 1.1).\n")
        out.write("# Since release 1.2 the RTL gates more registers and the trees below the clock taps are\n")
        out.write("# sized to their loads, so the netlists, SPEF, Liberty views, SDCs and GDS of both designs\n")
        out.write("# change; the abstracts differ from release 1.1's only in antenna figures\n")
        for name, size, digest in sorted(rows):
            out.write(f"{name} {size} {digest}\n")
    print(f"wrote {args.out}: {len(rows)} views, {sum(size for _, size, _ in rows) / 1e6:.0f} MB")


if __name__ == "__main__":
    main()

import argparse
import hashlib
import sys

import klayout.db as db


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--content", action="store_true",
                        help="compare cells, layers and shapes instead of bytes")
    args = parser.parse_args()

    try:
        sums = [sha256(path) for path in (args.first, args.second)]
    except OSError as error:
        print(f"FAIL gds: {error}")
        sys.exit(1)
    for path, value in zip((args.first, args.second), sums):
        print(f"{value} {path}")

    # BYTES
    if not args.content:
        if sums[0] != sums[1]:
            print("FAIL gds bytes: the two files differ")
            sys.exit(1)
        print("PASS gds bytes: equal SHA-256")
        return

    # CONTENT
    # Cells are matched by name, and every layer, shape, text and instance must agree
    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        tops = [cell.name for cell in layout.top_cells()]
        print(f"{path}: {layout.cells()} cells, {layout.layers()} layers, {len(tops)} top cells ({' '.join(tops[:3])})")
    differences = []
    diff = db.LayoutDiff()
    for event in ("on_cell_in_a_only", "on_cell_in_b_only", "on_layer_in_a_only", "on_layer_in_b_only",
                  "on_polygon_in_a_only", "on_polygon_in_b_only", "on_box_in_a_only", "on_box_in_b_only",
                  "on_path_in_a_only", "on_path_in_b_only", "on_text_in_a_only", "on_text_in_b_only",
                  "on_instance_in_a_only", "on_instance_in_b_only", "on_dbu_differs", "on_cell_name_differs",
                  "on_bbox_differs", "on_per_layer_bbox_differs"):
        getattr(diff, event).add(lambda *values, event=event: differences.append(event))
    equal = diff.compare(layouts[0], layouts[1], 0)
    if not equal or differences:
        counts = {event: differences.count(event) for event in sorted(set(differences))}
        print(f"FAIL gds content: {', '.join(f'{event} {count}' for event, count in counts.items()) or 'layouts differ'}")
        sys.exit(1)
    print("PASS gds content: same cells, layers and shapes")


if __name__ == "__main__":
    main()

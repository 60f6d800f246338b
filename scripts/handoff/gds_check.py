#!/usr/bin/env python3
# ============================================================================
# gds_check.py : partitions merged into the top's GDS
# ============================================================================

import fnmatch
import sys

import klayout.db as db

# The platform has no layout for the fakeram macros, only their LEF, so the
# flow writes them as empty cells (GDS_ALLOW_EMPTY in the platform config).
ALLOWED_EMPTY = ["fakeram7_*"]


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def content(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return cell.child_instances(), shapes


def empty_cells(layout):
    found = []
    for cell in layout.each_cell():
        if content(layout, cell) == (0, 0):
            found.append(cell.name)
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_check.py TOP.gds [PARTITION.gds ...]")
    top = load(sys.argv[1])
    failures = []

    for name in empty_cells(top):
        if any(fnmatch.fnmatch(name, pattern) for pattern in ALLOWED_EMPTY):
            print(f"gds_check: {name} is empty (abstract only)")
        else:
            failures.append(f"{name} is empty in {sys.argv[1]}")

    # Each partition's own GDS must appear in the top's with the same content.
    for path in sys.argv[2:]:
        partition = load(path)
        name = partition.top_cells()[0].name
        merged = top.cell(name)
        if merged is None:
            failures.append(f"{name} is not in {sys.argv[1]}")
            continue
        own = content(partition, partition.top_cells()[0])
        placed = content(top, merged)
        if own != placed:
            failures.append(f"{name}: {placed[0]} instances and {placed[1]} shapes in the top, "
                            f"{own[0]} and {own[1]} in {path}")
        else:
            print(f"gds_check: {name} merged, {own[0]} instances and {own[1]} shapes")

    for failure in failures:
        print(f"gds_check: FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

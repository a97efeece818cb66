"""Windows of the die that the drc check's runs have drawn, and the markers they found.

Run with the Python that has the klayout module:
    drc_coverage.py GDS RUN_FOLDER... [--table OUT.tsv]
Each RUN_FOLDER is the drc folder of one sign-off run (window*.gds, violations.txt).
"""
import argparse
import collections
import math
import pathlib
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 2.0


def outline(gds):
    layout = db.Layout()
    layout.read(str(gds))
    return layout.top_cell().dbbox()


def grid(box):
    columns, lines = math.ceil(box.width() / WINDOW_UM), math.ceil(box.height() / WINDOW_UM)
    return columns, lines, box.width() / columns, box.height() / lines


def square_of(window_gds, box, columns, lines, step_x, step_y):
    """The grid square that holds most of the cut's small shapes; the cut keeps long shapes whole."""
    layout = db.Layout()
    layout.read(str(window_gds))
    top = layout.top_cell()
    votes = collections.Counter()
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape().dbbox().transformed(shapes.dtrans())
            if shape.width() < SMALL_UM and shape.height() < SMALL_UM:
                centre = shape.center()
                column = min(columns - 1, max(0, int((centre.x - box.left) / step_x)))
                line = min(lines - 1, max(0, int((centre.y - box.bottom) / step_y)))
                votes[column, line] += 1
            shapes.next()
    if not votes:
        raise SystemExit(f"FAIL drc coverage: {window_gds} has no small shapes to place it by")
    (square, count), total = votes.most_common(1)[0], sum(votes.values())
    if count < 0.5 * total:
        raise SystemExit(f"FAIL drc coverage: {window_gds} spreads over several squares ({count} of {total} shapes in one)")
    return square


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--table")
    args = parser.parse_args()

    box = outline(args.gds)
    columns, lines, step_x, step_y = grid(box)
    covered, markers, rows = set(), set(), []
    for run in map(pathlib.Path, args.runs):
        windows = sorted(run.glob("window*.gds"))
        violations = run / "violations.txt"
        if not windows or not violations.is_file():
            raise SystemExit(f"FAIL drc coverage: {run} has no window cuts or no violations.txt")
        squares = {square_of(window, box, columns, lines, step_x, step_y) for window in windows}
        if len(squares) != len(windows):
            raise SystemExit(f"FAIL drc coverage: {run} has {len(windows)} cuts but only {len(squares)} distinct squares")
        found = set()
        for line in violations.read_text().splitlines():
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"FAIL drc coverage: unparsed line in {violations}: {line!r}")
            found.add(tuple(fields))
        new = len(squares - covered)
        covered |= squares
        markers |= found
        print(f"{run}: {len(windows)} windows, {new} not drawn before, {len(covered)} of {columns * lines} so far, "
              f"{len(found)} markers")

    print("distinct markers by rule, all runs:")
    for rule, count in sorted(collections.Counter(marker[0] for marker in markers).items()):
        print(f"  {rule} {count}")
    missing = sorted(set((i, j) for i in range(columns) for j in range(lines)) - covered)
    if args.table:
        with open(args.table, "w") as table:
            table.write("column\tline\tx_um\ty_um\tdrawn\n")
            for i in range(columns):
                for j in range(lines):
                    table.write(f"{i}\t{j}\t{box.left + i * step_x:.2f}\t{box.bottom + j * step_y:.2f}\t{int((i, j) in covered)}\n")
    print(f"drc coverage: {len(covered)} of {columns * lines} windows drawn, {len(missing)} never drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())

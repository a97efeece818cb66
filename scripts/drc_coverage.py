"""Windows of the die that the drc check's runs have drawn, and the markers they found.

Run with the Python that has the klayout module:
    drc_coverage.py GDS RUN_FOLDER... [--table OUT.tsv]
Each RUN_FOLDER is the drc folder of one sign-off run (window*.gds, violations.txt).
"""
import argparse
import collections
import json
import multiprocessing
import os
import math
import pathlib
import sys

import klayout.db as db
import numpy as np

WINDOW_UM = 10.0
MARGIN_UM = 0.6


def outline(gds):
    layout = db.Layout()
    layout.read(str(gds))
    return layout.top_cell().dbbox()


def grid(box):
    columns, lines = math.ceil(box.width() / WINDOW_UM), math.ceil(box.height() / WINDOW_UM)
    return columns, lines, box.width() / columns, box.height() / lines


def square_of(job):
    """The grid square whose window, with the cut's margin, touches the most of the cut's shapes.

    The cut holds every shape that touches its window and margin whole, and the tap cell nearest
    the window wherever that stands, so the window is the square that all shapes but the tap's touch.
    """
    window_gds, box, columns, lines, step_x, step_y = job
    layout = db.Layout()
    layout.read(str(window_gds))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape().dbbox().transformed(shapes.dtrans())
            boxes.append((shape.left, shape.bottom, shape.right, shape.top))
            shapes.next()
    if not boxes:
        return window_gds, None, f"{window_gds} holds no shapes"
    boxes = np.array(boxes)
    first_column = np.clip(np.floor((boxes[:, 0] - MARGIN_UM - box.left) / step_x), 0, columns - 1).astype(int)
    last_column = np.clip(np.ceil((boxes[:, 2] + MARGIN_UM - box.left) / step_x) - 1, 0, columns - 1).astype(int)
    first_line = np.clip(np.floor((boxes[:, 1] - MARGIN_UM - box.bottom) / step_y), 0, lines - 1).astype(int)
    last_line = np.clip(np.ceil((boxes[:, 3] + MARGIN_UM - box.bottom) / step_y) - 1, 0, lines - 1).astype(int)
    touching = np.zeros((columns + 1, lines + 1))
    np.add.at(touching, (first_column, first_line), 1)
    np.add.at(touching, (last_column + 1, first_line), -1)
    np.add.at(touching, (first_column, last_line + 1), -1)
    np.add.at(touching, (last_column + 1, last_line + 1), 1)
    touching = touching.cumsum(0).cumsum(1)[:columns, :lines]
    best = np.unravel_index(np.argmax(touching), touching.shape)
    count = touching[best]
    if (touching == count).sum() > 1:
        return window_gds, None, f"{window_gds} fits {(touching == count).sum()} squares equally"
    if count < 0.9 * len(boxes):
        return window_gds, None, f"{window_gds}: its best square touches only {int(count)} of {len(boxes)} shapes"
    return window_gds, (int(best[0]), int(best[1])), ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--table")
    parser.add_argument("--cache", help="window squares found before, by file")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    box = outline(args.gds)
    columns, lines, step_x, step_y = grid(box)
    cache = json.loads(pathlib.Path(args.cache).read_text()) if args.cache and os.path.exists(args.cache) else {}
    covered, markers = set(), set()
    for run in map(pathlib.Path, args.runs):
        windows = sorted(run.glob("window*.gds"))
        violations = run / "violations.txt"
        if not windows or not violations.is_file():
            raise SystemExit(f"FAIL drc coverage: {run} has no window cuts or no violations.txt")
        keys = {str(window): f"{window.resolve()} {window.stat().st_size} {window.stat().st_mtime}" for window in windows}
        todo = [window for window in windows if keys[str(window)] not in cache]
        with multiprocessing.Pool(args.jobs) as pool:
            for window, square, problem in pool.imap_unordered(square_of, [(window, box, columns, lines, step_x, step_y) for window in todo]):
                if problem:
                    raise SystemExit(f"FAIL drc coverage: {problem}")
                cache[keys[str(window)]] = square
        squares = {tuple(cache[keys[str(window)]]) for window in windows}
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
    if args.cache:
        pathlib.Path(args.cache).write_text(json.dumps(cache))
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

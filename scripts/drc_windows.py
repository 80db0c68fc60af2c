"""Which of the die's DRC windows the sign-off command's DRC draws covered.

The sign-off command runs the kit's deck on a sample of the die's windows and writes each one
as drc/windowN.gds, holding the shapes that touch it, whole, with the die's boundary. Each
window is placed on a grid of the die of COLUMNS x ROWS windows (see window_place). The script prints, for each run folder
given, the windows it holds, and then the windows covered by all of them together. It fails
when a folder has no window, a window has no shapes, or two windows of one draw fall on the
same grid place, since the mapping would then be wrong.

Usage: $PYTHON_EXE scripts/drc_windows.py --columns 28 --rows 19 RUN_DIR [RUN_DIR ...]
"""
import argparse
import glob
import multiprocessing
import os
import sys

import klayout.db as db

BOUNDARY = (235, 0)
# A layer whose shapes in a window span less than this, in um, places the window
NARROW_UM = 20.0


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def window_centre(path):
    """Centre of a window: the median over its layers of each extent's centre, in x over the
    layers whose extent is narrow in x, in y over those narrow in y (straps and rails that
    cross the window are wide in one direction and skipped there)."""
    layout = layout_of(path)
    top = layout.top_cell()
    die = None
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        if (info.layer, info.datatype) == BOUNDARY:
            die = extent
            continue
        if extent.width() < NARROW_UM:
            xs.append(extent.center().x)
        if extent.height() < NARROW_UM:
            ys.append(extent.center().y)
    if die is None or not xs or not ys:
        raise ValueError(f"{path}: no die boundary, or no layer narrow enough to place it")
    return median(xs), median(ys), die.width(), die.height()


def layout_of(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def window_place(path, columns, rows):
    """Grid place of a window. The median of its layers' extents gives a first place; of that
    place and its eight neighbours, the one that holds the most whole shapes wins, since a
    window's own shapes lie inside it and only the cells and wires that touch its edge reach
    out of it."""
    x, y, width, height = window_centre(path)
    pitch_x, pitch_y = width / columns, height / rows
    first = (int(x / pitch_x), int(y / pitch_y))
    layout = layout_of(path)
    top = layout.top_cell()
    regions = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) != BOUNDARY:
            regions.append(db.Region(top.begin_shapes_rec(index)))
    best, best_count = None, -1
    for column in range(max(0, first[0] - 1), min(columns, first[0] + 2)):
        for row in range(max(0, first[1] - 1), min(rows, first[1] + 2)):
            box = db.Region(db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x,
                                    (row + 1) * pitch_y).to_itype(layout.dbu))
            count = sum(region.inside(box).count() for region in regions)
            if count > best_count:
                best, best_count = (column, row), count
    if best_count <= 0:
        raise ValueError(f"{path}: no shape lies inside any place near its centre")
    return best


def run_places(job):
    """Grid places of one run folder's windows, or the reason that they can't be given."""
    run, columns, rows = job
    paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not paths:
        return None, f"no window in {run}/drc"
    places = set()
    for path in paths:
        try:
            place = window_place(path, columns, rows)
        except ValueError as error:
            return None, str(error)
        if place in places:
            return None, f"two windows of {run} at column {place[0]}, row {place[1]}"
        places.add(place)
    return places, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=4, help="run folders read side by side")
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with a drc/ folder")
    args = parser.parse_args()
    union = set()
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_places, [(run, args.columns, args.rows) for run in args.runs])
    for run, (places, error) in zip(args.runs, results):
        if error:
            print(f"DRC WINDOWS FAIL: {error}")
            return 1
        union |= places
        print(f"{run}: {len(places)} windows")
    total = args.columns * args.rows
    print(f"together: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

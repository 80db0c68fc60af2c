"""Which of the die's DRC windows the sign-off command's DRC draws covered.

The sign-off command runs the kit's deck on a sample of the die's windows and writes each one
as drc/windowN.gds, holding the shapes that touch it, whole, with the die's boundary. A
window's centre is taken from its layers' extents (see window_centre) and placed on a grid
of the die of COLUMNS x ROWS windows. The script prints, for each run folder
given, the windows it holds, and then the windows covered by all of them together. It fails
when a folder has no window, a window has no shapes, or two windows of one draw fall on the
same grid place, since the mapping would then be wrong.

Usage: $PYTHON_EXE scripts/drc_windows.py --columns 28 --rows 19 RUN_DIR [RUN_DIR ...]
"""
import argparse
import glob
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with a drc/ folder")
    args = parser.parse_args()
    union = set()
    for run in args.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            print(f"DRC WINDOWS FAIL: no window in {run}/drc")
            return 1
        places = set()
        for path in paths:
            try:
                x, y, width, height = window_centre(path)
            except ValueError as error:
                print(f"DRC WINDOWS FAIL: {error}")
                return 1
            place = (int(x / (width / args.columns)), int(y / (height / args.rows)))
            if place in places:
                print(f"DRC WINDOWS FAIL: two windows of {run} at column {place[0]}, row {place[1]}")
                return 1
            places.add(place)
        union |= places
        print(f"{run}: {len(places)} windows")
    total = args.columns * args.rows
    print(f"together: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

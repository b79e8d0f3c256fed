"""Map the windows that the sign-off's DRC draws judged onto the die's grid of windows.

Usage: drc_windows.py GDS COLUMNS ROWS DRC_FOLDER...

The GDS is the one that the draws judged. Its standard cells, fill and taps included, are counted in
each window, so that the map shows which windows holding cells no draw has reached.
"""
import glob
import sys

import klayout.db as db

BOUNDARY_LAYER = 235


def window_of(path, width, height):
    """Grid window of a window GDS, and whether it holds no more than one cell's site."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = {}
    spots = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        box = db.Region(top.begin_shapes_rec(index)).bbox()
        if box.empty():
            continue
        box = box.to_dtype(layout.dbu)
        # Shapes clipped to a window fit in it with the clip margin. Longer ones, such as straps,
        # are not clipped and place nothing. A spot is a single cell's site. Each layer votes with
        # its area, because a column of cells at the window's edge can lean into the next one.
        if box.width() > width + 2 or box.height() > height + 2:
            continue
        if box.width() < 2 and box.height() < 2:
            spots.append(box)
            continue
        key = (int(box.center().x // width), int(box.center().y // height))
        votes[key] = votes.get(key, 0) + box.area()
    if not votes and not spots:
        raise SystemExit(f"{path}: no clipped shapes, so the window cannot be placed")
    if votes:
        return max(votes, key=votes.get), False
    center = spots[0].center()
    return (int(center.x // width), int(center.y // height)), True


def main():
    gds = sys.argv[1]
    columns, rows = int(sys.argv[2]), int(sys.argv[3])
    layout = db.Layout()
    layout.read(gds)
    die = layout.top_cell().dbbox_per_layer(layout.find_layer(BOUNDARY_LAYER, 0))
    if die.empty():
        raise SystemExit(f"{gds}: no die boundary on layer {BOUNDARY_LAYER}")
    width, height = die.width() / columns, die.height() / rows
    top = layout.top_cell()
    logic = set()
    for instance in top.each_inst():
        if "_ASAP7_75t_" not in instance.cell.name:
            continue
        center = instance.dbbox().center()
        logic.add((int(center.x // width), int(center.y // height)))
    judged = set()
    for folder in sys.argv[4:]:
        paths = sorted(glob.glob(f"{folder}/window*.gds"))
        if not paths:
            raise SystemExit(f"{folder}: no window files")
        grid = set()
        sparse = 0
        for path in paths:
            window, single_site = window_of(path, width, height)
            grid.add(window)
            sparse += single_site
        new = len(grid - judged)
        judged |= grid
        print(f"{folder}: {len(paths)} windows on {len(grid)} grid windows ({new} new), {sparse} of them a single cell's site")
    print(f"judged: {len(judged)} of {columns * rows} grid windows of {width:.3f} x {height:.3f} um")
    print(f"windows with standard cells: {len(logic)}, judged {len(logic & judged)}, not judged {len(logic - judged)}")
    print(f"windows without standard cells: {columns * rows - len(logic)}, judged {len(judged - logic)}")
    print("map, top row first (# judged, o cells and not judged, . neither):")
    for row in reversed(range(rows)):
        marks = []
        for column in range(columns):
            window = (column, row)
            marks.append("#" if window in judged else "o" if window in logic else ".")
        print("  " + "".join(marks))


if __name__ == "__main__":
    main()

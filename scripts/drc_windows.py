# Windows covered by sign-off's DRC draws

import glob
import math
import os
import sys

import klayout.db as db

# Read the die and the draws
# Sign-off cuts the die into windows of about 10 um and checks a fifth of
# them per draw, each from a GDS clip of its own with a margin round it.
if len(sys.argv) < 3:
    sys.exit("usage: drc_windows.py DIE_WIDTH_UM,DIE_HEIGHT_UM DRC_FOLDER...")
die_width, die_height = (float(value) for value in sys.argv[1].split(","))
columns = round(die_width / 10.0)
rows = round(die_height / 10.0)
window_width = die_width / columns
window_height = die_height / rows
folders = sys.argv[2:]
print(f"drc windows: die {die_width} x {die_height} um, {columns} x {rows} = {columns * rows} windows")


def fail(message):
    sys.exit(f"drc windows: FAIL {message}")


# Routing layers M2 to M9 and vias V1 to V9 of the platform's layer map
ROUTING_LAYERS = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0),
                  (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0), (95, 0)}


# Find the window of one clip
# The clip keeps every shape that touches the window and its margin, so rails
# and straps reach far beyond it along their length. Across their length they
# lie inside, so shapes under 1 um wide give the window's x range, and shapes
# under 1 um tall its y range. Only the routing layers count. A cell that
# touches the margin is kept whole, and the narrow shapes at its far edge
# once put a clip across two windows.
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    narrow = round(1.0 / layout.dbu)
    x_range = db.Box()
    y_range = db.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in ROUTING_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        x_range += region.with_bbox_width(0, narrow, False).bbox()
        y_range += region.with_bbox_height(0, narrow, False).bbox()
    if x_range.empty() or y_range.empty():
        fail(f"{path} holds no narrow shape to place the window by")
    center_x = (x_range.left + x_range.right) / 2 * layout.dbu
    center_y = (y_range.bottom + y_range.top) / 2 * layout.dbu
    span_x = x_range.width() * layout.dbu
    span_y = y_range.height() * layout.dbu
    if span_x > 2 * window_width or span_y > 2 * window_height:
        fail(f"{path} spans {span_x:.2f} x {span_y:.2f} um, more than one window")
    column = min(columns - 1, math.floor(center_x / window_width))
    row = min(rows - 1, math.floor(center_y / window_height))
    return column, row


# List the windows of each draw
covered = set()
for folder in folders:
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        fail(f"{folder} holds no window clip")
    windows = set()
    for clip in clips:
        windows.add(window_of(clip))
    if len(windows) != len(clips):
        fail(f"{folder} has {len(clips)} clips in only {len(windows)} windows")
    new = windows - covered
    covered |= windows
    print(f"drc windows: {folder}: {len(windows)} windows, {len(new)} new, {len(covered)} covered in all")

# Report the windows left
left = sorted((column, row) for column in range(columns) for row in range(rows) if (column, row) not in covered)
print(f"drc windows: {len(covered)} of {columns * rows} covered, {len(left)} left")
for column, row in left:
    print(f"drc windows: left column {column} row {row}, x {column * window_width:.1f} y {row * window_height:.1f} um")

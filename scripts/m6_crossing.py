# M6 demand and capacity over macros

import re
import sys

# Read the arguments
# The guides come from global routing, and the DEF is the same stage's, so
# that macros, tracks and power straps match the guides.
if len(sys.argv) < 4:
    sys.exit("usage: m6_crossing.py GLOBAL_ROUTE.def route.guide \"LEF files\" [MACRO_INSTANCE...]\n"
             "  The default instances are the save area's and the store's macros.")
def_file, guide_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3].split()
instances = sys.argv[4:] or [
    "u_ctx.u_sram_0.u_macro", "u_ctx.u_sram_1.u_macro",
    "u_prim_store.u_sram_0.u_macro", "u_prim_store.u_sram_1.u_macro",
]
LAYER = "M6"


def fail(message):
    print(f"m6: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# Read the layer's rules and the macro sizes from the LEF files
width = spacing = None
sizes = {}
for lef in lef_files:
    layer_name = None
    master = None
    for line in read_lines(lef):
        match = re.match(r"\s*(LAYER|MACRO)\s+(\S+)\s*$", line)
        if match and match.group(1) == "LAYER" and master is None:
            layer_name = match.group(2)
            continue
        if match and match.group(1) == "MACRO":
            layer_name = None
            master = match.group(2)
            continue
        match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
        if master is not None and match:
            sizes[master] = (float(match.group(1)), float(match.group(2)))
        if layer_name != LAYER:
            continue
        match = re.match(r"\s*(WIDTH|SPACING)\s+([0-9.]+)\s*;", line)
        if match and match.group(1) == "WIDTH" and width is None:
            width = float(match.group(2))
        elif match and match.group(1) == "SPACING" and spacing is None:
            spacing = float(match.group(2))
if width is None or spacing is None:
    fail(f"no LEF file gives a width and spacing for {LAYER}")
print(f"m6: {LAYER} wire {width} um, spacing {spacing} um, {len(sizes)} masters from {len(lef_files)} LEF files")

# Read the macros, tracks and power straps of the DEF
dbu = None
tracks = None
grid = {}
macros = {}
straps = []
section = None
for number, line in enumerate(read_lines(def_file), 1):
    if dbu is None:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            dbu = int(match.group(1))
        continue
    match = re.match(rf"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER {LAYER} ;", line)
    if match:
        tracks = tuple(int(value) for value in match.groups())
        continue
    match = re.match(r"GCELLGRID ([XY]) (-?\d+) DO \d+ STEP (\d+) ;", line)
    if match:
        grid.setdefault(match.group(1), (int(match.group(2)), int(match.group(3))))
        continue
    match = re.match(r"(COMPONENTS|SPECIALNETS) \d+ ;", line)
    if match:
        section = match.group(1)
        continue
    if line.startswith("END "):
        section = None
        continue
    if section == "COMPONENTS" and "FIXED" in line:
        match = re.match(r"\s*- (\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;", line)
        if match and match.group(1) in instances:
            macros[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    elif section == "SPECIALNETS":
        match = re.search(rf"(?:NEW|ROUTED) {LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*)", line)
        if match and int(match.group(1)) > 0:
            strap_width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if y0 != y1:
                fail(f"{def_file} line {number}: {LAYER} strap is not horizontal")
            straps.append((min(int(x0), int(x1)), max(int(x0), int(x1)), int(y0), int(strap_width)))
if dbu is None:
    fail(f"{def_file} gives no units")
if tracks is None:
    fail(f"{def_file} has no {LAYER} tracks")
if set(grid) != {"X", "Y"} or grid["X"] != grid["Y"] or grid["X"][0] != 0:
    fail(f"{def_file} has no square gcell grid from the origin")
gcell = grid["X"][1]
missing = [name for name in instances if name not in macros]
if missing:
    fail(f"{def_file} has no fixed macro {missing[0]}")
print(f"m6: {len(macros)} macros, {tracks[1]} {LAYER} tracks at {tracks[2] / dbu} um, "
      f"{len(straps)} {LAYER} power straps, gcell {gcell / dbu} um, from {def_file}")

# Take each macro's box from its LEF size and orientation
for name, (master, x, y, orient) in macros.items():
    if master not in sizes:
        fail(f"no LEF file gives the size of {master}")
    size_x, size_y = (round(value * dbu) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    macros[name] = (master, orient, x, y, x + size_x, y + size_y)

# Read the guides of the layer
# Each net lists boxes of gcells by layer.
guides = {}
net = None
inside = False
for number, line in enumerate(read_lines(guide_file), 1):
    line = line.strip()
    if not line:
        continue
    if line == "(":
        if net is None or inside:
            fail(f"{guide_file} line {number} does not parse")
        inside = True
        continue
    if line == ")":
        if not inside:
            fail(f"{guide_file} line {number} does not parse")
        inside = False
        net = None
        continue
    if not inside:
        if " " in line:
            fail(f"{guide_file} line {number} does not parse")
        net = line
        continue
    fields = line.split()
    if len(fields) != 5 or not all(re.fullmatch(r"-?\d+", value) for value in fields[:4]):
        fail(f"{guide_file} line {number} does not parse")
    x0, y0, x1, y1 = (int(value) for value in fields[:4])
    if x1 <= x0 or y1 <= y0:
        fail(f"{guide_file} line {number} has an empty box")
    if fields[4] == LAYER:
        guides.setdefault(net, []).append((x0, y0, x1, y1))
if inside or net is not None:
    fail(f"{guide_file} ends inside net {net}")
if not guides:
    fail(f"{guide_file} holds no {LAYER} guide")
print(f"m6: {len(guides)} nets with {LAYER} guides from {guide_file}")


# Count the usable tracks of one gcell row over a span of x
# A track is lost where its wire would come closer than the spacing to a strap.
def usable_tracks(row_y0, row_y1, span_x0, span_x1):
    first, count, step = tracks
    start = max(0, -(-(row_y0 - first) // step))
    end = min(count, -(-(row_y1 - first) // step))
    usable = 0
    for index in range(start, end):
        y = first + index * step
        blocked = False
        for strap_x0, strap_x1, strap_y, strap_width in straps:
            reach = strap_width / 2 + spacing * dbu + width * dbu / 2
            if strap_x0 < span_x1 and strap_x1 > span_x0 and abs(y - strap_y) < reach:
                blocked = True
                break
        if not blocked:
            usable += 1
    return usable


# Measure each macro
# The columns and rows are the gcells whose centres lie over the macro. The
# demand of a column is the number of nets with a guide in each of its gcells,
# summed over the rows. A net crosses the macro when its guides reach both its
# outer columns. A gcell is full when its nets take every usable track.
print(f"m6: {'macro':32} {'orient':6} {'x (um)':>16} {'tracks':>6} {'usable':>6} "
      f"{'worst':>6} {'mean':>6} {'share':>6} {'cross':>6} {'full gcells':>11}")
over_capacity = []
for name in instances:
    master, orient, x0, y0, x1, y1 = macros[name]
    columns = [column for column in range(x0 // gcell, x1 // gcell + 1)
               if x0 <= column * gcell + gcell // 2 < x1]
    rows = [row for row in range(y0 // gcell, y1 // gcell + 1)
            if y0 <= row * gcell + gcell // 2 < y1]
    if not columns or not rows:
        fail(f"{name} covers no whole gcell")
    capacity = {row: usable_tracks(row * gcell, (row + 1) * gcell, x0, x1) for row in rows}
    first, count, step = tracks
    all_tracks = sum(1 for index in range(count) if rows[0] * gcell <= first + index * step < (rows[-1] + 1) * gcell)
    usage = {}
    crossing = 0
    column_set = set(columns)
    row_set = set(rows)
    for net, boxes in guides.items():
        cells = set()
        for box_x0, box_y0, box_x1, box_y1 in boxes:
            if box_x1 <= x0 or box_x0 >= x1 or box_y1 <= y0 or box_y0 >= y1:
                continue
            for column in range(box_x0 // gcell, -(-box_x1 // gcell)):
                if column not in column_set:
                    continue
                for row in range(box_y0 // gcell, -(-box_y1 // gcell)):
                    if row in row_set:
                        cells.add((column, row))
        for cell in cells:
            usage[cell] = usage.get(cell, 0) + 1
        touched = {column for column, row in cells}
        if columns[0] in touched and columns[-1] in touched:
            crossing += 1
    demand = [sum(usage.get((column, row), 0) for row in rows) for column in columns]
    usable = sum(capacity.values())
    full = sum(1 for (column, row), used in usage.items() if used >= capacity[row])
    gcells = len(columns) * len(rows)
    worst = max(demand)
    mean = sum(demand) / len(demand)
    print(f"m6: {name:32} {orient:6} {x0 / dbu:7.2f} {x1 / dbu:7.2f} {all_tracks:6d} {usable:6d} "
          f"{worst:6d} {mean:6.0f} {100.0 * worst / usable:5.1f}% {crossing:6d} {full:5d} of {gcells:4d}")
    if worst > usable:
        over_capacity.append(f"{name} needs {worst} of {usable} usable tracks")

# Judge the demand
if over_capacity:
    fail(over_capacity[0])
print(f"m6: PASS {len(instances)} macros, {LAYER} demand within the usable tracks over each")

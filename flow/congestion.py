# Congestion map

# Runs in the KLayout application, like flow/image.py, whose Qt draws the
# text of the title and the colour scale. GUIDES is the router's guide file,
# GRID the grid file of flow/congestion.tcl, IMAGE the picture to write.

import bisect
import collections
import os

import pya

guide_file = os.environ["GUIDES"]
grid_file = os.environ["GRID"]
image_file = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "1000"))
print(f"congestion: {guide_file} and {grid_file} to {image_file}")

# Stop with an error: the application exits 0 on sys.exit
def fail(message):
    print(f"FAIL: {message}", flush=True)
    raise RuntimeError(f"congestion: {message}")

# Stop on a missing or empty guide file
if not os.path.exists(guide_file) or os.path.getsize(guide_file) == 0:
    fail(f"{guide_file} is missing or empty")

# Read the grid file
layers = {}
straps = collections.defaultdict(list)
macros = []
gcells = {}
layout = units = die = None
with open(grid_file) as stream:
    for number, line in enumerate(stream, 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        try:
            if words[0] == "layout":
                layout = words[1:3]
            elif words[0] == "units":
                units = float(words[1])
            elif words[0] == "die":
                die = [int(word) for word in words[1:5]]
            elif words[0] == "gcells":
                gcells[words[1]] = [int(word) for word in words[2:]]
            elif words[0] == "layer":
                numbers = [int(word) for word in words[5:]]
                layers[words[1]] = {"direction": words[2], "pitch": int(words[3]), "adjustment": float(words[4]),
                                    "tracks": [numbers[start:start + 3] for start in range(0, len(numbers), 3)]}
            elif words[0] == "strap":
                straps[words[1]].append([int(word) for word in words[2:6]])
            elif words[0] == "macro":
                macros.append(([int(word) for word in words[2:6]], set(words[6:])))
            else:
                raise ValueError(words[0])
        except (ValueError, IndexError):
            fail(f"{grid_file}:{number}: cannot read '{line.strip()}'")
if None in (layout, units, die) or not layers or set(gcells) != {"x", "y"}:
    fail(f"{grid_file} lacks the layout, units, die, layers or gcells")
columns = gcells["x"]
rows = gcells["y"]
edges_x = columns + [die[2]]
edges_y = rows + [die[3]]
directions = {"horizontal": sorted(name for name, layer in layers.items() if layer["direction"] == "horizontal"),
              "vertical": sorted(name for name, layer in layers.items() if layer["direction"] == "vertical")}
print(f"congestion: {layout[0]} ({layout[1]}), {len(columns)} x {len(rows)} gcells, "
      f"horizontal {' '.join(directions['horizontal'])}, vertical {' '.join(directions['vertical'])}, "
      f"{sum(len(boxes) for boxes in straps.values())} straps, {len(macros)} macros")

# Capacity of each gcell on each layer, in tracks: the tracks that cross it,
# less the length that straps and macro obstructions take, less the layer's
# adjustment. A track counts as blocked where a shape, grown by half a pitch,
# covers it.
capacity = {}
for name, layer in layers.items():
    horizontal = layer["direction"] == "horizontal"
    along, across = (edges_x, edges_y) if horizontal else (edges_y, edges_x)
    positions = sorted(start + index * step for start, count, step in layer["tracks"] for index in range(count))
    cells = [[0.0] * (len(across) - 1) for _ in range(len(along) - 1)]
    for position in positions:
        row = bisect.bisect_right(across, position) - 1
        if 0 <= row < len(across) - 1:
            for column in range(len(along) - 1):
                cells[column][row] += 1.0

    # Take off the blocked lengths, each interval merged per track first
    shapes = list(straps[name]) + [box for box, blocked in macros if name in blocked]
    blocked = collections.defaultdict(list)
    grow = layer["pitch"] // 2 - 1
    for x0, y0, x1, y1 in shapes:
        low, high, start, end = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        first = bisect.bisect_left(positions, low - grow)
        last = bisect.bisect_right(positions, high + grow)
        for position in positions[first:last]:
            blocked[position].append((start, end))
    for position, intervals in blocked.items():
        row = bisect.bisect_right(across, position) - 1
        if not 0 <= row < len(across) - 1:
            continue
        intervals.sort()
        merged = [list(intervals[0])]
        for start, end in intervals[1:]:
            if start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        for start, end in merged:
            first = max(bisect.bisect_right(along, start) - 1, 0)
            for column in range(first, len(along) - 1):
                if along[column] >= end:
                    break
                overlap = min(end, along[column + 1]) - max(start, along[column])
                if overlap > 0:
                    cells[column][row] -= overlap / (along[column + 1] - along[column])
    share = 1.0 - layer["adjustment"]
    if not horizontal:
        cells = [list(line) for line in zip(*cells)]
    capacity[name] = [[max(value, 0.0) * share for value in line] for line in cells]

# Read the guides. A box that runs over two or more gcells along its layer's
# direction is a wire and takes one track in each gcell it covers, once for
# each net; a box of one gcell only joins layers or reaches a pin, and takes
# none, as in the router's own count.
demand = {name: collections.Counter() for name in layers}
nets = 0
boxes = 0
other_layers = collections.Counter()
with open(guide_file) as stream:
    net = None
    opened = False
    used = set()
    for number, line in enumerate(stream, 1):
        words = line.split()
        if not words:
            continue
        if net is None and len(words) == 1 and words[0] not in ("(", ")"):
            net = words[0]
            continue
        if words == ["("] and net is not None and not opened:
            opened = True
            continue
        if words == [")"] and opened:
            for name, column, row in used:
                demand[name][column, row] += 1
            nets += 1
            net = None
            opened = False
            used = set()
            continue
        if not opened or len(words) != 5:
            fail(f"{guide_file}:{number}: cannot read '{line.strip()}'")
        try:
            x0, y0, x1, y1 = (int(word) for word in words[:4])
        except ValueError:
            fail(f"{guide_file}:{number}: cannot read '{line.strip()}'")
        boxes += 1
        name = words[4]
        if name not in layers:
            other_layers[name] += 1
            continue
        first_column = bisect.bisect_right(edges_x, x0) - 1
        last_column = bisect.bisect_left(edges_x, x1) - 1
        first_row = bisect.bisect_right(edges_y, y0) - 1
        last_row = bisect.bisect_left(edges_y, y1) - 1
        if layers[name]["direction"] == "horizontal":
            if last_column == first_column:
                continue
        elif last_row == first_row:
            continue
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                used.add((name, column, row))
if net is not None:
    fail(f"{guide_file} ends inside the guides of {net}")
if nets == 0:
    fail(f"{guide_file} holds no net")
skipped = ", ".join(f"{count} on {name}" for name, count in sorted(other_layers.items()))
print(f"congestion: {nets} nets, {boxes} guide boxes{f' ({skipped} not counted)' if skipped else ''}")

# Worse direction in each gcell, demand over capacity; a gcell with demand
# and no capacity counts as full twice over
usage = [[0.0] * len(rows) for _ in columns]
worst = (0.0, "", 0, 0)
for column in range(len(columns)):
    for row in range(len(rows)):
        for direction, names in directions.items():
            need = sum(demand[name][column, row] for name in names)
            room = sum(capacity[name][column][row] for name in names)
            value = need / room if room > 0 else (2.0 if need else 0.0)
            if value > usage[column][row]:
                usage[column][row] = value
            if value > worst[0]:
                worst = (value, direction, column, row)
for direction, names in directions.items():
    need = sum(sum(demand[name].values()) for name in names)
    room = sum(sum(map(sum, capacity[name])) for name in names)
    print(f"congestion: {direction} demand {need} of {room:.0f} tracks, {100 * need / room:.1f}%")
count = len(columns) * len(rows)
above_80 = sum(value > 0.8 for line in usage for value in line)
above_100 = sum(value > 1.0 for line in usage for value in line)
value, direction, column, row = worst
centre_x = (edges_x[column] + edges_x[column + 1]) / 2 / units
centre_y = (edges_y[row] + edges_y[row + 1]) / 2 / units
print(f"congestion: {100 * above_80 / count:.2f}% of gcells above 80%, {100 * above_100 / count:.2f}% above 100%")
print(f"congestion: worst gcell {100 * value:.0f}% {direction} at ({centre_x:.2f}, {centre_y:.2f}) um, "
      f"gcell ({column}, {row})")

# Colour of a usage: blue through green and yellow to red at 100%, dark red
# above it
stops = [(0.0, (49, 54, 149)), (0.4, (69, 177, 112)), (0.7, (254, 224, 75)), (1.0, (215, 48, 39)),
         (1.2, (110, 0, 20))]

def colour(value):
    value = min(value, stops[-1][0])
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return pya.QColor(*(round(a + (b - a) * part) for a, b in zip(first, second)))
    return pya.QColor(*stops[-1][1])

# Draw the map with the title above and the colour scale below
die_width = (die[2] - die[0]) / units
die_height = (die[3] - die[1]) / units
margin = 0.02 * width
scale = (width - 2 * margin) / die_width
row_pitch = round(0.028 * width)
top = 2.2 * row_pitch
height = round(top + die_height * scale + 3.6 * row_pitch)
image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
font = pya.QFont("DejaVu Sans")
font.setPixelSize(round(0.6 * row_pitch))
painter.setFont(font)
metrics = painter.fontMetrics()

def pixel(x, y):
    return pya.QPointF(margin + (x - die[0]) / units * scale, top + (die[3] - y) / units * scale)

def label(string, point):
    painter.drawText(pya.QPointF(point.x - metrics.horizontalAdvance(string) / 2, point.y + metrics.ascent() / 2 - 1),
                     string)

for column in range(len(columns)):
    for row in range(len(rows)):
        corner = pixel(edges_x[column], edges_y[row + 1])
        far = pixel(edges_x[column + 1], edges_y[row])
        painter.fillRect(pya.QRectF(corner.x, corner.y, far.x - corner.x + 0.5, far.y - corner.y + 0.5),
                         colour(usage[column][row]))

# Outline the SRAMs and the die
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setBrush(pya.QBrush())
painter.setPen(pya.QPen(pya.QBrush(pya.QColor("#ffffff")), 2.0))
for (x0, y0, x1, y1), blocked in macros:
    corner = pixel(x0, y1)
    far = pixel(x1, y0)
    painter.drawRect(pya.QRectF(corner.x, corner.y, far.x - corner.x, far.y - corner.y))
painter.setPen(pya.QPen(pya.QBrush(pya.QColor("#000000")), 2.0))
corner = pixel(die[0], die[3])
far = pixel(die[2], die[1])
painter.drawRect(pya.QRectF(corner.x, corner.y, far.x - corner.x, far.y - corner.y))

# Write the title
painter.setPen(pya.QColor("#000000"))
name = layout[0] if layout[1] == "base" else f"{layout[0]}_{layout[1]}"
title = (f"{name} ({die_width:.2f} x {die_height:.2f} um) at global route: demand over capacity, "
         f"worse direction per gcell")
label(title, pya.QPointF(width / 2, row_pitch))

# Draw the colour scale with its percent values and the figures beside it
bar_left = margin
bar_width = 0.42 * width
bar_top = far.y + 0.8 * row_pitch
steps = 240
for step in range(steps):
    painter.fillRect(pya.QRectF(bar_left + bar_width * step / steps, bar_top, bar_width / steps + 0.5, 0.8 * row_pitch),
                     colour(stops[-1][0] * step / steps))
for percent in range(0, 121, 20):
    x = bar_left + bar_width * percent / 120
    painter.fillRect(pya.QRectF(x - 0.5, bar_top + 0.8 * row_pitch, 1.0, 0.3 * row_pitch), pya.QColor("#000000"))
    label(f"{percent}%", pya.QPointF(x, bar_top + 1.6 * row_pitch))
figures = [f"{100 * above_80 / count:.2f}% of {count} gcells above 80%, {100 * above_100 / count:.2f}% above 100%",
           f"worst {100 * value:.0f}% {direction} at ({centre_x:.1f}, {centre_y:.1f}) um; SRAMs in white"]
for line, string in enumerate(figures):
    painter.drawText(pya.QPointF(bar_left + bar_width + 2 * margin, bar_top + (line + 0.7) * row_pitch), string)
painter.end()

image.setText("Comment", f"Generated by flow/congestion.py from {os.path.basename(guide_file)}")
if not image.save(image_file, "PNG"):
    fail(f"cannot write {image_file}")
print(f"congestion: {image_file} written, {width} x {height} pixels")

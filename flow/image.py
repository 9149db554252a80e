# Layout picture

# doc/layout.png is generated: make layout-picture writes it from the final
# layouts of the base and the compact derivative, side by side at one scale
# with the spare groups marked, and make images writes spare/placed.png from
# the placed DEF. DEF names one layout or several, separated by spaces, and
# LABELS their titles, separated by semicolons. CHANGED names a metal-only
# ECO's list of layers and nets, whose wires and used spares are then marked
# on its one layout. The script runs in the KLayout application, whose Qt
# draws the text.

import collections
import fnmatch
import os
import re

import pya

platform = os.environ["PLATFORM_DIR"]
def_files = os.environ["DEF"].split()
labels = [label.strip() for label in os.environ.get("LABELS", "").split(";") if label.strip()]
image_file = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "1200"))
changed_file = os.environ.get("CHANGED", "")
print(f"picture: {' '.join(def_files)} to {image_file}")

# Stop with an error: the application exits 0 on sys.exit
def fail(message):
    raise RuntimeError(f"picture: {message}")

if not def_files:
    fail("DEF names no layout")
if labels and len(labels) != len(def_files):
    fail(f"{len(def_files)} layouts but {len(labels)} labels")
if changed_file and len(def_files) > 1:
    fail("CHANGED marks one layout, but DEF names several")

# Read the cell sizes and the SRAM's signal pins
lef_folder = os.path.join(platform, "lef")
lefs = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += ["fakeram_256x128.lef"]
sizes = {}
pin_boxes = collections.defaultdict(pya.DBox)
for lef in lefs:
    macro = pin = None
    block = False
    with open(os.path.join(lef_folder, lef)) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                block = False
            elif words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and block and pin not in (None, "VDD", "VSS"):
                pin_boxes[macro] += pya.DBox(*map(float, words[1:5]))
print(f"picture: {len(sizes)} cell sizes, {len(pin_boxes)} SRAM views")

# Read the nets that a change rerouted, from its list of layers and nets
changed = set()
if changed_file:
    with open(changed_file) as stream:
        for line in stream:
            match = re.match(r"^layers: \d+ nets with changed shapes: (.*)$", line)
            if match:
                changed = set(match.group(1).split())
    if not changed:
        fail(f"{changed_file} names no changed net")

# Read a DEF's die, components, pins and signal nets, and the wires of the
# changed nets
def read_def(def_file):
    wires = []
    components = {}
    pins = []
    nets = []
    section = None
    die = None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                    die = pya.DBox(*numbers[:4])
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    name, master = words[1], words[2]
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    components[name] = (master, float(words[at + 1]) / units,
                                        float(words[at + 2]) / units, words[at + 4])
            elif section == "PINS":
                if words[0] == "-":
                    pin_name = words[1]
                    special = "SPECIAL" in words
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED") and not special:
                    pins.append((pin_name, float(words[3]) / units, float(words[4]) / units))
            elif section == "NETS":
                if words[0] == "-":
                    net = {"name": words[1], "pins": [], "use": "SIGNAL"}
                    nets.append(net)
                    connecting = True
                if connecting:
                    net["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0])
                    connecting = "+" not in words and ";" not in words
                if "USE" in words:
                    net["use"] = words[words.index("USE") + 1]
                if net["name"] in changed:
                    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
                    for start, end in zip(points, points[1:]):
                        x1, y1 = float(start[0]) / units, float(start[1]) / units
                        x2 = x1 if end[0] == "*" else float(end[0]) / units
                        y2 = y1 if end[1] == "*" else float(end[1]) / units
                        wires.append(pya.DBox(min(x1, x2) - 0.2, min(y1, y2) - 0.2, max(x1, x2) + 0.2, max(y1, y2) + 0.2))
    if die is None or not components:
        fail(f"{def_file} has no die area or no components")
    print(f"picture: die {die.width():.2f} x {die.height():.2f} um, {len(components)} components, "
          f"{len(pins)} pins, {len(nets)} nets")
    return die, components, pins, nets, wires

# Place each component's box
orientations = {"N": pya.DTrans.R0, "S": pya.DTrans.R180, "W": pya.DTrans.R90, "E": pya.DTrans.R270,
                "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135}

def placed_box(master, x, y, orientation, box=None):
    transform = pya.DTrans(orientations[orientation])
    outline = transform * pya.DBox(0, 0, *sizes[master])
    shift = pya.DVector(x - outline.left, y - outline.bottom)
    return (transform * (box or pya.DBox(0, 0, *sizes[master]))).moved(shift)

# Name the unit of every cell. Registers and wrapped cells carry the top-level
# instance in their names, while the logic of synthesis and repair is nameless
# and takes the unit of its nearest named neighbours across signal nets. Scan
# pins, clock nets and nets of more than 24 cells are left out, because they
# join units that share no logic; their buffers stay without a unit.
fillers = re.compile(r"^(FILLER|TAPCELL|DECAP)")

def name_units(components, nets):
    cells = {name: value for name, value in components.items()
             if not fillers.match(value[0]) and value[0] not in pin_boxes}
    missing = sorted({master for master, x, y, orientation in components.values() if master not in sizes})
    if missing:
        fail(f"no size for {' '.join(missing)}")
    unit_of = {}
    for name in cells:
        match = re.match(r"(u_[^./\\]+)[./]", name)
        if match:
            unit_of[name] = match.group(1)
    named = len(unit_of)
    neighbours = collections.defaultdict(list)
    for net in nets:
        if net["use"] != "SIGNAL":
            continue
        members = [inst for inst, pin in net["pins"] if inst in cells and pin not in ("SI", "SE")]
        if 2 <= len(members) <= 24:
            for member in members:
                neighbours[member].append(members)
    frontier = set(unit_of)
    rounds = 0
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in sorted(frontier):
            for members in neighbours[name]:
                for member in members:
                    if member not in unit_of:
                        votes[member][unit_of[name]] += 1
        for name, counter in votes.items():
            unit_of[name] = max(sorted(counter.items()), key=lambda item: item[1])[0]
        frontier = set(votes)
        rounds += 1
    print(f"picture: {len(cells)} cells, {named} named, {len(unit_of) - named} joined in {rounds} rounds, "
          f"{len(cells) - len(unit_of)} without a unit")
    return cells, unit_of

# Read every layout, its units and the spares on the changed nets
designs = []
for index, def_file in enumerate(def_files):
    die, components, pins, nets, wires = read_def(def_file)
    cells, unit_of = name_units(components, nets)
    used = set()
    if changed:
        ties = re.compile(r"^spare_\d+_\d+_(high|low|mux)$")
        for net in nets:
            if net["name"] in changed and not ties.match(net["name"]):
                used.update(inst for inst, pin in net["pins"] if inst.startswith("spare_"))
    designs.append({"label": labels[index] if labels else "", "die": die, "components": components,
                    "cells": cells, "unit_of": unit_of, "pins": pins, "wires": wires, "used": used})

# Colour the units in data flow order, then the control units
colours = {
    "u_ingress": "#17becf", "u_reference": "#bcbd22", "u_descrambler": "#9467bd",
    "u_writer": "#8c564b", "u_buffer": "#1f77b4", "u_correlator": "#ff7f0e",
    "u_cordic": "#e377c2", "u_fitter": "#2ca02c", "u_derotator": "#d62728",
    "u_interleaver": "#f0c000", "u_axi": "#ff9896", "u_csr": "#aec7e8",
    "u_sequencer": "#393b79", "u_reset": "#7f7f7f", "": "#c7c7c7",
}
unknown = sorted({unit for design in designs for unit in design["unit_of"].values()} - set(colours))
if unknown:
    fail(f"no colour for {' '.join(unknown)}")
sram_colour = "#505050"
channel_colour = "#fbe3b4"
spare_colour = "#ff00ff"
changed_colour = "#000000"
used_colour = "#00e000"

# Set one scale for all layouts, with room beside each die for the pin marks
# and the interface names, and place the dies side by side on one baseline
row_pitch = round(0.031 * width)
room = 1.5 * row_pitch
scale = (width - 2 * room * len(designs)) / sum(design["die"].width() for design in designs)
left = room / scale
for design in designs:
    die = design["die"]
    design["shift"] = pya.DVector(left - die.left, -die.bottom)
    design["die"] = die.moved(design["shift"])
    left += die.width() + 2 * room / scale
print(f"picture: {scale:.3f} pixels per um")

# Build the layers from the bottom up
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = []

def add_layer(shapes, fill, frame=None, pattern=0):
    index = layout.layer(len(layers) + 1, 0)
    top.shapes(index).insert(shapes)
    node = pya.LayerPropertiesNode()
    node.source = f"{len(layers) + 1}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int((frame or fill)[1:], 16)
    node.dither_pattern = pattern
    layers.append(node)

def to_box(box):
    return pya.Box.from_dbox(box * (1 / layout.dbu))

# Collect each layout's shapes, moved to its place
interfaces = [("tone input", ["tone_*"]), ("grid output", ["grid_*"]), ("AXI4-Lite", ["s_axi_*"]),
              ("clocks, resets", ["clk", "aclk", "rst_n", "aresetn"]), ("scan", ["scan_*"])]
channels = pya.Region()
boxes = collections.defaultdict(pya.Region)
squares = pya.Region()
wire_shapes = pya.Region()
used_marks = pya.Region()
bodies = pya.Region()
edges = pya.Region()
dies = pya.Region()
pin_marks = pya.Region()
sram_titles = []
spare_total = 0
depth = 11.0 / scale
half = max(0.2, 0.6 / scale)
for design in designs:
    shift, die, cells = design["shift"], design["die"], design["cells"]

    # Find the SRAMs and their signal pin edges
    srams = []
    for name, (master, x, y, orientation) in sorted(design["components"].items()):
        if master in pin_boxes:
            pin_box = pin_boxes[master]
            edge = pya.DBox(pin_box.left, pin_box.bottom, pin_box.left + 0.8, pin_box.top)
            title = re.sub(r"^.*?(u_sram[^./\\]*).*$", r"\1", name)
            srams.append((title, placed_box(master, x, y, orientation).moved(shift),
                          placed_box(master, x, y, orientation, edge).moved(shift)))
    print(f"picture: {len(srams)} SRAMs")

    # Shade each channel between two facing pin edges
    count = 0
    for title, body, edge in srams:
        if edge.left < body.center().x:
            continue
        facing = [other for other in srams
                  if other[2].left < other[1].center().x and other[2].left > edge.right
                  and other[2].top > edge.bottom and other[2].bottom < edge.top]
        if facing:
            other = min(facing, key=lambda item: item[2].left)
            channels.insert(to_box(pya.DBox(body.right, max(body.bottom, other[1].bottom),
                                            other[1].left, min(body.top, other[1].top))))
            count += 1
    print(f"picture: {count} channels")

    # Sort the cells by unit
    for name, (master, x, y, orientation) in cells.items():
        boxes[design["unit_of"].get(name, "")].insert(to_box(placed_box(master, x, y, orientation).moved(shift)))

    # Mark each spare group (spare_<column>_<row>_...) by the box round its cells
    spare_groups = collections.defaultdict(pya.DBox)
    for name, (master, x, y, orientation) in cells.items():
        match = re.match(r"spare_(\d+_\d+)_", name)
        if match:
            spare_groups[match.group(1)] += placed_box(master, x, y, orientation).moved(shift)
    for box in spare_groups.values():
        centre = box.center()
        side = max(box.width(), box.height(), 2.4) / 2
        squares.insert(to_box(pya.DBox(centre.x - side, centre.y - side, centre.x + side, centre.y + side)))
    spare_total += len(spare_groups)
    print(f"picture: {len(spare_groups)} spare groups marked")

    # Mark the changed nets' wires and the spares on them
    if changed:
        wire_shapes.insert([to_box(box.moved(shift)) for box in design["wires"]])
        for name in sorted(design["used"]):
            centre = placed_box(*cells[name]).moved(shift).center()
            used_marks.insert(to_box(pya.DBox(centre.x - 0.9, centre.y - 0.9, centre.x + 0.9, centre.y + 0.9)))
        print(f"picture: {len(design['wires'])} wire segments of {len(changed)} changed nets, "
              f"{len(design['used'])} used spares marked")

    # Keep the SRAMs, their pin edges and the die
    bodies.insert([to_box(body) for title, body, edge in srams])
    edges.insert([to_box(edge) for title, body, edge in srams])
    dies.insert(to_box(die))
    sram_titles += srams

    # Mark the pins outside the die edge and group them by interface
    extents = collections.defaultdict(pya.DBox)
    for pin_name, x, y in design["pins"]:
        x, y = x + shift.x, y + shift.y
        if x <= die.left + 0.5:
            mark = pya.DBox(die.left - depth, y - half, die.left, y + half)
        elif x >= die.right - 0.5:
            mark = pya.DBox(die.right, y - half, die.right + depth, y + half)
        elif y <= die.bottom + 0.5:
            mark = pya.DBox(x - half, die.bottom - depth, x + half, die.bottom)
        else:
            mark = pya.DBox(x - half, die.top, x + half, die.top + depth)
        pin_marks.insert(to_box(mark))
        bare = re.sub(r"\\?\[.*$", "", pin_name)
        interface = next((interface for interface, patterns in interfaces
                          if any(fnmatch.fnmatchcase(bare, pattern) for pattern in patterns)), None)
        if interface is None:
            fail(f"pin {pin_name} is in no interface")
        extents[interface] += mark
    design["extents"] = extents

# Stack the layers: channels, cells by unit, spares, changes, SRAMs, dies, pins
add_layer(channels, channel_colour)
for unit, colour in colours.items():
    if unit in boxes:
        add_layer(boxes[unit].merged(), colour)
if spare_total:
    add_layer(squares.merged(), spare_colour, "#000000")
if changed:
    add_layer(wire_shapes.merged(), changed_colour)
    add_layer(used_marks, used_colour, "#000000")
add_layer(bodies, sram_colour, "#000000")
add_layer(edges, "#ffffff")
add_layer(dies, "#000000", pattern=1)
add_layer(pin_marks, "#000000")

# Lay out the legend in as few rows as fit the width
font_size = round(0.75 * row_pitch)
font = pya.QFont("DejaVu Sans")
font.setPixelSize(font_size)
metrics = pya.QFontMetrics(font)
swatch = 0.7 * row_pitch
entries = [(unit, colour) for unit, colour in colours.items() if unit and unit in boxes]
entries += [("clock tree, buffers", colours[""]), ("SRAM, pin edge", sram_colour), ("SRAM channel", channel_colour)]
if spare_total:
    entries.append(("spare cell group", spare_colour))
if changed:
    entries += [("used spare", used_colour), ("changed net", changed_colour)]
for legend_rows in range(3, len(entries) + 1):
    columns = [entries[start:start + legend_rows] for start in range(0, len(entries), legend_rows)]
    widths = [swatch * 1.5 + max(metrics.horizontalAdvance(unit) for unit, colour in column) for column in columns]
    if sum(widths) + swatch * (len(columns) - 1) <= width - 2 * swatch:
        break

# Render the layouts, with room for the titles above and the legend below
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()
for node in layers:
    view.insert_layer(view.end_layers(), node)
view.max_hier()
headroom = 1.6 * row_pitch if labels else 0.4 * row_pitch
frame = pya.DBox(0, -(3.5 + legend_rows) * row_pitch / scale,
                 width / scale, max(design["die"].top for design in designs) + headroom / scale)
height = round(frame.height() * scale)
image = view.get_image_with_options(width, height, 0, 2, 0, frame, False)

def pixel(x, y):
    return pya.QPointF((x - frame.left) * scale, (frame.top - y) * scale)

# Write the labels: titles, SRAM names, pin interfaces, legend and scale bar
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
painter.setFont(font)

def label(string, point, angle=0, colour="#000000"):
    painter.save()
    painter.setPen(pya.QColor(colour))
    painter.translate(point)
    painter.rotate(angle)
    metrics = painter.fontMetrics()
    painter.drawText(pya.QPointF(-metrics.horizontalAdvance(string) / 2, metrics.ascent() / 2 - 1), string)
    painter.restore()

ceiling = max(design["die"].top for design in designs)
for design in designs:
    die = design["die"]
    if design["label"]:
        title = f"{design['label']}, {die.width():.2f} x {die.height():.2f} µm"
        label(title, pixel(die.center().x, ceiling) - pya.QPointF(0, 0.75 * row_pitch))

# Shrink the SRAM names' font where the SRAMs are drawn too small for it
longest = max((metrics.horizontalAdvance(title) for title, body, edge in sram_titles), default=1)
shortest = min((body.height() * scale for title, body, edge in sram_titles), default=longest)
sram_font = pya.QFont(font)
sram_font.setPixelSize(max(8, min(font_size, int(font_size * 0.9 * shortest / longest))))
painter.setFont(sram_font)

# Centre each SRAM's name on its body beside the pin edge, descenders
# included, so that the underscores stay off the white edge
descent = painter.fontMetrics().descent()
for title, body, edge in sram_titles:
    middle = (body.left + edge.left) / 2 if edge.center().x > body.center().x else (edge.right + body.right) / 2
    label(title, pixel(middle, body.center().y) - pya.QPointF(descent / 2, 0), -90, "#ffffff")
painter.setFont(font)

for design in designs:
    die = design["die"]
    for interface, box in design["extents"].items():
        if box.right <= die.left:
            label(interface, pixel(box.left, box.center().y) - pya.QPointF(row_pitch * 0.6, 0), -90)
        elif box.left >= die.right:
            label(interface, pixel(box.right, box.center().y) + pya.QPointF(row_pitch * 0.6, 0), -90)
        else:
            line = 2 if interface == "clocks, resets" else 1
            label(interface, pixel(box.center().x, box.bottom) + pya.QPointF(0, line * row_pitch))

spacing = (width - 2 * swatch - sum(widths)) / max(1, len(columns) - 1)
corner = pya.QPointF(swatch, pixel(0, 0).y + 3.5 * row_pitch)
for column, column_width in zip(columns, widths):
    for row, (unit, colour) in enumerate(column):
        y = corner.y + row * row_pitch
        painter.fillRect(pya.QRectF(corner.x, y - swatch / 2, swatch, swatch), pya.QColor(colour))
        if colour == sram_colour:
            painter.fillRect(pya.QRectF(corner.x + 0.75 * swatch, y - swatch / 2, 0.15 * swatch, swatch), pya.QColor("#ffffff"))
        painter.setPen(pya.QColor("#000000"))
        painter.drawText(pya.QPointF(corner.x + swatch * 1.5, y + metrics.ascent() / 2 - 1), unit)
    corner += pya.QPointF(column_width + spacing, 0)

bar = 50.0
last = designs[-1]["die"]
start = pixel(last.right - bar, last.bottom) + pya.QPointF(0, 1.5 * row_pitch)
painter.fillRect(pya.QRectF(start.x, start.y - 2, bar * scale, 4), pya.QColor("#000000"))
label(f"{bar:.0f} µm", start + pya.QPointF(bar * scale / 2, 0.6 * row_pitch))
painter.end()

image.setText("Comment", f"Generated by flow/image.py from {' and '.join(def_files)}")
if not image.save(image_file, "PNG"):
    fail(f"cannot write {image_file}")
print(f"picture: {image_file} written, {width} x {height} pixels")

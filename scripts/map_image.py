# ==========================================================================
# map_image.py
# Density and congestion map drawn by KLayout
# ==========================================================================

import math
import os
import re

import pya

DENSITY_STEPS = 20
DENSITY_FULL = 0.75
MACRO_COLOUR = 0x808080
DIE_COLOUR = 0x000000
MARKER_COLOURS = {"Horizontal": 0x00008B, "Vertical": 0x000000}
ORIENTATIONS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}

# image is set by klayout's -rd options, with density (a map from
# density_map.tcl) or macros (a macro placement list) and die ("width
# height" in um), and optionally congestion (a global route report).
image_path = image  # noqa: F821
options = globals()


def option(name):
    return options.get(name, "") or ""


def numbers(fields, path, line_number):
    try:
        return [float(field) for field in fields]
    except ValueError:
        raise ValueError(f"{path}:{line_number}: expected numbers, found {' '.join(fields)}")


# ---------------------------------------------------------------- inputs

def read_density(path):
    die, macros, bins = None, [], []
    with open(path) as density_file:
        for line_number, line in enumerate(density_file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "die":
                die = numbers(fields[1:5], path, line_number)
            elif fields[0] == "macro":
                macros.append(numbers(fields[2:6], path, line_number))
            elif fields[0] == "bin":
                bins.append(numbers(fields[1:8], path, line_number))
    if die is None or not macros or not bins:
        raise ValueError(f"{path}: die, macros and bins expected, found {len(macros)} macros and {len(bins)} bins")
    return die, macros, bins


# A placement list holds "name orientation x0 y0 x1 y1" lines and may end
# with a line of text, which is skipped.
def read_macros(path):
    macros = []
    with open(path) as place_file:
        for line_number, line in enumerate(place_file, 1):
            fields = line.split()
            if len(fields) == 6 and fields[1] in ORIENTATIONS:
                macros.append(numbers(fields[2:6], path, line_number))
    if not macros:
        raise ValueError(f"{path}: no macro lines")
    return macros


# The global route's congestion report, one block per grid cell over its
# capacity. An empty report means no overflow.
def read_congestion(path):
    markers = []
    direction = None
    overflow = None
    with open(path) as report:
        text = report.read()
    for line_number, line in enumerate(text.splitlines(), 1):
        found = re.match(r"\s*violation type: (\w+) congestion", line)
        if found:
            direction, overflow = found.group(1), None
            continue
        found = re.search(r"capacity:(-?\d+) usage:(-?\d+) overflow:(-?\d+)", line)
        if found:
            overflow = int(found.group(3))
            continue
        found = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", line)
        if found:
            if direction not in MARKER_COLOURS or overflow is None:
                raise ValueError(f"{path}:{line_number}: box without a violation type or overflow")
            markers.append((direction, overflow, [float(value) for value in found.groups()]))
            direction, overflow = None, None
    blocks = len(re.findall(r"violation type:", text))
    if blocks != len(markers) or (text.strip() and not markers):
        raise ValueError(f"{path}: {blocks} violation blocks but {len(markers)} complete markers")
    return markers


density_path = option("density")
macros_path = option("macros")
congestion_path = option("congestion")

if density_path:
    die, macros, bins = read_density(density_path)
elif macros_path:
    die_size = numbers(option("die").split(), "die option", 1)
    if len(die_size) != 2:
        raise ValueError("die must be given as \"width height\" in um")
    die = [0.0, 0.0] + die_size
    macros, bins = read_macros(macros_path), []
else:
    raise ValueError("density or macros must be given")

markers = read_congestion(congestion_path) if congestion_path else []

# ---------------------------------------------------------------- layout

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
colours = []


def layer_for(colour):
    if colour not in colours:
        colours.append(colour)
    return layout.layer(colours.index(colour) + 1, 0)


# Bins from white at no cells to full red at 75% of their free area and
# over, since placement spreads the cells to about 60% at most. Bins
# almost covered by a macro are left white.
for x0, y0, x1, y1, free, cells, density in bins:
    if free < 0.5:
        continue
    step = min(DENSITY_STEPS - 1, int(density / DENSITY_FULL * DENSITY_STEPS))
    fade = round(255 * (1 - step / (DENSITY_STEPS - 1)))
    top.shapes(layer_for(0xFF0000 | fade << 8 | fade)).insert(pya.DBox(x0, y0, x1, y1))

for x0, y0, x1, y1 in macros:
    top.shapes(layer_for(MACRO_COLOUR)).insert(pya.DBox(x0, y0, x1, y1))

# A grid cell is 0.57 um, two pixels at this size, so each marker is drawn
# as a square about its cell whose side grows with the overflow.
for direction, overflow, (x0, y0, x1, y1) in markers:
    side = 1.0 + 2.0 * math.sqrt(max(overflow, 1))
    centre = pya.DPoint((x0 + x1) / 2, (y0 + y1) / 2)
    box = pya.DBox(centre.x - side / 2, centre.y - side / 2, centre.x + side / 2, centre.y + side / 2)
    top.shapes(layer_for(MARKER_COLOURS[direction])).insert(box)

die_box = pya.DBox(*die)
corners = [die_box.p1, pya.DPoint(die_box.right, die_box.bottom), die_box.p2,
           pya.DPoint(die_box.left, die_box.top), die_box.p1]
top.shapes(layer_for(DIE_COLOUR)).insert(pya.DPath(corners, 0.4))

# ---------------------------------------------------------------- picture

# Layers are listed in the order they were filled, so markers and the die
# outline come last and are drawn over the bins and macros.
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for number, colour in enumerate(colours, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die_box.enlarged(0.5, 0.5))

width = 640
height = int(width * die_box.height() / die_box.width())
os.makedirs(os.path.dirname(image_path) or ".", exist_ok=True)
view.save_image(image_path, width, height)

overflow_total = sum(overflow for _, overflow, _ in markers)
print(f"{image_path}: {len(bins)} bins, {len(macros)} macros, {len(markers)} congestion markers "
      f"with overflow {overflow_total}")

# ==========================================================================
# layout_gds_image.py
# Pictures of the routed tile drawn from the final GDS
# ==========================================================================

# klayout -zz -r scripts/layout_gds_image.py -rd gds=GDS -rd image=PNG
#     [-rd picture=overview -rd lefs="MACRO.lef ..."]

import re
import struct
import zlib

import numpy
import pya

# GDS layer numbers of the kit's layer map, and their colours.
METALS = [
    ("M2", 20, 0x4a90d9), ("M3", 30, 0x5cb85c), ("M4", 40, 0xf0ad4e),
    ("M5", 50, 0xd9534f), ("M6", 60, 0x9b59b6), ("M7", 70, 0x1abc9c),
    ("M8", 80, 0x7f8c8d), ("M9", 90, 0x34495e),
]
# Each metal, M1 to M9, with the via layer above it
STACK = [(19, 21), (20, 25), (30, 35), (40, 45), (50, 55), (60, 65), (70, 75), (80, 85), (90, None)]
PIN_DATATYPE = 251
DIE_LAYER = 235

gds_path = gds      # noqa: F821
image_path = image  # noqa: F821
picture = globals().get("picture", "routed")


# ---------------------------------------------------------------- routed picture

def draw_routed():
    view = pya.LayoutView()
    view.load_layout(gds_path, False)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    for name, number, colour in METALS:
        props = pya.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.transparent = True
        view.insert_layer(view.end_layers(), props)

    # The die outline, hollow.
    props = pya.LayerPropertiesNode()
    props.source = f"{DIE_LAYER}/0@1"
    props.frame_color = 0x000000
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 2400, 1240)


# ---------------------------------------------------------------- overview picture

WIDTH_PX = 1200
MARGIN_UM = 2.0
WHITE = numpy.array([255.0, 255.0, 255.0])
CELL_COLOUR = 0xc0c0c0
MACRO_COLOUR = 0x707070
PIN_COLOUR = 0x000000

# Signal metal, bottom up: colour, the share of a pixel that shows in full
# colour (about the densest routing on the layer) and the opacity at full.
SIGNAL_METALS = [
    ("M2", 20, 0x9fc5e8, 0.45, 0.55), ("M3", 30, 0xb6d7a8, 0.45, 0.55),
    ("M4", 40, 0xf9cb9c, 0.40, 0.60), ("M5", 50, 0xe06666, 0.30, 0.85),
    ("M6", 60, 0x8e7cc3, 0.30, 0.85), ("M7", 70, 0x2a9d8f, 0.20, 0.90),
]
UNDRAWN_CELLS = re.compile(r"^(FILLER|DECAP|VIA)", re.IGNORECASE)


def rgb(colour):
    return numpy.array([(colour >> 16) & 0xff, (colour >> 8) & 0xff, colour & 0xff], dtype=float)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise RuntimeError(f"no macro size in {lef_paths}")
    return sizes


# The GDS names no net on its wires, so the supply is traced from the M8 and
# M9 straps through every via down to M1 and taken out of the picture.
def supply_regions(layout, top):
    extractor = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, top, []))
    extractor.threads = 4
    metals = [extractor.make_layer(layout.layer(metal, 0), f"metal{metal}") for metal, _ in STACK]
    vias = [extractor.make_layer(layout.layer(via, 0), f"via{via}") for _, via in STACK if via]
    for metal in metals:
        extractor.connect(metal)
    for index, via in enumerate(vias):
        extractor.connect(via)
        extractor.connect(metals[index], via)
        extractor.connect(via, metals[index + 1])
    extractor.extract_netlist()

    nets = {}
    for top_metal in (-1, -2):
        number = STACK[top_metal][0]
        for shape in top.shapes(layout.layer(number, 0)).each():
            net = extractor.probe_net(metals[top_metal], shape.bbox().center())
            if net:
                nets[net.cluster_id] = net
    if len(nets) != 2:
        raise RuntimeError(f"expected two supply nets on M8 and M9, found {len(nets)}")

    regions = {}
    for (number, _), metal in zip(STACK, metals):
        regions[number] = pya.Region()
        for net in nets.values():
            regions[number] += extractor.shapes_of_net(net, metal, True)
    return regions


def draw_overview():
    layout = pya.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    dbu = layout.dbu
    die = pya.Region(top.begin_shapes_rec(layout.layer(DIE_LAYER, 0))).bbox()
    if die.empty():
        raise RuntimeError(f"no die outline on layer {DIE_LAYER} in {gds_path}")

    # Raster over the die and a margin
    pixel = int(round((die.width() + 2 * MARGIN_UM / dbu) / WIDTH_PX))
    height_px = int((die.height() + 2 * MARGIN_UM / dbu) / pixel) + 1
    origin = pya.Point(die.left - int(MARGIN_UM / dbu), die.bottom - int(MARGIN_UM / dbu))

    def coverage(region):
        area = region.rasterize(origin, pya.Vector(pixel, pixel), WIDTH_PX, height_px)
        return numpy.array(area)[::-1] / float(pixel * pixel)

    canvas = numpy.ones((height_px, WIDTH_PX, 3)) * WHITE

    def paint(share, colour, opacity=1.0):
        alpha = numpy.clip(share, 0.0, 1.0)[..., None] * opacity
        canvas[:] = canvas * (1.0 - alpha) + rgb(colour) * alpha

    # Standard cells and macros
    sizes = macro_sizes(lefs.split())  # noqa: F821
    cells = pya.Region()
    macros = pya.Region()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in sizes:
            width, height = sizes[name]
            outline = pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
            macros.insert(outline.to_itype(dbu))
        elif not UNDRAWN_CELLS.match(name):
            cells.insert(instance.bbox())
    if macros.is_empty():
        raise RuntimeError(f"no macro of {sorted(sizes)} in {gds_path}")
    cells.merge()
    paint(coverage(cells), CELL_COLOUR)
    paint(coverage(macros), MACRO_COLOUR)

    # Signal routing, supply taken out
    supply = supply_regions(layout, top)
    for _, number, colour, full, opacity in SIGNAL_METALS:
        wires = pya.Region(top.shapes(layout.layer(number, 0))) - supply[number]
        paint(coverage(wires) / full, colour, opacity)

    # Signal pins, widened to show at this scale
    pins = pya.Region()
    for _, number, *_ in SIGNAL_METALS:
        pins += pya.Region(top.shapes(layout.layer(number, PIN_DATATYPE)))
    if pins.is_empty():
        raise RuntimeError(f"no signal pin in {gds_path}")
    grown = int(0.25 / dbu)
    paint(coverage(pins.sized(grown, grown * 4)), PIN_COLOUR)

    # Die outline
    frame = pya.Region(die) - pya.Region(die.enlarged(-pixel, -pixel))
    paint(coverage(frame), 0x000000)

    write_png(canvas.round().astype(numpy.uint8), image_path)


# An indexed PNG of the 256 commonest colours keeps the picture small. Each
# colour is binned at 4 bits a channel, and a rare bin takes the nearest of them.
def write_png(pixels, path):
    height_px, width_px, _ = pixels.shape
    bins = pixels.astype(numpy.int32) >> 4
    keys = (bins[..., 0] << 8 | bins[..., 1] << 4 | bins[..., 2]).ravel()
    _, inverse, counts = numpy.unique(keys, return_inverse=True, return_counts=True)
    flat = pixels.reshape(-1, 3).astype(float)
    means = numpy.stack([numpy.bincount(inverse, flat[:, channel]) for channel in range(3)], -1) / counts[:, None]
    kept = numpy.argsort(-counts)[:256]
    palette = means[kept]
    distance = ((means[:, None, :] - palette[None, :, :]) ** 2).sum(-1)
    index = distance.argmin(1)[inverse].astype(numpy.uint8).reshape(height_px, width_px)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    rows = b"".join(b"\x00" + row.tobytes() for row in index)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 3, 0, 0, 0)))
        png.write(chunk(b"tEXt", b"Comment\0Generated by make overview-image (scripts/layout_gds_image.py)"))
        png.write(chunk(b"PLTE", palette.round().astype(numpy.uint8).tobytes()))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


{"routed": draw_routed, "overview": draw_overview}[picture]()
print(f"wrote {image_path}")

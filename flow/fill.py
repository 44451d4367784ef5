# Chip fill
#
# Run as: klayout -zz -r flow/fill.py -rd input=G -rd output=G [-rd threads=4]

import re
import sys
import time

import klayout.db as db

for name in ("input", "output"):
    if name not in globals():
        print(f"fill: FAIL missing -rd {name}")
        sys.exit(1)
thread_count = int(globals().get("threads", 4))
start = time.time()


def progress(message):
    print(f"fill: {message} ({time.time() - start:.0f} s)", flush=True)


# Read the layout
layout = db.Layout()
layout.read(input)
top_cell = layout.top_cell()
dbu = layout.dbu
progress(f"read {input}, top cell {top_cell.name}")


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# Sort the top cell's instances
macro_pattern = re.compile(r"^RM_IHPSG13_")
pad_pattern = re.compile(r"^(sg13g2_(IOPad|Corner|Filler\d)|bondpad_)")
skip_pattern = re.compile(r"^VIA_|^sealring$|_DEF_FILL$")
blocks = db.Region()
bond_pads = db.Region()
cells = db.Region()
block_names = set()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if skip_pattern.search(name):
        continue
    box = instance.bbox()
    if macro_pattern.search(name) or pad_pattern.search(name):
        blocks.insert(box)
        block_names.add(name)
    if name.startswith("bondpad_"):
        bond_pads.insert(box)
    cells.insert(box)
blocks.merge()
cells.merge()
progress(f"{blocks.count()} macro and pad outlines, {len(block_names)} kinds")

# Find the inside of the seal ring
edge_seal = db.Region(top_cell.begin_shapes_rec(layer(39, 0))).merged()
inside = db.Region()
for polygon in edge_seal.each():
    polygon = db.Polygon(polygon)
    for hole in range(polygon.holes()):
        inside.insert(db.Polygon(list(polygon.each_point_hole(hole))))
if inside.is_empty():
    print("fill: FAIL no seal ring (EdgeSeal 39/0) in the layout, run fill after the seal ring")
    sys.exit(1)
progress(f"seal ring inside {inside.bbox().to_dtype(dbu)}")


def shapes_outside_blocks(layers):
    """Flat shapes of the given layers, without the macros' and pads' own layout."""
    iterators = []
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        iterator = top_cell.begin_shapes_rec(index)
        for name in block_names:
            iterator.unselect_cells(name)
        iterators.append(iterator)
    return iterators


def fill_area(obstacles, spacing, keep_out, margin, tile=200.0):
    """Area, tile by tile, that lies inside the seal ring and spacing away from the obstacles."""
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = thread_count
    processor.tile_size(tile, tile)
    processor.tile_origin(0, 0)
    processor.tile_border(spacing + 1.0, spacing + 1.0)
    allowed = inside.sized(-um(margin))
    processor.input("inside", allowed)
    processor.input("keep_out", keep_out)
    names = []
    for position, iterator in enumerate(obstacles):
        processor.input(f"o{position}", iterator)
        names.append(f"o{position}")
    result = db.Region()
    processor.output("result", result)
    processor.var("d", um(spacing))
    blocked = " + ".join(names) if names else "Region.new"
    processor.queue(f"_output(result, (_tile & inside) - keep_out - ({blocked}).sized(d))")
    processor.execute("fill area")
    return result


work_cell = layout.create_cell(f"{top_cell.name}_FILL_WORK")


def pattern_cell(name, shapes):
    cell = layout.create_cell(name)
    for target, box in shapes:
        cell.shapes(target).insert(db.DBox(*box).to_itype(dbu))
    return cell.cell_index()


def fill_passes(area, passes):
    """Fill the area with one pattern after the other, each in what the one before left."""
    for cell_index, width, height in passes:
        remaining = db.Region()
        work_cell.fill_region(area, cell_index, db.DBox(0, 0, width, height).to_itype(dbu),
                              db.Point(0, 0), remaining, db.Vector(0, 0), None)
        area = remaining


# Metal fill
# Metal2 is filled with rectangles cut from horizontal bands: in each band the stretches that
# are free over the band's whole height become fill, split to at most 5 um, so that a channel
# between two vertical wires takes a bar as wide as it allows (1 um at least). The SRAM
# macros, I/O cells and bond pads are kept clear by 1 um, as hard cells whose own layout
# is final.
# The other metals keep square and bar patterns, since bands took Metal4 and Metal5 past 60 %.
grid = 5
fill_width = (1.0, 5.0)
fill_gap = 0.42
trans_spacing = 1.0
band_heights = (5.0, 2.0, 1.0)
block_margin = 1.0


def snap_up(value):
    return -((-value) // grid) * grid


def snap_down(value):
    return (value // grid) * grid


def all_datatypes(number):
    """Every datatype of a layer number but the fill that this script adds."""
    return [(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())
            if info.layer == number and info.datatype != 22]


def metal_free_area(number):
    """Area inside the seal ring that is far enough from the layer's metal, the macros' and pads' included."""
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = thread_count
    processor.tile_size(200.0, 200.0)
    processor.tile_origin(0, 0)
    processor.tile_border(trans_spacing + 1.0, trans_spacing + 1.0)
    # Keep the input regions referenced until the run ends, since the processor does not.
    allowed = inside.sized(-um(1.0))
    keep_out = (bond_pads + blocks).sized(um(block_margin))
    processor.input("inside", allowed)
    processor.input("keep_out", keep_out)
    names = []
    for layer_number, datatype in all_datatypes(number) + [(160, 0)]:
        index = layout.find_layer(layer_number, datatype)
        if index is None:
            continue
        processor.input(f"m{len(names)}", top_cell.begin_shapes_rec(index))
        names.append(f"m{len(names)}")
    own_fill = layout.find_layer(number, 22)
    if own_fill is not None:
        processor.input(f"m{len(names)}", top_cell.begin_shapes_rec(own_fill))
        names.append(f"m{len(names)}")
    trans_index = layout.find_layer(26, 0)
    trans = top_cell.begin_shapes_rec(trans_index) if trans_index is not None else db.Region()
    processor.input("trans", trans)
    result = db.Region()
    processor.output("result", result)
    processor.var("d", um(fill_gap))
    processor.var("t", um(trans_spacing))
    metal = " + ".join(names) if names else "Region.new"
    processor.queue(f"_output(result, (_tile & inside) - keep_out - ({metal}).sized(d) - trans.sized(t))")
    processor.execute("fill area")
    return result


def band_pass(free, height, vertical):
    """Fill rectangles of one band height, and the free area that they leave."""
    gap = um(fill_gap)
    height = um(height)
    pitch = height + gap
    box = free.bbox()
    low, high = (box.bottom, box.top) if vertical else (box.left, box.right)
    low = snap_down(low)
    placed = db.Region()
    for parity in (0, 1):
        bands = db.Region()
        position = low + parity * pitch
        while position < high:
            if vertical:
                bands.insert(db.Box(box.left, position, box.right, position + height))
            else:
                bands.insert(db.Box(position, box.bottom, position + height, box.top))
            position += 2 * pitch
        blocked = bands - free
        blocked = blocked.sized(0, height, 2) if vertical else blocked.sized(height, 0, 2)
        for polygon in (bands - blocked).each():
            stretch = polygon.bbox()
            if vertical:
                start, stop = snap_up(stretch.left), snap_down(stretch.right)
            else:
                start, stop = snap_up(stretch.bottom), snap_down(stretch.top)
            length = stop - start
            if length < um(fill_width[0]):
                continue
            count = -(-(length + gap) // (um(fill_width[1]) + gap))
            piece = snap_down((length - (count - 1) * gap) // count)
            for step in range(count):
                first = start + step * (piece + gap)
                if vertical:
                    placed.insert(db.Box(first, stretch.bottom, first + piece, stretch.top))
                else:
                    placed.insert(db.Box(stretch.left, first, stretch.right, first + piece))
    return placed, free - placed.sized(gap)


# Fill Metal2 in bands
target = layer(10, 22)
free = metal_free_area(10)
progress(f"Metal2 area {free.area() * dbu * dbu / 1e6:.3f} mm2")
filled = 0
for height in band_heights:
    placed, free = band_pass(free, height, True)
    work_cell.shapes(target).insert(placed)
    filled += placed.area()
progress(f"Metal2 fill {filled * dbu * dbu / 1e6:.3f} mm2")

# Fill the other metals with patterns
# Metal4 lies nearer the wires than Metal1, Metal3 and Metal5, because the core's vertical
# routing leaves it only narrow gaps.
metal_layers = [("Metal1", 8, 0.6, "horizontal"), ("Metal3", 30, 1.0, "horizontal"), ("Metal4", 50, 0.6, "vertical"),
                ("Metal5", 67, 1.0, "horizontal")]
for metal_name, number, spacing, direction in metal_layers:
    target = layer(number, 22)
    obstacles = shapes_outside_blocks([(number, 0), (number, 2), (number, 22), (number, 23), (number, 24),
                                       (26, 0), (160, 0)])
    keep_out = blocks.sized(um(block_margin))
    area = fill_area(obstacles, spacing, keep_out, 1.0)
    bar = (1.0, 4.55) if direction == "vertical" else (4.55, 1.0)
    passes = []
    for width, height, gap in ((4.55, 4.55, 0.45), (bar[0], bar[1], 0.45), (1.0, 1.0, 0.45)):
        box = (gap / 2, gap / 2, gap / 2 + width, gap / 2 + height)
        cell_index = pattern_cell(f"{metal_name}_fill_{width:g}x{height:g}", [(target, box)])
        passes.append((cell_index, width + gap, height + gap))
    fill_passes(area, passes)
    progress(f"{metal_name} area {area.area() * dbu * dbu / 1e6:.3f} mm2")

# Activ and GatPoly fill
activ = layer(1, 22)
gatpoly = layer(5, 22)
feol_area = fill_area([], 1.5, cells.sized(um(1.5)), 3.0)
progress(f"Activ/GatPoly area {feol_area.area() * dbu * dbu / 1e6:.3f} mm2")
crossed = pattern_cell("ActivGatPoly_fill", [(activ, (0.7, 0.5, 4.7, 4.5)), (gatpoly, (0.4, 0.7, 5.0, 2.1)),
                                             (gatpoly, (0.4, 2.9, 5.0, 4.3))])
bars = pattern_cell("GatPoly_fill", [(gatpoly, (0.4, 0.4, 5.0, 1.8))])
fill_passes(feol_area, [(crossed, 5.4, 5.0), (bars, 5.4, 2.2)])

# Flatten the fill into the top cell
work_cell.flatten(True)
placed = {}
for index in layout.layer_indexes():
    shapes = work_cell.shapes(index)
    if shapes.size():
        placed[index] = shapes.size()
        top_cell.shapes(index).insert(shapes)
work_cell.delete()
for index, count in placed.items():
    info = layout.get_info(index)
    progress(f"added {count} shapes on {info.layer}/{info.datatype}")

# Write the filled layout
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
progress(f"wrote {output}")

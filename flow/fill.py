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
# Metal2 and Metal4 lie nearer the wires than the others, because the core's vertical routing
# leaves them only narrow gaps and the 800 um windows over the logic need 25 %.
metal_layers = [("Metal1", 8, 0.6, "horizontal"), ("Metal2", 10, 0.45, "vertical"), ("Metal3", 30, 1.0, "horizontal"),
                ("Metal4", 50, 0.6, "vertical"), ("Metal5", 67, 1.0, "horizontal")]
block_margin = 1.0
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

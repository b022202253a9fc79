# Final GDS of gregale: cell merge, then fill after the seal ring
#
#   klayout -b -r flow/gds.py -rd step=merge -rd def_file=6_final.def -rd output=6_merged.gds
#   klayout -b -r flow/gds.py -rd step=fill -rd def_file=6_final.def -rd input_file=6_sealed.gds \
#     -rd output=6_final.gds

import os
import re
import sys

import pya

TOP = "gregale"
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
SRAM_DIR = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

LEF_FILES = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_io.lef"),
    os.path.join(PLATFORM, "lef", "bondpad_70x70.lef"),
    os.path.join(SRAM_DIR, "lef", SRAM + ".lef"),
]
GDS_FILES = [
    os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds"),
    os.path.join(PLATFORM, "gds", "sg13g2_io.gds"),
    os.path.join(PLATFORM, "gds", "bondpad_70x70.gds"),
    os.path.join(SRAM_DIR, "gds", SRAM + ".gds"),
]

# The SRAM's GDS holds these bit-cell frames without shapes.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def merge(def_file, output):
    """The routed DEF with the kit's cells streamed in under it."""
    names = {}
    for path in GDS_FILES:
        library = pya.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in names:
                sys.exit(f"cell {cell.name} is in both {names[cell.name]} and {path}")
            names[cell.name] = path

    # LEF paths are given whole, since the technology file would look for
    # them beside the DEF and, missing them, stream no signal vias.
    technology = pya.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    options.lefdef_config.lef_files = LEF_FILES
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(TOP)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in GDS_FILES:
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(TOP).copy_tree(top)
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"cell {cell.name} has no layout")
            errors += 1
        if cell.name != TOP and cell.parent_cells() == 0:
            print(f"cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"{errors} cells failed the merge")
    merged.write(output)


# Every fill pattern is laid on one grid from the die's origin. Filled
# polygon by polygon from origins of their own, squares on either side of
# a narrow blocked sliver came closer than the filler spacing (M2Fil.b).
ORIGIN = pya.Point(0, 0)


def um(value):
    return int(round(value * 1000))


def box(x0, y0, x1, y1):
    return pya.Box(um(x0), um(y0), um(x1), um(y1))


def routing_blockages(def_file):
    """The DEF's blockages on the signal layers (the process-monitor keep-out)."""
    text = open(def_file).read()
    scale = 1000 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = text.partition("\nBLOCKAGES ")[2].partition("\nEND BLOCKAGES")[0]
    region = pya.Region()
    for corners in re.findall(r"- LAYER Metal\d.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section, re.S):
        region.insert(pya.Box(*(int(round(int(value) * scale)) for value in corners)))
    return region.merged()


def shapes_of(layout, top, layer, skipped):
    """Flat shapes of a layer, drawing and pin purposes, but for the skipped cells."""
    region = pya.Region()
    for datatype in (0, 2):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(skipped)
            region.insert(shapes)
    return region


def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), boxes in shapes.items():
        index = layout.layer(layer, datatype)
        for one in boxes:
            cell.shapes(index).insert(one)
    return cell


def density(layout, top, layer, die):
    region = pya.Region()
    for datatype in (0, 22):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region.merged().area() / die.area()


def fill(input_file, def_file, output):
    """Fill inside the seal ring to the kit's density rules."""
    layout = pya.Layout()
    layout.read(input_file)
    top = layout.cell(TOP)
    die = top.bbox()

    # Frame inside the seal ring
    edge_seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
    frame = edge_seal.holes().sized(-um(2.0))
    if frame.is_empty():
        sys.exit("no seal ring in the layout")
    keepout = routing_blockages(def_file)

    # Cell outlines by kind
    # The pad ring and the macros are taken by their outlines, and their
    # shapes are not flattened.
    outlines = pya.Region()
    pad_ring = pya.Region()
    macros = pya.Region()
    skipped = set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or name.startswith("sealring"):
            continue
        outline = instance.bbox()
        outlines.insert(outline)
        if name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Filler") \
                or name.startswith("sg13g2_Corner") or name.startswith("bondpad"):
            pad_ring.insert(outline)
            skipped.add(instance.cell_index)
        elif name == SRAM:
            macros.insert(outline)
            skipped.add(instance.cell_index)
    skipped = list(skipped)
    transistors = pya.Region(top.begin_shapes_rec(layout.layer(26, 0)))

    # Activ and GatPoly
    # Only outside every cell, 1.5 um clear of its outline, which keeps the
    # wells, diffusion, poly and contacts of the cells beyond the fill
    # spacings (1.0 to 1.1 um). Each 5 um tile holds a 3.4 um Activ square
    # crossed by two GatPoly bars that overhang it by 0.4 um.
    tile = fill_cell(layout, "gregale_fill_activ", {
        (1, 22): [box(0.8, 0.8, 4.2, 4.2)],
        (5, 22): [box(0.4, 1.0, 4.6, 2.0), box(0.4, 2.8, 4.6, 3.8)],
    })
    area = frame - outlines.sized(um(1.5)) - keepout - transistors.sized(um(1.1))
    top.fill_region(area, tile.cell_index(), box(0.4, 0.8, 4.6, 4.2), pya.Vector(um(5.0), 0),
                    pya.Vector(0, um(5.0)), ORIGIN)

    # Metal1 to Metal5
    # Squares 0.5 um clear of the layer's shapes (the filler rule is 0.42),
    # in one or two passes: large squares first, then small ones (the
    # filler's minimum width is 1.0 um) in what is left, as far clear of
    # them, which reaches between the wires of the logic. The sizes hold
    # each layer between the kit's global density bounds, 35% and 60%:
    # Metal2, whose routing is sparse, gets the most, and Metal5, whose
    # routing is dense, the least. Metal2 keeps 0.45 um and a tighter pitch,
    # since its local density missed 25% in one 800 um window by 0.84 points
    # at 0.5 um (run signoff-1; 25.5% at 0.45 um on the same layout).
    # Metal5 takes small squares in a second pass as well, since with large
    # squares alone it covered 24.98% of the window (800, 800) to (1600,
    # 1600) um against 25% (run signoff-3). The macros block Metal1 to
    # Metal4 by their outlines, and Metal5 runs over them. Nothing goes into
    # the keep-out below TopMetal1.
    for number, layer, clearance, passes in ((1, 8, 0.5, ((2.0, 2.8),)),
                                             (2, 10, 0.45, ((3.0, 3.45), (1.0, 1.45), (1.0, 1.45, 0.725, 0.0),
                                                            (1.0, 1.45, 0.0, 0.725), (1.0, 1.45, 0.725, 0.725))),
                                             (3, 30, 0.5, ((2.6, 3.1), (1.2, 1.7))),
                                             (4, 50, 0.5, ((2.6, 3.1), (1.2, 1.7))),
                                             (5, 67, 0.5, ((2.0, 3.2), (1.2, 1.7)))):
        blocked = shapes_of(layout, top, layer, skipped).sized(um(clearance)) + pad_ring.sized(um(1.0)) \
            + keepout + transistors.sized(um(1.0))
        if number < 5:
            blocked += macros.sized(um(0.5))
        free = frame - blocked
        for step, (tile_size, tile_pitch, *offset) in enumerate(passes):
            tile = fill_cell(layout, f"gregale_fill_metal{number}_{step}",
                             {(layer, 22): [box(0, 0, tile_size, tile_size)]})
            origin = ORIGIN + pya.Vector(um(offset[0]), um(offset[1])) if offset else ORIGIN
            left = pya.Region()
            top.fill_region(free, tile.cell_index(), box(0, 0, tile_size, tile_size),
                            pya.Vector(um(tile_pitch), 0), pya.Vector(0, um(tile_pitch)), origin,
                            left, pya.Vector(um(clearance), um(clearance)), None)
            free = left

    # TopMetal1 and TopMetal2
    # Squares of 6 um, 3 um clear of the layer's shapes and 4.9 um of any
    # transistor marker.
    for number, layer in ((1, 126), (2, 134)):
        blocked = shapes_of(layout, top, layer, skipped).sized(um(3.0)) + pad_ring.sized(um(3.0)) \
            + transistors.sized(um(4.9))
        tile = fill_cell(layout, f"gregale_fill_topmetal{number}", {(layer, 22): [box(0, 0, 6.0, 6.0)]})
        top.fill_region(frame - blocked, tile.cell_index(), box(0, 0, 6.0, 6.0),
                        pya.Vector(um(9.5), 0), pya.Vector(0, um(9.5)), ORIGIN)

    for name, layer in (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
                        ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)):
        print(f"{name} density {100 * density(layout, top, layer, die):.1f}%")
    layout.write(output)


if step == "merge":  # noqa: F821 - set by klayout -rd
    merge(def_file, output)  # noqa: F821
elif step == "fill":  # noqa: F821
    fill(input_file, def_file, output)  # noqa: F821
else:
    sys.exit(f"unknown step {step}")  # noqa: F821

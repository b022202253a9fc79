"""Picture of the final gregale layout for runs/.

    klayout -b -r scripts/layout_picture.py -rd gds=build/flow/6_final.gds -rd output=runs/routed.png

Draws the die at 800 x 800 pixels: the top level's routing on Metal2 to
Metal5 and its power straps on TopMetal1 and TopMetal2, without the fill
and the cells' own shapes, and the outlines of the macros and pads.
"""

import sys

import pya

LAYERS = [
    # (layer, datatype, colour)
    (10, 0, 0x3060ff),   # Metal2
    (30, 0, 0x30c030),   # Metal3
    (50, 0, 0xe0c020),   # Metal4
    (67, 0, 0xe04040),   # Metal5
    (126, 0, 0x909090),  # TopMetal1
    (134, 0, 0x707070),  # TopMetal2
]
OUTLINE = (1000, 0)


def main():
    source = pya.Layout()
    source.read(gds)  # noqa: F821 - set by klayout -rd
    top = source.cell("gregale")
    if top is None:
        sys.exit("no cell gregale in the GDS")

    # A copy of the top level's own shapes, and the outlines of the macros
    # and pads, in a layout of one cell
    picture = pya.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell("gregale")
    for layer, datatype, _ in LAYERS:
        index = source.find_layer(layer, datatype)
        if index is not None:
            cell.shapes(picture.layer(layer, datatype)).insert(top.shapes(index))
    outline = picture.layer(*OUTLINE)
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "bondpad")):
            cell.shapes(outline).insert(instance.bbox())

    view = pya.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for layer, datatype, colour in LAYERS + [OUTLINE + (0xffffff,)]:
        props = pya.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if (layer, datatype) == OUTLINE else 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    view.save_image(output, 800, 800)  # noqa: F821 - set by klayout -rd


main()

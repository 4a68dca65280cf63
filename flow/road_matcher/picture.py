"""Layout picture of the top from a DEF: tiles, banks, own cells, blockages, regions, M9 mesh and pins."""

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=2000)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.macro_resolution_mode = 1
    lefdef.produce_placement_blockages = True
    lefdef.placement_blockage_layer = "PLACEMENT_BLK"
    lefdef.produce_regions = True
    lefdef.region_layer = "REGIONS"
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()

    # One layer for each kind of object, drawn in this order
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell("road_matcher")
    kinds = ["die", "mesh", "cells", "banks", "tiles", "blockages", "regions", "pins"]
    layers = {kind: picture.layer(index + 1, 0) for index, kind in enumerate(kinds)}

    cell.shapes(layers["die"]).insert(top.bbox())
    for instance in top.each_inst():
        name = instance.cell.name
        if name == "road_tile":
            kind = "tiles"
        elif name.startswith("fakeram"):
            kind = "banks"
        elif name.startswith(("TAPCELL", "VIA_", "FILLER", "DECAP")):
            # Taps and fill would cover the rows and hide the logic's spread.
            continue
        else:
            kind = "cells"
        cell.shapes(layers[kind]).insert(instance.bbox())

    copied = {"PLACEMENT_BLK": "blockages", "REGIONS": "regions", "M9": "mesh",
              "M4.PIN": "pins", "M5.PIN": "pins"}
    for index in source.layer_indexes():
        info = source.get_info(index)
        kind = copied.get(info.name)
        if kind is None:
            continue
        region = db.Region(top.shapes(index))
        cell.shapes(layers[kind]).insert(region)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.clear_layers()
    styles = {
        "die": (0x000000, 1, False),
        "cells": (0x2080c0, 0, True),
        "banks": (0xe09020, 2, True),
        "tiles": (0x60a060, 2, True),
        "blockages": (0xc03030, 5, True),
        "regions": (0x8040c0, 9, True),
        "mesh": (0xe0e0e0, 0, False),
        "pins": (0xd00000, 0, True),
    }
    for index_, kind in enumerate(kinds):
        colour, dither, filled = styles[kind]
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % (index_ + 1)
        node.name = kind
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = dither if filled else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = picture.top_cell().dbbox()
    height = max(200, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()

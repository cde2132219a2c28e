#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : final GDS drawn as a small PNG
# ============================================================================
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1250)
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels drawn in full")
    parser.add_argument("--show", nargs="+", default=["40/0", "50/0", "60/0", "70/0"],
                        help="GDS layers drawn (layer/datatype), by default M4 to M7")
    args = parser.parse_args()

    if not os.path.exists(args.gds):
        print(f"FAIL  no layout at {args.gds}")
        return 2

    # ------------------------------------------------------------------
    # View
    # ------------------------------------------------------------------
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier_levels = args.depth
    view.min_hier_levels = 0

    # The kit's colours are pale at this scale, so shown layers get strong ones
    palette = [0x1F4E9A, 0xC0392B, 0x1E8449, 0xD68910, 0x7D3C98, 0x117A65, 0x515A5A]
    shown = list(args.show)
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        source = f"{properties.source_layer}/{properties.source_datatype}"
        properties.visible = source in shown
        if source in shown:
            colour = palette[shown.index(source) % len(palette)]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            properties.transparent = True
        view.set_layer_properties(layer, properties)
        layer.next()

    bbox = view.cellview(0).layout().top_cell().dbbox()
    height = max(1, round(args.width * bbox.height() / bbox.width()))
    view.zoom_box(bbox)
    view.save_image(args.out, args.width, height)
    print(f"PASS  picture {args.out} {args.width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

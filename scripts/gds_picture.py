#!/usr/bin/env python3
# =============================================================================
# gds_picture.py  PNG of a routed layout from its GDS
# =============================================================================
"""usage: gds_picture.py GDS OUT.png [--width PIXELS] [--layers L/D ...]

Draws the top cell of GDS with every layer, or only the layers given, in the
viewer's default colours, and writes a PNG of the given width.
"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--layers", nargs="*", default=[])
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, 0)
    layout = view.cellview(0).layout()
    if layout.top_cell() is None:
        sys.exit(f"gds_picture: {args.gds} has no top cell")
    view.max_hier()

    # No texts, and no frames or names on cells drawn as outlines
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")

    # Only the named layers are shown
    if args.layers:
        wanted = set(args.layers)
        node = view.begin_layers()
        while not node.at_end():
            properties = node.current()
            name = f"{properties.source_layer}/{properties.source_datatype}"
            properties.visible = name in wanted
            view.set_layer_properties(node, properties)
            node.next()

    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()

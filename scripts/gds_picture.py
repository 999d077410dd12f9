#!/usr/bin/env python3
# =============================================================================
# gds_picture.py  PNG of a routed layout from its GDS
# =============================================================================
"""usage: gds_picture.py GDS OUT.png [--width PIXELS] [--layers L/D ...]
                      [--mark DEF] [--mark-prefix PREFIX]

Draws the top cell of GDS with every layer, or only the layers given, in the
viewer's default colours, and writes a PNG of the given width. With --mark,
each placed instance of DEF whose name starts with the prefix (spare_ by
default) is drawn as a solid square on top, so that the spare cells show.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--layers", nargs="*", default=[])
    parser.add_argument("--mark")
    parser.add_argument("--mark-prefix", default="spare_")
    parser.add_argument("--mark-size", type=float, default=2.0, help="side of a mark in um")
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

    if args.mark:
        marks = mark_instances(args.mark, args.mark_prefix)
        if not marks:
            sys.exit(f"gds_picture: no instance named {args.mark_prefix}* is placed in {args.mark}")
        layer = layout.layer(db.LayerInfo(255, 0))
        half = args.mark_size / 2.0
        shapes = layout.top_cell().shapes(layer)
        for x, y in marks:
            shapes.insert(db.DBox(x - half, y - half, x + half, y + half))
        properties = lay.LayerPropertiesNode()
        properties.source = "255/0"
        properties.fill_color = 0xFFFF00
        properties.frame_color = 0xFFFF00
        properties.dither_pattern = 0
        properties.visible = True
        view.insert_layer(view.end_layers(), properties)
        print(f"marked {len(marks)} instances named {args.mark_prefix}*")

    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png} ({args.width} x {height})")


def mark_instances(def_path, prefix):
    """Placement in um of each component whose name starts with prefix"""
    units = None
    marks = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            found = pattern.match(line)
            if found and found.group(1).startswith(prefix):
                marks.append((int(found.group(2)) / units, int(found.group(3)) / units))
    if units is None:
        sys.exit(f"gds_picture: {def_path} gives no distance units")
    return marks


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"^\s*- (spare_(c\d{2}_\d{2})_\w+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
MARK = (1000, 0)
FRAME = (1001, 0)

# Shown layers, with their colours: the cells' M1, the macros' M4 and the two marker layers
SHOWN = {
    (19, 0): (0x606060, 0x606060, 1),
    (40, 0): (0x4060a0, 0x4060a0, 1),
    MARK: (0xff2020, 0xff2020, 0),
    FRAME: (0xffd000, 0xffd000, -1),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spares = SPARE.findall(components)
    if not spares:
        print(f"Spare picture: no spare in {args.def_file} FAIL")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    scale = layout.dbu * units
    mark = layout.layer(*MARK)
    frame = layout.layer(*FRAME)

    # Each spare as a filled box of a row's height, each cluster as a frame around its spares
    clusters = {}
    row = round(0.27 / layout.dbu)
    for name, cluster, master, x, y in spares:
        x, y = round(int(x) / scale), round(int(y) / scale)
        top.shapes(mark).insert(db.Box(x, y, x + 2 * row, y + row))
        clusters[cluster] = clusters.get(cluster, db.Box()) + db.Box(x, y, x + 2 * row, y + row)
    margin = round(1.0 / layout.dbu)
    for box in clusters.values():
        outer = box.enlarged(margin, margin)
        top.shapes(frame).insert(db.Region(outer) - db.Region(outer.enlarged(-row, -row)))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for (number, datatype), (frame_colour, fill_colour, pattern) in SHOWN.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@1"
        properties.frame_color = frame_colour
        properties.fill_color = fill_colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    view.save_image(args.output, 1600, 1150)
    print(f"Spare picture: {len(spares)} spares in {len(clusters)} clusters marked, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

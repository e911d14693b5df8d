#!/usr/bin/env python3
"""Layout picture"""

import argparse
import csv
import os
import tempfile

import klayout.db as db
import klayout.lay as lay

COLOURS = {"die": 0x808080, "core": 0x404040, "fence": 0xffd000, "macro": 0x3070ff,
           "vdd": 0x40b040, "av1": 0xe04040,
           "av1_lane0": 0x00a0a0, "av1_lane1": 0xa040e0, "av1_lane2": 0xff9000,
           "macro_lane0": 0x006060, "macro_lane1": 0x602090, "macro_lane2": 0xa05a00,
           "vdd_clock": 0x000000, "av1_clock": 0x0000c0, "new": 0xff00ff}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--box", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this part of the die, in um")
    args = parser.parse_args()

    # Load the rectangles into one layer per kind
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bobbio_ec")
    layers = {}
    counts = {}
    with open(args.csv) as handle:
        for kind, x0, y0, x1, y1 in csv.reader(handle):
            if kind not in layers:
                layers[kind] = layout.layer(len(layers) + 1, 0, kind)
            box = db.DBox(float(x0), float(y0), float(x1), float(y1))
            top.shapes(layers[kind]).insert(box)
            counts[kind] = counts.get(kind, 0) + 1
    print("layout picture:", ", ".join(f"{kind} {count}" for kind, count in counts.items()))

    # Draw cells filled, outlines hollow
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "picture.gds")
        layout.write(path)
        view.load_layout(path, False)
    view.max_hier()
    view.add_missing_layers()
    names = {layout.get_info(layer).layer: kind for kind, layer in layers.items()}
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        kind = names.get(props.source_layer, "")
        props.fill_color = COLOURS.get(kind, 0x000000)
        props.frame_color = COLOURS.get(kind, 0x000000)
        props.dither_pattern = 1 if kind in ("die", "core", "fence") else 0
        props.width = 2 if kind == "fence" else 1
        view.set_layer_properties(node, props)
        node.next()
    if args.box:
        area = db.DBox(*args.box)
        view.zoom_box(area)
    else:
        area = top.dbbox()
        view.zoom_fit()
    height = int(args.width * area.height() / area.width())
    view.save_image(args.png, args.width, height)
    print("layout picture: written", args.png)


if __name__ == "__main__":
    main()

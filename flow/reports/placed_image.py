#!/usr/bin/env python3
"""Placed layout picture"""

import argparse

import klayout.db as db
import klayout.lay as lay

# Colour of each unit, drawn in this order
COLOURS = [
    ("die", 0xf4f4f4),
    ("other", 0xc8c8c8),
    ("control", 0x8c564b),
    ("conn_mem", 0x17becf),
    ("path_assign", 0x9467bd),
    ("crossbar", 0xff7f0e),
    ("ingress", 0x1f77b4),
    ("egress", 0x2ca02c),
    ("macro", 0x404040),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    options = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("aucilla_tst")
    layers = {unit: layout.layer(index, 0) for index, (unit, colour) in enumerate(COLOURS)}

    # Load the boxes
    die = None
    count = 0
    for line in open(options.boxes):
        unit, *corners = line.split()
        box = db.Box(*[int(value) for value in corners])
        top.shapes(layers[unit]).insert(box)
        if unit == "die":
            die = box
        count += 1
    print(f"placed_image: {count} boxes from {options.boxes}", flush=True)

    # Draw each unit filled and unframed
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("cell-box-visible", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (unit, colour) in enumerate(COLOURS):
        props = lay.LayerPropertiesNode()
        props.source = f"{index}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(die.to_dtype(layout.dbu))

    height = int(options.width * die.height() / die.width())
    view.save_image(options.out, options.width, height)
    print(f"placed_image: wrote {options.out} ({options.width} x {height})", flush=True)


if __name__ == "__main__":
    main()

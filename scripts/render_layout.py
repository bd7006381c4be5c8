#!/usr/bin/env python3
"""Picture of a placed block, its cells coloured by the RTL instance that holds them."""

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_layout import read_def, read_lef_sizes  # noqa: E402

# Colours of the groups, in the order of the legend
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]


def group_of(name, groups):
    """The first listed RTL instance that a cell lies in, else 'other'."""
    top = name.split(".", 1)[0] if "." in name else ""
    return top if top in groups else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", nargs="*", default=[], help="RTL instances to colour, the rest is grey")
    parser.add_argument("--width", type=int, default=420, help="picture width in pixels")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes, classes = read_lef_sizes(sorted(glob.glob(os.path.join(platform, "*.lef"))))
    print(f"reading {arguments.def_path}", flush=True)
    layout_data = read_def(arguments.def_path)
    dbu = layout_data["dbu"]

    # Draw die, pins and cells, one layer a group
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    scale = 1000.0 / dbu
    die = [round(value * scale) for value in layout_data["die"]]
    outline = layout.layer(1, 0)
    top.shapes(outline).insert(db.Box(*die))
    groups = list(arguments.groups) + ["other"]
    layers = {group: layout.layer(10 + index, 0) for index, group in enumerate(groups)}
    counts = dict.fromkeys(groups, 0)
    for name, component in layout_data["components"].items():
        master = component["master"]
        if component["placed"] is None or master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        x, y, orientation = component["placed"]
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(round(x * scale), round(y * scale), round(x * scale + width * 1000), round(y * scale + height * 1000))
        group = group_of(name, arguments.groups)
        top.shapes(layers[group]).insert(box)
        counts[group] += 1
    pins = layout.layer(2, 0)
    for pin in layout_data["pins"].values():
        if pin["placed"] and not pin["special"]:
            x, y = (round(value * scale) for value in pin["placed"])
            top.shapes(pins).insert(db.Box(x - 300, y - 300, x + 300, y + 300))

    # Colour the layers and save the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
    if index is None:
        index = view.create_layout(False)
        view.cellview(index).layout().assign(layout)
        view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.clear_layers()
    for layer, colour, frame in ((outline, 0x000000, 0x000000), (pins, 0x000000, 0x000000)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    for position, group in enumerate(groups):
        colour = PALETTE[position % len(PALETTE)] if group != "other" else 0xc8c8c8
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[group]).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = group
        view.insert_layer(view.end_layers(), properties)
        print(f"{group}: {counts[group]} cells, colour #{colour:06x}", flush=True)
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    view.save_image(arguments.out, arguments.width, height)
    print(f"wrote {arguments.out}, {os.path.getsize(arguments.out)} bytes", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

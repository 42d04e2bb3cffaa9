"""Render the boxes of picture_boxes.tcl as a PNG, one colour a unit."""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf, 0x393b79, 0x637939]


def main(boxes_path, png_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    with open(boxes_path) as boxes:
        for line in boxes:
            group, *numbers = line.split()
            x0, y0, x1, y1 = (round(float(n) * 1000) for n in numbers)
            if group not in layers:
                layers[group] = layout.layer(len(layers) + 1, 0, group)
            shape = db.Box(x0, y0, x1, y1)
            if group == "die":
                top.shapes(layers[group]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 200))
            else:
                top.shapes(layers[group]).insert(shape)
    if not layers:
        sys.exit("no boxes in " + boxes_path)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    for number, (group, layer) in enumerate(sorted(layers.items())):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.name = group
        colour = 0x000000 if group == "die" else 0x404040 if group == "macro" else COLOURS[number % len(COLOURS)]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if group == "macro" else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    scale = width / max(box.width(), box.height())
    view.save_image(png_path, int(box.width() * scale), int(box.height() * scale))
    print(png_path + ": " + ", ".join(sorted(layers)[:20]))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 900)

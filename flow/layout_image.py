"""Draw the boxes that layout_image.tcl lists as a small PNG of the placed block."""

import argparse

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "cell": 0xa0a8b8,
    "tap": 0xc8c8c8,
    "flop": 0x4878c0,
    "macro": 0x303848,
    "spare": 0xe02020,
    "keepout": 0xf09020,
    "pin": 0x10a040,
    "die": 0x000000,
    "wire": 0x20a020,
    "sink": 0x008000,
    "driver": 0xe000e0,
    "change": 0xe02020,
    "change_clock": 0xe000e0,
}

# drawn larger than they are, to be seen at a thousand pixels
GROWN = {"pin": 1500, "driver": 1500, "sink": 700}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(COLORS)}
    with open(arguments.boxes) as boxes:
        for line in boxes:
            kind, *corners = line.split()
            x1, y1, x2, y2 = (int(value) for value in corners)
            grown = GROWN.get(kind, 0)
            if grown:
                x1, y1, x2, y2 = x1 - grown, y1 - grown, x2 + grown, y2 + grown
            shapes = top.shapes(layers[kind])
            if kind == "wire":
                shapes.insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], 300))
            elif kind == "die":
                shapes.insert(db.Path([db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2), db.Point(x1, y2), db.Point(x1, y1)], 400))
            else:
                shapes.insert(db.Box(x1, y1, x2, y2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = COLORS[kind]
        properties.frame_color = COLORS[kind]
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()

    box = top.dbbox()
    height = round(arguments.width * box.height() / box.width())
    view.save_image(arguments.png_file, arguments.width, height)


if __name__ == "__main__":
    main()

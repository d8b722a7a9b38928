"""Picture of an ECO's changes on its level: the cells that it added, the
cells of the start layout that it resized or moved, and the macros, over the
die. Small cells get a marker of a few microns so that they stay visible."""
import argparse
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import box, read_def, read_macros  # noqa: E402

# kind, colour, drawn as a marker
KINDS = (
    ("cells", "#d8d8d8", False),
    ("macros", "#a0a0a0", False),
    ("moved", "#1f5fd0", True),
    ("resized", "#f0a000", True),
    ("added", "#e02020", True),
)
MARKED = {kind: marked for kind, _, marked in KINDS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the DEF that the ECO started from")
    parser.add_argument("--final", required=True, help="the DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' and macros' sizes")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--marker", type=float, default=6.0, help="marker size in um")
    arguments = parser.parse_args()

    macros = read_macros(arguments.lef)
    start = read_def(arguments.start).components
    final = read_def(arguments.final)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(index, 0) for index, (kind, _, _) in enumerate(KINDS)}
    counts = {kind: 0 for kind, _, _ in KINDS}
    half = arguments.marker / 2.0

    for name, component in final.components.items():
        if component.master.startswith("sg13g2_fill") or component.master not in macros:
            continue
        x0, y0, x1, y1 = box(component, macros)
        if macros[component.master]["class"].startswith("BLOCK"):
            kind = "macros"
        elif name not in start:
            kind = "added"
        elif (start[name].x, start[name].y, start[name].orient) != (component.x, component.y, component.orient):
            kind = "moved"
        elif start[name].master != component.master:
            kind = "resized"
        else:
            kind = "cells"
        counts[kind] += 1
        if MARKED[kind]:
            x, y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
            x0, y0, x1, y1 = x - half, y - half, x + half, y + half
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
    die = final.die
    top.shapes(layers["macros"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                                  db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                                  db.DPoint(die[0], die[1])], 1.0))

    # the view reads a layout from a file
    drawing = tempfile.NamedTemporaryFile(suffix=".gds", delete=False).name
    layout.write(drawing)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(drawing, 0)
    for kind, colour, _ in KINDS:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0" % layout.get_info(layers[kind]).layer
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image_with_options(arguments.image, arguments.width, height, 0, 0, 0, db.DBox(), False)
    os.unlink(drawing)
    print("%s: %s" % (arguments.image, ", ".join("%s %d" % (kind, counts[kind]) for kind, _, _ in KINDS)))


if __name__ == "__main__":
    main()

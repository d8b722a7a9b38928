"""Picture of the top's strip with its repair cells marked by kind of repair.
The strip is cut into segments that are drawn one under the other, west at
the top, so that its cells stay visible at a page's width."""
import argparse
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import box, read_def, read_macros  # noqa: E402
from repair_census import kind_of  # noqa: E402

# group, colour, drawn as a marker
GROUPS = (
    ("cells", "#d0d0d0", False),
    ("design", "#e02020", True),
    ("setup", "#f0a000", True),
    ("hold", "#1f5fd0", True),
    ("boundary scan", "#20a040", True),
)
MARKED = {group: marked for group, _, marked in GROUPS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' and blocks' sizes")
    parser.add_argument("--image", required=True)
    parser.add_argument("--segments", type=int, default=4)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--marker", type=float, default=3.0, help="marker size in um")
    arguments = parser.parse_args()

    macros = read_macros(arguments.lef)
    design = read_def(arguments.def_path)
    blocks = [box(c, macros) for c in design.components.values()
              if c.master in macros and macros[c.master]["class"].startswith("BLOCK")]
    if not blocks:
        sys.exit("no hardened block in %s" % arguments.def_path)
    strip_top = min(b[1] for b in blocks)
    die = design.die
    length = (die[2] - die[0]) / arguments.segments
    gap = 0.15 * strip_top

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("strip")
    layers = {group: layout.layer(index, 0) for index, (group, _, _) in enumerate(GROUPS)}
    counts = {group: 0 for group, _, _ in GROUPS}
    half = arguments.marker / 2.0

    # each cell goes to the segment of its centre, shifted under the ones before
    def place(x0, y0, x1, y1):
        segment = min(int(((x0 + x1) / 2.0 - die[0]) // length), arguments.segments - 1)
        dx = -segment * length
        dy = -segment * (strip_top - die[1] + gap)
        return db.DBox(x0 + dx, y0 + dy, x1 + dx, y1 + dy)

    for name, component in design.components.items():
        if component.master not in macros or component.master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        x0, y0, x1, y1 = box(component, macros)
        if y1 > strip_top:
            continue
        group = kind_of(name)[1] or "cells"
        counts[group] += 1
        if MARKED[group]:
            x, y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
            x0, y0, x1, y1 = x - half, y - half, x + half, y + half
        top.shapes(layers[group]).insert(place(x0, y0, x1, y1))
    for segment in range(arguments.segments):
        x0 = die[0] + segment * length
        outline = place(x0 + 1.0, die[1], x0 + length - 1.0, strip_top)
        top.shapes(layers["cells"]).insert(db.DPath([outline.p1, db.DPoint(outline.right, outline.bottom),
                                                     outline.p2, db.DPoint(outline.left, outline.top),
                                                     outline.p1], 0.5))

    # the view reads a layout from a file
    drawing = tempfile.NamedTemporaryFile(suffix=".gds", delete=False).name
    layout.write(drawing)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(drawing, 0)
    for group, colour, _ in GROUPS:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0" % layout.get_info(layers[group]).layer
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    extent = top.dbbox()
    height = int(arguments.width * extent.height() / extent.width())
    view.save_image_with_options(arguments.image, arguments.width, height, 0, 0, 0, db.DBox(), False)
    os.unlink(drawing)
    print("%s: %s" % (arguments.image, ", ".join("%s %d" % (group, counts[group]) for group, _, _ in GROUPS)))


if __name__ == "__main__":
    main()

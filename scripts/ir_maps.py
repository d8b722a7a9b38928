"""Static IR-drop and current-density maps of a level's supply nets, drawn from
sign-off's voltage and current files at a multiple of their load."""
import argparse
import csv
import datetime
import glob
import hashlib
import json
import math
import os
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density as density  # noqa: E402

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TOLERANCE_UM = 0.001
STEP_V = 1e-6
WIDTH_PX = 800
BINS = 32
OUTPUTS = ("ir_drop_*.png", "ir_drop_*.csv", "current_density_*.png", "current_density_*.csv", "summary.txt")

# anchors of a rainbow scale from dark blue to dark red, spread evenly over the range
SCALE = [0x30123b, 0x4662d7, 0x36aaf9, 0x1ae4b6, 0x72fe5e, 0xc7ef34, 0xfbb938, 0xf56918, 0xc92903, 0x7a0403]


class MapError(Exception):
    pass


# sign-off files

def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def read_table(path, header):
    if not os.path.isfile(path):
        raise MapError("%s is missing" % path)
    with open(path, newline="") as handle:
        text = handle.read()
    if not text:
        raise MapError("%s is empty" % path)

    # A file cut short can still end in a number that reads well, so the last
    # line must be closed.
    if not text.endswith("\n"):
        raise MapError("%s ends in the middle of a line, so it was cut short" % path)
    lines = text[:-1].split("\n")
    if lines[0].split(",") != header:
        raise MapError("%s does not begin with the header '%s'" % (path, ",".join(header)))
    if len(lines) < 2:
        raise MapError("%s has the header and no rows" % path)

    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != len(header):
            raise MapError("%s line %d has %d fields, not %d: %s" % (path, number, len(fields), len(header), line[:120]))
        rows.append(fields)
    return rows


def numbers(path, rows, columns):
    values = np.empty((len(rows), len(columns)))
    for index, fields in enumerate(rows):
        try:
            values[index] = [float(fields[column]) for column in columns]
        except ValueError:
            raise MapError("%s line %d has a field that is not a number: %s" % (path, index + 2, ",".join(fields)[:120]))
    bad = ~np.isfinite(values).all(axis=1)
    if bad.any():
        index = int(np.argmax(bad))
        raise MapError("%s line %d has a value that is not finite: %s" % (path, index + 2, ",".join(rows[index])[:120]))
    return values


def inside(path, points, die, rows):
    outside = ((points[:, 0] < die[0] - TOLERANCE_UM) | (points[:, 0] > die[2] + TOLERANCE_UM)
               | (points[:, 1] < die[1] - TOLERANCE_UM) | (points[:, 1] > die[3] + TOLERANCE_UM))
    if outside.any():
        index = int(np.argmax(outside))
        raise MapError("%s line %d lies outside the die (%g %g) (%g %g): %s" % (
            path, index + 2, die[0], die[1], die[2], die[3], ",".join(rows[index])[:120]))


def read_voltages(path, die):
    rows = read_table(path, VOLTAGE_HEADER)
    values = numbers(path, rows, (3, 4, 5))
    inside(path, values[:, :2], die, rows)
    return rows, values


def read_currents(path, die):
    rows = read_table(path, density.HEADER)
    values = numbers(path, rows, (1, 2, 4, 5, 6))
    inside(path, values[:, 0:2], die, rows)
    inside(path, values[:, 2:4], die, rows)
    return rows, values


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def signoff_run(report_path):
    if not os.path.isfile(report_path):
        raise MapError("%s is missing" % report_path)
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        inputs = dict(report["inputs"])
        ir = dict(report["checks"]["ir"])
    except (ValueError, KeyError, TypeError) as error:
        raise MapError("%s is no sign-off report with an ir check: %s" % (report_path, error))
    if "ir" in report.get("not_run", []) or ir.get("status") not in ("pass", "fail"):
        raise MapError("%s: sign-off's ir check did not run to an end (status %s)" % (report_path, ir.get("status")))
    return report


# The final stage and the views can be built again after sign-off, and they then
# no longer match the voltage and current files, so a layout file must match the
# input of its name that sign-off read.
def same_as_read(report, path, digest, required):
    name = os.path.basename(path)
    listed = {key: value for key, value in report["inputs"].items() if os.path.basename(key) == name}
    if not listed:
        if required:
            raise MapError("sign-off's report lists no input named %s" % name)
        return
    if digest not in listed.values():
        key = sorted(listed)[0]
        raise MapError("%s is not the %s that sign-off read (sha256 %s, the report has %s)" % (
            path, key, digest[:12], listed[key][:12]))


# layout

class Level:
    def __init__(self, def_path, lef, cells):
        self.tech = density.read_tech(lef)
        self.macros = density.read_cells(cells, self.tech)
        self.reader = density.DefReader(def_path, self.tech, self.macros)
        match = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                          self.reader.text, re.M)
        if not match:
            raise MapError("%s has no rectangular DIEAREA" % def_path)
        self.die = tuple(float(value) / self.reader.scale for value in match.groups())
        self.blocks = []
        for name, master, x, y, orient in self.reader.components():
            macro = self.macros[master]
            if macro.kind == "BLOCK":
                rect = density.orient_rect((0, 0) + macro.size, orient)
                self.blocks.append((name, (x, y, x + rect[2] - rect[0], y + rect[3] - rect[1])))

    def rail(self, net):
        tokens = self.reader.special.get(net)
        if tokens is None:
            raise MapError("the DEF has no special net %s" % net)
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else ""
        if use not in ("POWER", "GROUND"):
            raise MapError("special net %s is neither USE POWER nor USE GROUND" % net)
        return use

    def pins(self, net):
        grid = density.Grid(net)
        self.reader.read_pins(grid, net)
        found = [shape.rect for index in grid.shapes.values() for shape in index.items]
        if not found:
            raise MapError("the DEF has no pin shape of net %s" % net)
        return found


# values of the maps

class Raster:
    def __init__(self, die, side):
        self.die = die
        self.side = side
        self.columns = int(math.ceil((die[2] - die[0]) / side))
        self.rows = int(math.ceil((die[3] - die[1]) / side))
        self.worst = np.full((self.columns, self.rows), -np.inf)
        self.count = np.zeros((self.columns, self.rows), dtype=int)
        self.owner = np.full((self.columns, self.rows), -1)

    def column(self, x):
        return np.clip(((np.asarray(x) - self.die[0]) / self.side).astype(int), 0, self.columns - 1)

    def row(self, y):
        return np.clip(((np.asarray(y) - self.die[1]) / self.side).astype(int), 0, self.rows - 1)

    def add_points(self, xs, ys, values):
        columns, rows = self.column(xs), self.row(ys)
        np.add.at(self.count, (columns, rows), 1)
        np.maximum.at(self.worst, (columns, rows), values)
        top = values >= self.worst[columns, rows]
        self.owner[columns[top], rows[top]] = np.nonzero(top)[0]

    def add_boxes(self, boxes, values):
        boxes = np.asarray(boxes, dtype=float).reshape(-1, 4)
        first = (self.column(boxes[:, 0]), self.row(boxes[:, 1]))
        last = (self.column(boxes[:, 2]), self.row(boxes[:, 3]))
        single = (first[0] == last[0]) & (first[1] == last[1])
        np.add.at(self.count, (first[0][single], first[1][single]), 1)
        np.maximum.at(self.worst, (first[0][single], first[1][single]), values[single])
        for number in np.nonzero(~single)[0]:
            area = (slice(first[0][number], last[0][number] + 1), slice(first[1][number], last[1][number] + 1))
            self.count[area] += 1
            self.worst[area] = np.maximum(self.worst[area], values[number])

        # owners last, once every square has its worst value
        top = single & (values >= self.worst[first])
        self.owner[first[0][top], first[1][top]] = np.nonzero(top)[0]
        for number in np.nonzero(~single)[0]:
            area = (slice(first[0][number], last[0][number] + 1), slice(first[1][number], last[1][number] + 1))
            self.owner[area] = np.where(self.worst[area] == values[number], number, self.owner[area])

    def squares(self):
        for column, row in zip(*np.nonzero(self.count)):
            x0 = self.die[0] + column * self.side
            y0 = self.die[1] + row * self.side
            yield (x0, y0, min(x0 + self.side, self.die[2]), min(y0 + self.side, self.die[3]),
                   int(self.count[column, row]), float(self.worst[column, row]), int(self.owner[column, row]))


def drops(use, path, table, supply, scale):
    rows, values = table
    drop = supply - values[:, 2] if use == "POWER" else values[:, 2]
    if drop.min() < -STEP_V:
        index = int(np.argmin(drop))
        raise MapError("%s line %d lies beyond the supply of %g V: %s" % (path, index + 2, supply, ",".join(rows[index])))
    return [fields[0] for fields in rows], values[:, 0], values[:, 1], 100.0 * scale * drop / supply


def shares(net, path, table, level, scale):
    rows, values = table
    tech = level.tech
    grid = level.reader.grid(net)
    boxes, found, layers = [], [], []

    for index, fields in enumerate(rows):
        number = index + 2
        layer0, layer1 = fields[0], fields[3]
        x0, y0, x1, y1, current = values[index]
        if layer0 == layer1:
            if tech.types.get(layer0) != "ROUTING" or layer0 not in tech.limits:
                raise MapError("%s line %d: %s has no DC limit in the technology LEF" % (path, number, layer0))
            shape, reason = density.resolve_wire(grid, layer0, x0, y0, x1, y1)
            if shape is None:
                raise MapError("%s line %d, %s segment: %s" % (path, number, layer0, reason))
            if shape.width() <= 0:
                raise MapError("%s line %d lies on a %s shape of no width" % (path, number, layer0))
            boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            found.append(abs(current) * 1000 * scale / (shape.width() * tech.limits[layer0]))
            layers.append(layer0 + (" cell pin" if shape.cell else ""))
            continue
        cut = tech.cut_of.get((layer0, layer1))
        if cut is None or cut not in tech.limits:
            raise MapError("%s line %d: %s to %s is no via layer with a DC limit" % (path, number, layer0, layer1))
        via, _, _, reason = density.resolve_via(grid, cut, layer0, x0, y0, layer1, x1, y1)
        if via is None:
            raise MapError("%s line %d, %s: %s" % (path, number, cut, reason))
        via.current += abs(current)
        via.rows += 1

    # a via array carries the sum of its rows over all of its cuts
    for index in grid.vias.values():
        for via in index.items:
            if via.rows:
                cut = via.definition.cut
                boxes.append((via.x, via.y, via.x, via.y))
                found.append(via.current * 1000 * scale / (via.definition.cuts * tech.limits[cut]))
                layers.append(cut)
    return boxes, 100.0 * np.array(found), layers


# drawing

def nice_range(low, high):
    if high <= low:
        high = low + max(abs(low) * 0.1, 1e-6)
    step = 10 ** math.floor(math.log10((high - low) / 4))
    step = next(step * factor for factor in (1, 2, 2.5, 5, 10) if (high - low) / (step * factor) <= 4)
    return math.floor(low / step) * step, math.ceil(high / step) * step, step


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(SCALE) - 1)
    index = min(int(position), len(SCALE) - 2)
    part = position - index
    low, high = SCALE[index], SCALE[index + 1]
    channels = [int(round(((low >> shift) & 255) * (1 - part) + ((high >> shift) & 255) * part)) for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def figure(value):
    return "%.3g" % value if value < 10 else "%.1f" % value


class Picture:
    def __init__(self, die):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("MAP")
        self.styles = []
        self.unit = (die[2] - die[0]) / 40.0
        self.extent = db.DBox(*die)

    def layer(self, fill, frame=None, hollow=False, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, hollow, width))
        return self.layout.layer(number, 0)

    def box(self, layer, rect):
        box = db.DBox(*rect)
        self.top.shapes(layer).insert(box)
        self.extent += box

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)
        self.extent += region.bbox().to_dtype(self.layout.dbu)

    def text(self, layer, words, x, y, size=1.0, backing=None):
        text = db.DText(words, db.DTrans(db.DVector(x, y)))
        text.size = size * self.unit
        text.font = 2
        self.top.shapes(layer).insert(text)
        margin = 0.2 * text.size
        outline = (x - margin, y - 2 * margin, x + text_width(words, text.size) + margin, y + text.size + margin)
        if backing is not None:
            self.box(backing, outline)
        self.extent += db.DBox(*outline)

    def ring(self, layer, x, y, radius):
        points = [db.DPoint(x + radius * math.cos(math.pi * step / 24), y + radius * math.sin(math.pi * step / 24))
                  for step in range(49)]
        self.top.shapes(layer).insert(db.DPath(points, 0.15 * self.unit))

    def save(self, path):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                           ("text-color", "#000000"), ("drawing-workers", "1")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, hollow, width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = "%d/0@1" % number
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        extent = self.extent.enlarged(0.5 * self.unit, 0.5 * self.unit)
        height = int(round(WIDTH_PX * extent.height() / extent.width()))
        view.save_image_with_options(path, WIDTH_PX, height, 1, 1, 0, extent, False)


def text_width(words, size):
    # a generous estimate of the advance of KLayout's font 2
    return size * len(words)


def draw(level, path, raster, scale, title, subtitle, worst, markers, pins, keys):
    x_min, y_min, x_max, y_max = level.die
    low, high, step = scale
    picture = Picture(level.die)
    unit = picture.unit

    def shade(value):
        return min(max(int((value - low) / (high - low) * BINS), 0), BINS - 1)

    # layers from the bottom up
    bins = [picture.layer(colour((index + 0.5) / BINS)) for index in range(BINS)]
    pin_layer = picture.layer(0x303030)
    block_layer = picture.layer(0x000000, hollow=True, width=2)
    empty_layer = picture.layer(0x999999, hollow=True)
    backing = picture.layer(0xffffff)
    marker_layer = picture.layer(0x000000, hollow=True, width=1)
    ring_layer = picture.layer(0x000000, 0xffffff)

    # A text layer of no line width leaves out the dot that marks each
    # text's origin.
    text_layer = picture.layer(0x000000, width=0)

    regions = [db.Region() for _ in range(BINS)]
    for x0, y0, x1, y1, _, value, _ in raster.squares():
        regions[shade(value)].insert(db.DBox(x0, y0, x1, y1).to_itype(picture.layout.dbu))
    for index, region in enumerate(regions):
        picture.region(bins[index], region.merged())

    # straps are drawn at their width, taps enlarged to be seen
    pixel = (x_max - x_min) / WIDTH_PX
    for rect in pins:
        centre_x, centre_y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        half_x, half_y = max((rect[2] - rect[0]) / 2, pixel), max((rect[3] - rect[1]) / 2, pixel)
        if max(half_x, half_y) < 0.5 * unit:
            half_x = half_y = 0.5 * unit
        picture.box(pin_layer, (centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
    for name, rect in level.blocks:
        picture.box(block_layer, rect)
        picture.text(text_layer, name.split(".")[0], rect[0] + 0.5 * unit, rect[1] + 0.6 * unit, 0.8, backing)
    picture.box(block_layer, level.die)

    # the solver loads a macro at one node, drawn as a square of its colour
    for x, y, value in markers:
        square = (x - 0.6 * unit, y - 0.6 * unit, x + 0.6 * unit, y + 0.6 * unit)
        picture.box(bins[shade(value)], square)
        picture.box(marker_layer, square)

    x, y, label = worst
    picture.ring(ring_layer, x, y, 1.0 * unit)
    width = text_width(label, unit)
    label_x = x + 1.5 * unit if x + 1.5 * unit + width < x_max else x - 1.5 * unit - width
    label_y = min(max(y - 0.5 * unit, y_min + 0.5 * unit), y_max - 1.5 * unit)
    picture.text(text_layer, label, label_x, label_y, 1.0, backing)

    picture.text(text_layer, title, x_min, y_max + 2.8 * unit, 0.9)
    picture.text(text_layer, subtitle, x_min, y_max + 1.5 * unit, 0.7)

    # colour scale
    bar_x = x_max + 1.2 * unit
    bar_low, bar_high = y_min + 0.4 * (y_max - y_min), y_max - 0.5 * unit
    for index in range(BINS):
        picture.box(bins[index], (bar_x, bar_low + (bar_high - bar_low) * index / BINS,
                                  bar_x + 1.2 * unit, bar_low + (bar_high - bar_low) * (index + 1) / BINS))
    picture.box(block_layer, (bar_x, bar_low, bar_x + 1.2 * unit, bar_high))
    ticks = int(round((high - low) / step))
    for tick in range(ticks + 1):
        tick_y = bar_low + (bar_high - bar_low) * tick / ticks
        picture.box(text_layer, (bar_x + 1.2 * unit, tick_y - 0.04 * unit, bar_x + 1.6 * unit, tick_y + 0.04 * unit))
        picture.text(text_layer, "%.4g %%" % (low + tick * step), bar_x + 1.8 * unit, tick_y - 0.35 * unit, 0.7)

    # key
    key_y = bar_low - 1.6 * unit
    for layer, words in ((pin_layer, keys[0]), (block_layer, "macro"), (empty_layer, keys[1])):
        picture.box(layer, (bar_x, key_y, bar_x + 1.2 * unit, key_y + 0.8 * unit))
        picture.text(text_layer, words, bar_x + 1.8 * unit, key_y, 0.7)
        key_y -= 1.3 * unit
    picture.ring(ring_layer, bar_x + 0.6 * unit, key_y + 0.4 * unit, 0.45 * unit)
    picture.text(text_layer, "worst", bar_x + 1.8 * unit, key_y, 0.7)
    picture.save(path)


def write_csv(path, raster, header, names):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["x0_um", "y0_um", "x1_um", "y1_um"] + header)
        for x0, y0, x1, y1, count, value, owner in raster.squares():
            writer.writerow(["%.3f" % x0, "%.3f" % y0, "%.3f" % x1, "%.3f" % y1, count, "%.6g" % value, names[owner]])


# outputs

def clear(out):
    os.makedirs(out, exist_ok=True)
    for pattern in OUTPUTS:
        for path in glob.glob(os.path.join(out, pattern)):
            os.remove(path)


def make_maps(args):
    report = signoff_run(args.report)
    for path in args.cells:
        with open(path, "rb") as handle:
            same_as_read(report, path, sha256(handle.read()), False)
    level = Level(args.def_path, args.lef, args.cells)
    same_as_read(report, args.def_path, sha256(level.reader.text.encode()), True)

    # every file is read and checked before anything is drawn
    files, tables = {}, {}
    for net in args.net:
        files[net] = (os.path.join(args.ir, "%s.voltage.csv" % net), os.path.join(args.ir, "%s.current.csv" % net))
        for path in files[net]:
            if not os.path.isfile(path):
                raise MapError("%s is missing" % path)
    for net in args.net:
        tables[net] = (read_voltages(files[net][0], level.die), read_currents(files[net][1], level.die))

    side = args.square
    blocks = {name for name, _ in level.blocks}
    dates = sorted(stamp(path) for pair in files.values() for path in pair)
    run = "sign-off files of %s" % (dates[0] if dates[0] == dates[-1] else "%s to %s" % (dates[0][:16], dates[-1][11:]))
    checks = {item["name"]: item["text"] for item in report["checks"]["ir"].get("items", [])}
    order = {name: position for position, name in enumerate(level.tech.order)}
    summary = ["%s at %g x the load of sign-off, %s, report of %s (verdict %s)" % (
        args.level, args.scale, run, stamp(args.report), report.get("verdict", "no verdict")), ""]
    pictures, tables_out = [], []

    for net in args.net:
        use = level.rail(net)
        pins = level.pins(net)
        pin_key = "supply pin" if any(max(r[2] - r[0], r[3] - r[1]) > 4 * side for r in pins) else "supply tap"

        # static drop
        names, xs, ys, percent = drops(use, files[net][0], tables[net][0], args.supply, args.scale)
        raster = Raster(level.die, side)
        raster.add_points(xs, ys, percent)
        worst = int(np.argmax(percent))
        markers = [(xs[i], ys[i], percent[i]) for i, name in enumerate(names) if name in blocks]
        pictures.append((os.path.join(args.out, "ir_drop_%s.png" % net), raster,
                         nice_range(float(percent.min()), float(percent.max())),
                         "%s %s static IR drop, %% of %g V at %g x peak" % (args.level, net, args.supply, args.scale),
                         "%s, worst in each %g um square" % (run, side),
                         (xs[worst], ys[worst], "%s %%" % figure(percent[worst])), markers, pins, (pin_key, "no node")))
        tables_out.append((os.path.join(args.out, "ir_drop_%s.csv" % net), raster, ["nodes", "drop_pct", "instance"], names))
        # the voltage file has 1 uV steps, so many nodes can share the worst value
        ties = int(np.count_nonzero(percent >= percent[worst] - 100.0 * args.scale * STEP_V / args.supply)) - 1
        summary.append("%s drop: worst %s %% (%.3f mV) at %s (%.3f %.3f), %d more within 1 uV, of %d nodes" % (
            net, figure(percent[worst]), percent[worst] * args.supply * 10, names[worst], xs[worst], ys[worst],
            ties, len(names)))
        if "drop/%s" % net in checks:
            summary.append("%s drop in sign-off's report at 1.0 x: %s" % (net, checks["drop/%s" % net]))

        # current density
        boxes, found, layers = shares(net, files[net][1], tables[net][1], level, args.scale)
        raster = Raster(level.die, side)
        raster.add_boxes(boxes, found)
        worst = int(np.argmax(found))
        x0, y0, x1, y1 = boxes[worst]
        pictures.append((os.path.join(args.out, "current_density_%s.png" % net), raster,
                         nice_range(0.0, float(found.max())),
                         "%s %s current density, %% of the DC limit at %g x peak" % (args.level, net, args.scale),
                         "%s, worst in each %g um square" % (run, side),
                         ((x0 + x1) / 2, (y0 + y1) / 2, "%s %% %s" % (figure(found[worst]), layers[worst])), [], pins,
                         (pin_key, "no segment")))
        tables_out.append((os.path.join(args.out, "current_density_%s.csv" % net), raster,
                           ["segments", "share_pct", "layer"], layers))
        summary.append("%s density: worst %s %% of the DC limit on %s at (%.3f %.3f)-(%.3f %.3f), of %d segments "
                       "and via arrays" % (net, figure(found[worst]), layers[worst], x0, y0, x1, y1, len(found)))
        for layer in sorted(set(layers), key=lambda name: (order[name.split()[0]], name)):
            summary.append("  %-16s %6.2f %%" % (layer, max(v for v, name in zip(found, layers) if name == layer)))
        summary.append("")

    for picture in pictures:
        draw(level, *picture)
        if not os.path.getsize(picture[0]):
            raise MapError("%s was written empty" % picture[0])
    for table in tables_out:
        write_csv(*table)
    text = "\n".join(summary).rstrip() + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    return text.rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the level, as in the titles")
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF that sign-off read")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cells", action="append", default=[], help="cell and macro LEFs")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, V")
    parser.add_argument("--scale", type=float, required=True, help="factor on sign-off's load")
    parser.add_argument("--square", type=float, required=True, help="side of a map square, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    clear(args.out)
    try:
        summary = make_maps(args)
    except (MapError, density.CheckError, OSError) as error:
        clear(args.out)
        print("FAIL %s maps: %s" % (args.level, error))
        return 1
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())

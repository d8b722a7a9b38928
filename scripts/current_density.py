"""Strap, rail and via current against the technology LEF's DC limits, from
the sign-off current files of a level."""
import argparse
import math
import os
import re
import sys
from collections import defaultdict

TOLERANCE_UM = 0.001
BUCKET_UM = 8.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
EXAMPLES = 5

# The solver joins a via to the nearest node on each of its layers, which can
# lie a few um off the array (4.6 um at most on the sample runs), so a via row
# goes to the nearest array within this reach that joins the shapes holding its
# two nodes.
REACH_UM = 8.0


class CheckError(Exception):
    pass


def orient_point(x, y, orient):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x),
    }[orient]


def orient_rect(rect, orient, dx=0.0, dy=0.0):
    x0, y0 = orient_point(rect[0], rect[1], orient)
    x1, y1 = orient_point(rect[2], rect[3], orient)
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


def contains(rect, x, y):
    return (rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM
            and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM)


def touches(a, b):
    return (a[0] <= b[2] + TOLERANCE_UM and b[0] <= a[2] + TOLERANCE_UM
            and a[1] <= b[3] + TOLERANCE_UM and b[1] <= a[3] + TOLERANCE_UM)


def tokens_of(text):
    return [t for t in re.findall(r'"[^"]*"|#[^\n]*|[^\s"#]+', text) if not t.startswith("#")]


def statement(tokens, index):
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def skip_block(tokens, index, name):
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        index += 1
    return index + 2


# via geometry

class ViaDef:
    def __init__(self, name, layers, cuts=None):
        self.name = name
        self.layers = layers
        self.cuts = cuts
        self.bottom = self.cut = self.top = None

    def bind(self, tech):
        found = [layer for layer in self.layers if tech.types.get(layer) == "CUT"]
        if len(found) != 1:
            raise CheckError("via %s has %d cut layers" % (self.name, len(found)))
        self.cut = found[0]
        if self.cut not in tech.joins:
            raise CheckError("via %s is on cut layer %s, which joins no two routing layers" % (self.name, self.cut))
        self.bottom, self.top = tech.joins[self.cut]
        if self.cuts is None:
            self.cuts = len(self.layers[self.cut])
        if self.cuts <= 0:
            raise CheckError("via %s has no cuts" % self.name)


def generated_via(name, params, scale):
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in params:
            raise CheckError("via %s has no %s" % (name, key))
    if "PATTERN" in params:
        raise CheckError("via %s leaves cuts out by a pattern, which is not read" % name)
    cut_width, cut_height = (float(v) / scale for v in params["CUTSIZE"])
    spacing_x, spacing_y = (float(v) / scale for v in params["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (float(v) / scale for v in params["ENCLOSURE"])
    rows, columns = (int(v) for v in params.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (float(v) / scale for v in params.get("ORIGIN", ["0", "0"]))
    offsets = [float(v) / scale for v in params.get("OFFSET", ["0", "0", "0", "0"])]
    half_width = (columns * cut_width + (columns - 1) * spacing_x) / 2
    half_height = (rows * cut_height + (rows - 1) * spacing_y) / 2
    bottom, cut, top = params["LAYERS"]

    def box(grow_x, grow_y, shift_x, shift_y):
        return (origin_x + shift_x - half_width - grow_x, origin_y + shift_y - half_height - grow_y,
                origin_x + shift_x + half_width + grow_x, origin_y + shift_y + half_height + grow_y)

    layers = {
        bottom: [box(bottom_x, bottom_y, offsets[0], offsets[1])],
        cut: [box(0, 0, 0, 0)],
        top: [box(top_x, top_y, offsets[2], offsets[3])],
    }
    return ViaDef(name, layers, rows * columns)


# technology LEF

class Tech:
    def __init__(self):
        self.types = {}
        self.order = []
        self.limits = {}
        self.unsupported = {}
        self.joins = {}
        self.cut_of = {}
        self.vias = {}


def read_layer(tech, tokens, index, name):
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        words, index = statement(tokens, index)
        if words[0] == "TYPE":
            tech.types[name] = words[1]
            tech.order.append(name)
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) == 3 and words[1] == "AVERAGE":
                tech.limits[name] = float(words[2])
            else:
                tech.unsupported[name] = " ".join(words)
    return index + 2


def read_lef_via(tokens, index, name, scale=1.0):
    layers = defaultdict(list)
    params = {}
    layer = None
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        words, index = statement(tokens, index)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(v) for v in words[1:] if v != "MASK"][-4:]
            layers[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3])))
        elif words[0] == "POLYGON":
            values = [float(v) for v in words[1:] if v != "MASK"]
            xs, ys = values[0::2], values[1::2]
            layers[layer].append((min(xs), min(ys), max(xs), max(ys)))
        elif words[0] in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
            params[words[0]] = words[1:]
    if params:
        return generated_via(name, params, scale), index + 2
    return ViaDef(name, dict(layers)), index + 2


def read_tech(path):
    tech = Tech()
    with open(path) as lef:
        tokens = tokens_of(lef.read())
    index = 0
    while index < len(tokens):
        word = tokens[index].upper()
        if word == "END" and tokens[index + 1] == "LIBRARY":
            break
        if word == "LAYER":
            index = read_layer(tech, tokens, index + 2, tokens[index + 1])
        elif word == "VIA":
            name = tokens[index + 1]
            index += 2
            while tokens[index] in ("DEFAULT", "GENERATED", "TOPOFSTACKONLY"):
                index += 1
            tech.vias[name], index = read_lef_via(tokens, index, name)
        elif word in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY", "BEGINEXT"):
            index = skip_block(tokens, index + 2, tokens[index + 1])
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = skip_block(tokens, index + 1, tokens[index])
        else:
            index = statement(tokens, index)[1]

    # routing layers on each side of a cut
    below = None
    for position, name in enumerate(tech.order):
        kind = tech.types[name]
        if kind == "ROUTING":
            below = name
        elif kind == "CUT":
            above = next((n for n in tech.order[position + 1:] if tech.types[n] in ("ROUTING", "CUT")), None)
            if below and above and tech.types[above] == "ROUTING":
                tech.joins[name] = (below, above)
                tech.cut_of[(below, above)] = name
                tech.cut_of[(above, below)] = name
            below = None
        else:
            below = None

    for via in tech.vias.values():
        via.bind(tech)
    return tech


# cell and macro LEFs

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = (0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.pins = defaultdict(list)


def read_pin(macro, tech, tokens, index, name):
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        if tokens[index] != "PORT":
            index = statement(tokens, index)[1]
            continue
        index += 1
        layer = None
        while tokens[index] != "END":
            words, index = statement(tokens, index)
            values = [v for v in words[1:] if v != "MASK"]
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if values[0] == "ITERATE":
                    raise CheckError("pin %s of %s is drawn by RECT ITERATE, which is not read" % (name, macro.name))
                x0, y0, x1, y1 = (float(v) for v in values[-4:])
                macro.pins[name].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif words[0] == "POLYGON":
                macro.pins[name].append((layer, None))
            elif words[0] == "VIA":
                via = tech.vias.get(values[-1])
                if via is None:
                    raise CheckError("pin %s of %s uses via %s, which the technology LEF lacks" % (name, macro.name, values[-1]))
                x, y = float(values[-3]), float(values[-2])
                for via_layer, rects in via.layers.items():
                    if tech.types.get(via_layer) == "ROUTING":
                        for rect in rects:
                            macro.pins[name].append((via_layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
        index += 1
    return index + 2


def read_cells(paths, tech):
    macros = {}
    for path in paths:
        with open(path) as lef:
            tokens = tokens_of(lef.read())
        index = 0
        while index < len(tokens):
            word = tokens[index].upper()
            if word == "END" and tokens[index + 1] == "LIBRARY":
                break
            if word != "MACRO":
                if word in ("SITE", "VIA", "VIARULE", "LAYER", "NONDEFAULTRULE"):
                    index = skip_block(tokens, index + 2, tokens[index + 1])
                elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                    index = skip_block(tokens, index + 1, tokens[index])
                else:
                    index = statement(tokens, index)[1]
                continue
            macro = Macro(tokens[index + 1])
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == macro.name):
                if tokens[index] == "PIN":
                    index = read_pin(macro, tech, tokens, index + 2, tokens[index + 1])
                elif tokens[index] == "OBS":
                    while tokens[index] != "END":
                        index += 1
                    index += 1
                else:
                    words, index = statement(tokens, index)
                    if words[0] == "CLASS":
                        macro.kind = words[1]
                    elif words[0] == "SIZE":
                        macro.size = (float(words[1]), float(words[3]))
                    elif words[0] == "ORIGIN":
                        macro.origin = (float(words[1]), float(words[2]))
            macros[macro.name] = macro
            index += 2
    return macros


# spatial index

class Index:
    def __init__(self):
        self.buckets = defaultdict(list)
        self.items = []

    def add(self, rect, item):
        number = len(self.items)
        self.items.append(item)
        for i in range(int(math.floor((rect[0] - TOLERANCE_UM) / BUCKET_UM)),
                       int(math.floor((rect[2] + TOLERANCE_UM) / BUCKET_UM)) + 1):
            for j in range(int(math.floor((rect[1] - TOLERANCE_UM) / BUCKET_UM)),
                           int(math.floor((rect[3] + TOLERANCE_UM) / BUCKET_UM)) + 1):
                self.buckets[(i, j)].append(number)

    def near(self, x, y):
        return self.buckets.get((int(math.floor(x / BUCKET_UM)), int(math.floor(y / BUCKET_UM))), [])


class Shape:
    __slots__ = ("rect", "kind", "cell")

    def __init__(self, rect, kind, cell):
        self.rect = rect
        self.kind = kind
        self.cell = cell

    def rank(self):
        return (self.width(), not self.cell, self.kind != "via pad")

    def width(self):
        return min(self.rect[2] - self.rect[0], self.rect[3] - self.rect[1])


class Via:
    __slots__ = ("x", "y", "definition", "rects", "current", "rows")

    def __init__(self, x, y, definition, orient):
        self.x = x
        self.y = y
        self.definition = definition
        self.rects = {layer: [orient_rect(r, orient, x, y) for r in rects]
                      for layer, rects in definition.layers.items()}
        self.current = 0.0
        self.rows = 0


class Grid:
    def __init__(self, net):
        self.net = net
        self.shapes = defaultdict(Index)
        self.vias = defaultdict(Index)

    def add_shape(self, layer, rect, kind, cell=False):
        self.shapes[layer].add(rect, Shape(rect, kind, cell))

    def add_via(self, via):
        rects = [r for rs in via.rects.values() for r in rs]
        bounds = (min(r[0] for r in rects), min(r[1] for r in rects),
                  max(r[2] for r in rects), max(r[3] for r in rects))
        self.vias[via.definition.cut].add(bounds, via)
        for layer, rects in via.rects.items():
            if layer != via.definition.cut:
                for rect in rects:
                    self.add_shape(layer, rect, "via pad")


# DEF

def def_section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def def_statements(section):
    for body in section.split(";"):
        body = body.strip()
        if body.startswith("-"):
            yield body.replace("(", " ( ").replace(")", " ) ").split()


def read_point(tokens, index, previous, scale):
    if tokens[index] != "(":
        raise CheckError("a point was expected at '%s'" % " ".join(tokens[index:index + 4]))
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    x = previous[0] if values[0] == "*" else float(values[0]) / scale
    y = previous[1] if values[1] == "*" else float(values[1]) / scale
    extension = float(values[2]) / scale if len(values) > 2 else 0.0
    return (x, y, extension), close + 1


class DefReader:
    def __init__(self, path, tech, macros):
        self.tech = tech
        self.macros = macros
        with open(path) as handle:
            self.text = handle.read()
        match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", self.text, re.M)
        if not match:
            raise CheckError("%s has no UNITS DISTANCE MICRONS" % path)
        self.scale = float(match.group(1))
        match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", self.text, re.M)
        self.design = match.group(1) if match else path
        self.vias = dict(tech.vias)
        for tokens in def_statements(def_section(self.text, "VIAS")):
            self.vias[tokens[1]] = self.read_via(tokens)
        self.special = {}
        for tokens in def_statements(def_section(self.text, "SPECIALNETS")):
            self.special[tokens[1]] = tokens
        self.placements = None

    def read_via(self, tokens):
        name = tokens[1]
        params = {}
        layers = defaultdict(list)
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise CheckError("via %s: '%s' was not read" % (name, tokens[index]))
            key = tokens[index + 1]
            index += 2
            if key == "RECT":
                layer = tokens[index]
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                first, index = read_point(tokens, index, (0, 0), self.scale)
                second, index = read_point(tokens, index, (0, 0), self.scale)
                layers[layer].append((min(first[0], second[0]), min(first[1], second[1]),
                                      max(first[0], second[0]), max(first[1], second[1])))
            elif key == "POLYGON":
                raise CheckError("via %s is drawn by polygons, which are not read" % name)
            else:
                end = index
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                params[key] = tokens[index:end]
                index = end
        if "VIARULE" in params or "CUTSIZE" in params:
            via = generated_via(name, params, self.scale)
        else:
            via = ViaDef(name, dict(layers))
        via.bind(self.tech)
        return via

    def components(self):
        if self.placements is None:
            self.placements = []
            section = def_section(self.text, "COMPONENTS")
            pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
            for match in pattern.finditer(section):
                name, master, x, y, orient = match.groups()
                if master in self.macros:
                    self.placements.append((name, master, float(x) / self.scale, float(y) / self.scale, orient))
        return self.placements

    def grid(self, net):
        if net not in self.special:
            raise CheckError("the DEF has no special net %s" % net)
        grid = Grid(net)
        tokens = self.special[net]
        index = 2
        connections = []
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            connections.append((tokens[index + 1], tokens[index + 2]))
            index = close + 1
        self.read_wiring(grid, tokens, index)
        self.read_pins(grid, net)
        self.read_cell_pins(grid, connections)
        return grid

    def read_wiring(self, grid, tokens, index):
        while index < len(tokens):
            word = tokens[index]
            if word == "NEW":
                index = self.read_path(grid, tokens, index + 1)
            elif word != "+":
                raise CheckError("net %s: '%s' was not read" % (grid.net, " ".join(tokens[index:index + 6])))
            else:
                key = tokens[index + 1]
                index += 2
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = self.read_path(grid, tokens, index)
                elif key == "SHIELD":
                    index = self.read_path(grid, tokens, index + 1)
                elif key == "RECT":
                    layer = tokens[index]
                    index += 1
                    while tokens[index] != "(":
                        index += 1
                    first, index = read_point(tokens, index, (0, 0), self.scale)
                    second, index = read_point(tokens, index, (0, 0), self.scale)
                    grid.add_shape(layer, (min(first[0], second[0]), min(first[1], second[1]),
                                           max(first[0], second[0]), max(first[1], second[1])), "rect")
                elif key == "VIA":
                    name = tokens[index]
                    index += 1
                    orient = "N"
                    if tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    while index < len(tokens) and tokens[index] == "(":
                        point, index = read_point(tokens, index, (0, 0), self.scale)
                        grid.add_via(Via(point[0], point[1], self.via(name), orient))
                elif key == "POLYGON":
                    raise CheckError("net %s has polygons, which are not read" % grid.net)
                elif key == "FIXEDBUMP":
                    pass
                elif key == "PROPERTY":
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                else:
                    index += 1

    def via(self, name):
        if name not in self.vias:
            raise CheckError("via %s is defined neither in the DEF nor in the technology LEF" % name)
        return self.vias[name]

    def read_path(self, grid, tokens, index):
        layer = tokens[index]
        width = float(tokens[index + 1]) / self.scale
        index += 2
        kind = "wire"
        while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[index + 1] == "SHAPE":
                kind = tokens[index + 2].lower()
            elif tokens[index + 1] == "STYLE":
                raise CheckError("net %s has a wire of style %s, which is not read" % (grid.net, tokens[index + 2]))
            index += 3
        point = None
        last_via = None
        while index < len(tokens) and tokens[index] not in ("+", "NEW"):
            word = tokens[index]
            if word == "(":
                following, index = read_point(tokens, index, point or (0, 0), self.scale)
                if point is not None:
                    self.add_segment(grid, layer, width, kind, point, following)
                point = following
            elif word == "MASK":
                index += 2
            elif word == "DO":
                columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = float(tokens[index + 5]) / self.scale, float(tokens[index + 6]) / self.scale
                definition, orient = last_via
                for column in range(columns):
                    for row in range(rows):
                        if column or row:
                            grid.add_via(Via(point[0] + column * step_x, point[1] + row * step_y, definition, orient))
                index += 7
            else:
                definition = self.via(word)
                index += 1
                orient = "N"
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                if point is None:
                    raise CheckError("net %s places via %s before any point" % (grid.net, word))
                grid.add_via(Via(point[0], point[1], definition, orient))
                last_via = (definition, orient)
                if layer == definition.bottom:
                    layer = definition.top
                elif layer == definition.top:
                    layer = definition.bottom
        return index

    def add_segment(self, grid, layer, width, kind, start, end):
        half = width / 2
        if start[1] == end[1]:
            low, high = sorted([start, end])
            grid.add_shape(layer, (low[0] - low[2], low[1] - half, high[0] + high[2], low[1] + half), kind)
        elif start[0] == end[0]:
            low, high = sorted([start, end], key=lambda p: p[1])
            grid.add_shape(layer, (low[0] - half, low[1] - low[2], low[0] + half, high[1] + high[2]), kind)
        else:
            raise CheckError("net %s has a diagonal %s wire, which is not read" % (grid.net, layer))

    def read_pins(self, grid, net):
        for tokens in def_statements(def_section(self.text, "PINS")):
            if "NET" not in tokens or tokens[tokens.index("NET") + 1] != net:
                continue
            ports = [{"rects": [], "place": None}]
            index = 2
            while index < len(tokens):
                if tokens[index] != "+":
                    index += 1
                    continue
                key = tokens[index + 1]
                index += 2
                port = ports[-1]
                if key == "PORT":
                    if port["rects"] or port["place"]:
                        ports.append({"rects": [], "place": None})
                elif key == "LAYER":
                    layer = tokens[index]
                    while tokens[index] != "(":
                        index += 1
                    first, index = read_point(tokens, index, (0, 0), self.scale)
                    second, index = read_point(tokens, index, (0, 0), self.scale)
                    port["rects"].append((layer, (first[0], first[1], second[0], second[1])))
                elif key == "VIA":
                    definition = self.via(tokens[index])
                    while tokens[index] != "(":
                        index += 1
                    point, index = read_point(tokens, index, (0, 0), self.scale)
                    for layer, rects in definition.layers.items():
                        if layer != definition.cut:
                            for rect in rects:
                                port["rects"].append((layer, (rect[0] + point[0], rect[1] + point[1],
                                                              rect[2] + point[0], rect[3] + point[1])))
                elif key == "POLYGON":
                    raise CheckError("pin %s of net %s is a polygon, which is not read" % (tokens[1], net))
                elif key in ("PLACED", "FIXED", "COVER"):
                    point, index = read_point(tokens, index, (0, 0), self.scale)
                    port["place"] = (point[0], point[1], tokens[index])
                    index += 1
            for port in ports:
                if port["place"] is None:
                    continue
                x, y, orient = port["place"]
                for layer, rect in port["rects"]:
                    grid.add_shape(layer, orient_rect(rect, orient, x, y), "pin")

    def read_cell_pins(self, grid, connections):
        every = {pin for owner, pin in connections if owner == "*"}
        named = defaultdict(set)
        for owner, pin in connections:
            if owner not in ("*", "PIN"):
                named[owner].add(pin)
        for name, master, x, y, orient in self.components():
            macro = self.macros[master]
            pins = (every | named.get(name, set())) & set(macro.pins)
            if not pins:
                continue
            width, height = macro.size
            corners = [orient_point(px, py, orient) for px, py in ((0, 0), (width, 0), (0, height), (width, height))]
            shift_x = x - min(c[0] for c in corners)
            shift_y = y - min(c[1] for c in corners)
            for pin in pins:
                for layer, rect in macro.pins[pin]:
                    if rect is None:
                        raise CheckError("pin %s of %s is a polygon, which is not read" % (pin, master))
                    local = (rect[0] + macro.origin[0], rect[1] + macro.origin[1],
                             rect[2] + macro.origin[0], rect[3] + macro.origin[1])
                    grid.add_shape(layer, orient_rect(local, orient, shift_x, shift_y), "%s pin" % master,
                                   macro.kind != "BLOCK")


# current rows

class Worst:
    def __init__(self, layer, limit, unit):
        self.layer = layer
        self.limit = limit
        self.unit = unit
        self.rows = 0
        self.count = 0
        self.over = 0
        self.share = -1.0
        self.detail = ""

    def add(self, share, rows, threshold, detail):
        self.rows += rows
        self.count += 1
        if share >= threshold:
            self.over += 1
        if share > self.share:
            self.share = share
            self.detail = detail


def node(x, y):
    return "(%.3f %.3f)" % (x, y)


def counted(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def resolve_wire(grid, layer, x0, y0, x1, y1):
    index = grid.shapes.get(layer)
    if index is None:
        return None, "no %s shape of the net" % layer
    at0 = [index.items[n] for n in index.near(x0, y0) if contains(index.items[n].rect, x0, y0)]
    both = [shape for shape in at0 if contains(shape.rect, x1, y1)]
    if both:
        return max(both, key=Shape.rank), None

    # a segment may pass from one shape into another that it touches
    at1 = [index.items[n] for n in index.near(x1, y1) if contains(index.items[n].rect, x1, y1)]
    if not at0 or not at1:
        return None, "no %s shape holds %s" % (layer, node(x0, y0) if not at0 else node(x1, y1))
    if not any(touches(a.rect, b.rect) for a in at0 for b in at1):
        return None, "the %s shapes at its ends do not touch" % layer
    return min(max(at0, key=Shape.rank), max(at1, key=Shape.rank), key=Shape.width), None


def distance(rect, x, y):
    return math.hypot(max(rect[0] - x, 0.0, x - rect[2]), max(rect[1] - y, 0.0, y - rect[3]))


def holding(grid, layer, x, y):
    index = grid.shapes.get(layer)
    if index is None:
        return []
    return [index.items[n].rect for n in index.near(x, y) if contains(index.items[n].rect, x, y)]


def resolve_via(grid, cut, layer0, x0, y0, layer1, x1, y1):
    index = grid.vias.get(cut)
    if index is None:
        return None, 0.0, 0, "no %s via of the net" % cut
    held0 = holding(grid, layer0, x0, y0)
    held1 = holding(grid, layer1, x1, y1)
    if not held0:
        return None, 0.0, 0, "no %s shape holds %s" % (layer0, node(x0, y0))
    if not held1:
        return None, 0.0, 0, "no %s shape holds %s" % (layer1, node(x1, y1))
    numbers = set()
    span = int(math.ceil(REACH_UM / BUCKET_UM))
    for x, y in ((x0, y0), (x1, y1)):
        for i in range(-span, span + 1):
            for j in range(-span, span + 1):
                numbers.update(index.near(x + i * BUCKET_UM, y + j * BUCKET_UM))

    # the array must join the shapes that hold the two nodes
    ranked = []
    for number in numbers:
        via = index.items[number]
        rects0 = via.rects.get(layer0, [])
        rects1 = via.rects.get(layer1, [])
        if not any(touches(rect, shape) for rect in rects0 for shape in held0):
            continue
        if not any(touches(rect, shape) for rect in rects1 for shape in held1):
            continue
        gap0 = min(distance(rect, x0, y0) for rect in rects0)
        gap1 = min(distance(rect, x1, y1) for rect in rects1)
        ranked.append((max(gap0, gap1), gap0 + gap1, via))
    ranked.sort(key=lambda entry: entry[:2])
    if not ranked or ranked[0][0] > REACH_UM:
        return None, 0.0, 0, "no %s via within %g um joins the shapes at %s and %s" % (
            cut, REACH_UM, node(x0, y0), node(x1, y1))
    return ranked[0][2], ranked[0][0], len(ranked), None


def current_files(paths, nets):
    found = {}
    for path in paths:
        if os.path.isdir(path):
            for net in nets:
                found.setdefault(net, os.path.join(path, "%s.current.csv" % net))
        else:
            net = os.path.basename(path).split(".")[0]
            if net not in nets:
                raise CheckError("%s is not the current file of a checked net" % path)
            found[net] = path
    return found


def read_rows(net, path, failures):
    if not os.path.isfile(path):
        failures.append("%s current file: %s is missing" % (net, path))
        return []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2:
        failures.append("%s current file: %s is empty" % (net, path))
        return []
    if lines[0].split(",") != HEADER:
        failures.append("%s current file: %s does not begin with the header of a current file" % (net, path))
        return []
    return lines


def check_net(net, path, grid, tech, scale, limit, failures):
    worst = {}
    unresolved = []
    off_array = []
    choices = 0
    lines = read_rows(net, path, failures)

    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != 7:
                raise ValueError
            layer0, layer1 = fields[0], fields[3]
            x0, y0, x1, y1, current = (float(fields[i]) for i in (1, 2, 4, 5, 6))
            if not all(math.isfinite(v) for v in (x0, y0, x1, y1, current)):
                raise ValueError
        except ValueError:
            unresolved.append("line %d was not read: %s" % (number, line[:120]))
            continue
        milliamps = abs(current) * 1000 * scale
        where = "%s-%s" % (node(x0, y0), node(x1, y1))

        if layer0 == layer1:
            if tech.types.get(layer0) != "ROUTING" or layer0 not in tech.limits:
                unresolved.append("line %d: %s has no DC limit in the technology LEF" % (number, layer0))
                continue
            shape, reason = resolve_wire(grid, layer0, x0, y0, x1, y1)
            if shape is None:
                unresolved.append("line %d: %s %s: %s" % (number, layer0, where, reason))
                continue
            width = shape.width()
            if width <= 0:
                unresolved.append("line %d: %s %s lies on a shape of no width" % (number, layer0, where))
                continue
            key = (layer0, shape.cell)
            if key not in worst:
                worst[key] = Worst(layer0 + (" cell pins" if shape.cell else ""), tech.limits[layer0], "mA/um")
            worst[key].add(milliamps / (width * tech.limits[layer0]), 1, limit,
                           "%.4f mA over %.2f um of %s at %s" % (milliamps, width, shape.kind, where))
            continue

        cut = tech.cut_of.get((layer0, layer1))
        if cut is None or cut not in tech.limits:
            unresolved.append("line %d: %s to %s is no via layer with a DC limit in the technology LEF" % (
                number, layer0, layer1))
            continue
        via, gap, candidates, reason = resolve_via(grid, cut, layer0, x0, y0, layer1, x1, y1)
        if via is None:
            unresolved.append("line %d: %s %s: %s" % (number, cut, where, reason))
            continue
        if gap > TOLERANCE_UM:
            off_array.append(gap)
        if candidates > 1:
            choices += 1
        via.current += abs(current)
        via.rows += 1

    # a via array carries the sum of its rows over all of its cuts
    for index in grid.vias.values():
        for via in index.items:
            if not via.rows:
                continue
            cut = via.definition.cut
            key = (cut, False)
            if key not in worst:
                worst[key] = Worst(cut, tech.limits[cut], "mA/cut")
            milliamps = via.current * 1000 * scale
            worst[key].add(milliamps / (via.definition.cuts * tech.limits[cut]), via.rows, limit,
                           "%.4f mA over %d cuts of %s at %s, %s" % (
                               milliamps, via.definition.cuts, via.definition.name, node(via.x, via.y),
                               counted(via.rows, "row")))

    order = {name: position for position, name in enumerate(tech.order)}
    print("net %s: %d rows from %s" % (net, max(len(lines) - 1, 0), path))
    print("  %-20s %11s %7s %8s  %s" % ("layer", "DC limit", "rows", "worst", "where"))
    for key in sorted(worst, key=lambda key: (order.get(key[0]), key[1])):
        record = worst[key]
        print("  %-20s %11s %7d %7.2f%%  %s" % (record.layer, "%g %s" % (record.limit, record.unit), record.rows,
                                               100 * record.share, record.detail))
        if record.over:
            failures.append("%s %s: worst %.1f%% of the DC limit, %d of %s at or over %.0f%%: %s" % (
                net, record.layer, 100 * record.share, record.over,
                counted(record.count, "via array" if record.unit == "mA/cut" else "segment"), 100 * limit, record.detail))
    if off_array:
        print("  %d via rows have a node up to %.2f um off the array they are counted on" % (
            len(off_array), max(off_array)))
    if choices:
        print("  %d via rows had more than one array joining their shapes, and went to the nearest" % choices)
    if unresolved:
        failures.append("%s unresolved: %d of %s, first %s" % (
            net, len(unresolved), counted(len(lines) - 1, "row"), unresolved[0]))
        for reason in unresolved[:EXAMPLES]:
            print("  unresolved %s" % reason)
    return {record.layer: record for record in worst.values()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--current", action="append", required=True, help="ir folder or NET.current.csv files")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF that sign-off read")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cells", action="append", default=[], help="cell and macro LEFs whose pins join the grid")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--scale", type=float, required=True, help="factor on the sign-off current")
    parser.add_argument("--limit", type=float, required=True, help="share of the DC limit that fails")
    args = parser.parse_args()

    failures = []
    design = args.def_path
    overall = None
    try:
        tech = read_tech(args.lef)
        for layer, text in tech.unsupported.items():
            failures.append("%s: '%s' in the technology LEF is not read" % (layer, text))
        macros = read_cells(args.cells, tech)
        layout = DefReader(args.def_path, tech, macros)
        design = layout.design
        files = current_files(args.current, args.net)
        print("%s: current times %g against %.0f%% of the DC limits of %s" % (
            design, args.scale, 100 * args.limit, os.path.basename(args.lef)))
        for net in args.net:
            if net not in files:
                failures.append("%s current file: none was given" % net)
                continue
            grid = layout.grid(net)
            for layer, record in check_net(net, files[net], grid, tech, args.scale, args.limit, failures).items():
                if overall is None or record.share > overall[0]:
                    overall = (record.share, "%s %s, %s" % (net, layer, record.detail))
    except (CheckError, OSError, ValueError, IndexError) as error:
        failures.append("check: %s" % error)

    for failure in failures:
        print("FAIL %s" % failure)
    if overall is None:
        failures.append("nothing was measured")
        print("FAIL %s current density: nothing was measured" % design)
    elif failures:
        print("FAIL %s current density: worst %.1f%% of the DC limit (%s)" % (design, 100 * overall[0], overall[1]))
    else:
        print("PASS %s current density: worst %.1f%% of the DC limit, under %.0f%% (%s)" % (
            design, 100 * overall[0], 100 * args.limit, overall[1]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

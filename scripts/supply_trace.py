"""Traces the static drop of a supply net from its taps to the worst node of
sign-off's voltage file, through the segments of its current file, and splits
the drop along that path by component."""
import argparse
import heapq
import math
import os
import sys
from collections import defaultdict

from current_density import (CheckError, DefReader, HEADER, contains, def_section, def_statements, read_cells,
                              read_tech, resolve_via, resolve_wire, skip_block, statement, tokens_of)

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
COMPONENTS = [
    "TopMetal2 straps",
    "TopVia2 onto the top's straps",
    "TopVia2 onto the partitions' pins",
    "TopMetal1 straps of the top",
    "TopMetal1 pins of the partitions",
    "Metal5 straps and the vias below TopMetal1",
    "Metal1 rails and cell pins",
]

# The solver splits a via array into rows, one for each pair of nodes that it
# joins. A row is given the cuts within this distance of its lower node, lowest
# node first, and the rest go to the nearest lower node. The split is an
# estimate, so the path's sum is held against the voltage file.
ROW_REACH_UM = 5.0
NODE_REACH_UM = 10.0


def sheet_and_cut_resistance(path):
    resistance = {}
    with open(path) as lef:
        tokens = tokens_of(lef.read())
    index = 0
    while index < len(tokens):
        word = tokens[index].upper()
        if word == "END" and tokens[index + 1] == "LIBRARY":
            break
        if word == "LAYER":
            name = tokens[index + 1]
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                words, index = statement(tokens, index)
                if words[0] == "RESISTANCE":
                    resistance[name] = float(words[-1])
            index += 2
        elif word in ("VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY", "BEGINEXT"):
            index = skip_block(tokens, index + 2, tokens[index + 1])
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = skip_block(tokens, index + 1, tokens[index])
        else:
            index = statement(tokens, index)[1]
    return resistance


def via_cuts(rules, via):
    """Centres of an array's cuts, from the DEF's via rule or the LEF's cut rectangles."""
    rule = rules.get(via.definition.name)
    if rule is None:
        return [((r[0] + r[2]) / 2, (r[1] + r[3]) / 2) for r in via.rects[via.definition.cut]]
    size_x, size_y, space_x, space_y, rows, columns = rule
    return [(via.x + (column - (columns - 1) / 2) * (size_x + space_x),
             via.y + (row - (rows - 1) / 2) * (size_y + space_y))
            for row in range(rows) for column in range(columns)]


def via_rules(layout):
    rules = {}
    for tokens in def_statements(def_section(layout.text, "VIAS")):
        words = {tokens[i + 1]: tokens[i + 2:i + 4] for i in range(len(tokens) - 3) if tokens[i] == "+"}
        if "CUTSIZE" in words and "ROWCOL" in words:
            size = [float(v) / layout.scale for v in words["CUTSIZE"]]
            space = [float(v) / layout.scale for v in words["CUTSPACING"]]
            rows, columns = (int(v) for v in words["ROWCOL"])
            rules[tokens[1]] = (size[0], size[1], space[0], space[1], rows, columns)
    return rules


def split_rows(rules, via, rows):
    """Cuts of each row (lower node, upper node) of one via array."""
    if len(rows) == 1:
        return {rows[0]: via.definition.cuts}
    lowers = sorted({lower for lower, upper in rows}, key=lambda n: (n[2], n[1]))
    uppers = {upper for lower, upper in rows}
    count = defaultdict(int)
    for x, y in via_cuts(rules, via):
        lower = next((n for n in lowers if max(abs(n[1] - x), abs(n[2] - y)) <= ROW_REACH_UM), None)
        lower = lower or min(lowers, key=lambda n: math.hypot(n[1] - x, n[2] - y))
        upper = min(uppers, key=lambda n: math.hypot(n[1] - x, n[2] - y))
        count[(lower, upper)] += 1
    share = via.definition.cuts / len(rows)
    return {row: count.get(row) or share for row in rows}


def component(layer, on_pin):
    if layer == "TopMetal2":
        return COMPONENTS[0]
    if layer == "TopVia2":
        return COMPONENTS[2] if on_pin else COMPONENTS[1]
    if layer == "TopMetal1":
        return COMPONENTS[4] if on_pin else COMPONENTS[3]
    return COMPONENTS[6] if layer == "Metal1" else COMPONENTS[5]


class Segment:
    __slots__ = ("ends", "current", "ohms", "layer", "component", "where")

    def __init__(self, ends, current, ohms, layer, component_name, where):
        self.ends = ends
        self.current = current
        self.ohms = ohms
        self.layer = layer
        self.component = component_name
        self.where = where


def read_segments(path, rules, grid, tech, resistance, failures):
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split(",") != HEADER:
        raise CheckError("%s does not begin with the header of a current file" % path)

    segments = []
    arrays = defaultdict(list)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != 7:
                raise ValueError
            layer0, layer1 = fields[0], fields[3]
            x0, y0, x1, y1, current = (float(fields[i]) for i in (1, 2, 4, 5, 6))
            if not all(math.isfinite(v) for v in (x0, y0, x1, y1, current)) or current < 0:
                raise ValueError
        except ValueError:
            failures.append("line %d of %s can't be parsed: %s" % (number, path, line[:100]))
            continue
        ends = ((layer0, round(x0, 4), round(y0, 4)), (layer1, round(x1, 4), round(y1, 4)))
        where = "(%.2f %.2f)-(%.2f %.2f)" % (x0, y0, x1, y1)
        if layer0 == layer1:
            if layer0 not in resistance:
                failures.append("line %d: %s has no sheet resistance in the technology LEF" % (number, layer0))
                continue
            shape, reason = resolve_wire(grid, layer0, x0, y0, x1, y1)
            if shape is None:
                failures.append("line %d: %s %s: %s" % (number, layer0, where, reason))
                continue
            along, across = sorted((abs(x1 - x0), abs(y1 - y0)), reverse=True)
            if across > 0.0 and shape.cell:
                # A slanted segment into a cell's pin is priced in the voltage
                # file as the box between its ends, the longer side over the
                # shorter: a slant of 5 nm across 1 um of Metal1 is 26 ohm there.
                ohms = resistance[layer0] * along / across
            else:
                ohms = resistance[layer0] * (along + across) / shape.width()
            segments.append(Segment(ends, current, ohms, layer0, component(layer0, shape.kind.endswith(" pin")), where))
            continue
        cut = tech.cut_of.get((layer0, layer1))
        if cut is None or cut not in resistance:
            failures.append("line %d: %s to %s is no via layer with a resistance" % (number, layer0, layer1))
            continue
        via, _, _, reason = resolve_via(grid, cut, layer0, x0, y0, layer1, x1, y1)
        if via is None:
            failures.append("line %d: %s %s: %s" % (number, cut, where, reason))
            continue
        lower, upper = ends if layer0 == via.definition.bottom else ends[::-1]
        index = grid.shapes[lower[0]]
        on_pin = any(index.items[n].kind.endswith(" pin") and contains(index.items[n].rect, lower[1], lower[2])
                     for n in index.near(lower[1], lower[2]))
        segment = Segment(ends, current, 0.0, cut, component(cut, on_pin), where)
        segments.append(segment)
        arrays[id(via)].append((via, (lower, upper), segment))

    # the rows of one array share its cuts
    for rows in arrays.values():
        via = rows[0][0]
        cuts = split_rows(rules, via, [row for _, row, _ in rows])
        for _, row, segment in rows:
            segment.ohms = resistance[via.definition.cut] / cuts[row]
    return segments


def read_voltages(path, net, volts, power):
    if not os.path.isfile(path):
        raise CheckError("%s is missing" % path)
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split(",") != VOLTAGE_HEADER:
        raise CheckError("%s does not begin with the header of a voltage file" % path)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.rsplit(",", 5)
        try:
            x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
        except (ValueError, IndexError):
            raise CheckError("line %d of %s can't be parsed: %s" % (number, path, line[:100]))
        drop = volts - voltage if power else voltage
        rows.append((drop, fields[0], fields[2], x, y))
    if not rows:
        raise CheckError("%s holds no node of %s" % (path, net))
    return rows


def tap_boxes(layout, net, given):
    if given:
        return [(layer, tuple(float(v) for v in box.split(","))) for layer, box in
                (tap.split(":", 1) for tap in given)]
    grid = layout.grid(net)
    taps = []
    for layer, index in grid.shapes.items():
        taps.extend((layer, shape.rect) for shape in index.items if shape.kind == "pin")
    return taps


def shortest_drops(segments, sources):
    """Least sum of current times resistance from a tap to each node: along the path that follows
    the current this is the node's drop, and every other path sums to at least as much."""
    links = defaultdict(list)
    for segment in segments:
        a, b = segment.ends
        weight = segment.current * segment.ohms
        links[a].append((b, weight, segment))
        links[b].append((a, weight, segment))
    drop = {node: 0.0 for node in sources}
    previous = {}
    queue = [(0.0, node) for node in sources]
    heapq.heapify(queue)
    while queue:
        value, node = heapq.heappop(queue)
        if value > drop[node]:
            continue
        for other, weight, segment in links[node]:
            if value + weight < drop.get(other, math.inf):
                drop[other] = value + weight
                previous[other] = (node, segment)
                heapq.heappush(queue, (value + weight, other))
    return drop, previous


def nearest_node(drop, layer, x, y):
    candidates = [n for n in drop if n[0] == layer and abs(n[2] - y) <= NODE_REACH_UM and abs(n[1] - x) <= NODE_REACH_UM]
    if not candidates and layer == "Metal1":
        candidates = [n for n in drop if abs(n[2] - y) <= NODE_REACH_UM and abs(n[1] - x) <= NODE_REACH_UM]
    return min(candidates, key=lambda n: math.hypot(n[1] - x, n[2] - y), default=None)


def path_to(node, previous):
    path = []
    while node in previous:
        node, segment = previous[node]
        path.append(segment)
    return path[::-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that sign-off read")
    parser.add_argument("--lef", required=True, help="technology LEF, for sheet and cut resistance")
    parser.add_argument("--cells", action="append", default=[], help="cell and macro LEFs whose pins join the grid")
    parser.add_argument("--current", required=True, help="NET.current.csv of sign-off's ir check")
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of sign-off's ir check")
    parser.add_argument("--net", required=True)
    parser.add_argument("--volts", type=float, default=1.2, help="supply voltage of the power net")
    parser.add_argument("--tap", action="append", default=[],
                        help="LAYER:x0,y0,x1,y1 of a tap; the net's DEF pins when none is given")
    parser.add_argument("--tolerance", type=float, default=0.05, help="largest share by which the trace may differ")
    args = parser.parse_args()

    failures = []
    try:
        for path in [args.def_path, args.lef] + args.cells:
            if not os.path.isfile(path):
                raise CheckError("%s is missing" % path)
        tech = read_tech(args.lef)
        resistance = sheet_and_cut_resistance(args.lef)
        layout = DefReader(args.def_path, tech, read_cells(args.cells, tech))
        grid = layout.grid(args.net)
        power = "+ USE POWER" in " ".join(layout.special[args.net])
        segments = read_segments(args.current, via_rules(layout), grid, tech, resistance, failures)
        voltages = read_voltages(args.voltage, args.net, args.volts, power)
        taps = tap_boxes(layout, args.net, args.tap)
        if not taps:
            raise CheckError("net %s has no tap" % args.net)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print("FAIL %s trace: %s" % (args.net, error))
        return 1
    if failures:
        for failure in failures[:5]:
            print("FAIL %s trace: %s" % (args.net, failure))
        print("FAIL %s trace: %d of %d current rows not read or not resolved" % (args.net, len(failures), len(segments) + len(failures)))
        return 1

    nodes = {node for segment in segments for node in segment.ends}
    sources = [n for n in nodes for layer, box in taps
               if n[0] == layer and box[0] <= n[1] <= box[2] and box[1] <= n[2] <= box[3]]
    if not sources:
        print("FAIL %s trace: no node of the current file lies in a tap" % args.net)
        return 1
    drop, previous = shortest_drops(segments, sources)

    # A block's voltage is that of its own node, beyond connections that the current file does not
    # list, so the worst cell node is the one checked.
    macros = {name for name, master, *_ in layout.components() if layout.macros[master].kind == "BLOCK"}
    worst_macro = max((row for row in voltages if row[1] in macros), default=None)
    worst = max(row for row in voltages if row[1] not in macros)
    target, name, layer, x, y = worst
    node = nearest_node(drop, layer, x, y)
    if node is None:
        print("FAIL %s trace: no node of the current file lies within %g um of %s at (%.2f %.2f)" % (
            args.net, NODE_REACH_UM, name, x, y))
        return 1

    paths = {"cell": path_to(node, previous)}
    macro_node = worst_macro and nearest_node(drop, "TopMetal1", worst_macro[3], worst_macro[4])
    if macro_node:
        paths["block"] = path_to(macro_node, previous)
    sums = {key: sum(s.current * s.ohms for s in path) for key, path in paths.items()}
    total = sums["cell"]

    print("%s: %d segments, %d taps; worst cell node %s at (%.2f %.2f), %.3f mV in the voltage file" % (
        args.net, len(segments), len(taps), name, x, y, target * 1e3))
    if macro_node:
        print("%s: worst block node %s, %.3f mV in the voltage file, which adds connections that the current "
              "file does not list" % (args.net, worst_macro[1], worst_macro[0] * 1e3))
    print("  %-45s %17s %17s" % ("drop in mV, segments", "to the cell node", "to the block node"))
    for name_of in COMPONENTS:
        cells = []
        for key in paths:
            part = [s for s in paths[key] if s.component == name_of]
            cells.append("%8.3f %8d" % (sum(s.current * s.ohms for s in part) * 1e3, len(part)))
        print("  %-45s %s" % (name_of, " ".join(cells)))
    print("  %-45s %s" % ("path", " ".join("%8.3f %8d" % (sums[key] * 1e3, len(paths[key])) for key in paths)))

    print("  largest segments of the path to the cell node:")
    for segment in sorted(paths["cell"], key=lambda s: -s.current * s.ohms)[:8]:
        print("    %-9s %-34s %7.3f mA %8.4f ohm %7.3f mV  %s" % (
            segment.layer, segment.where, segment.current * 1e3, segment.ohms,
            segment.current * segment.ohms * 1e3, segment.component))

    deviation = (total - target) / target if target else math.inf
    verdict = "PASS" if abs(deviation) <= args.tolerance else "FAIL"
    print("%s %s trace: path sum %.3f mV against %.3f mV in the voltage file, %+.1f%% (tolerance %.0f%%)" % (
        verdict, args.net, total * 1e3, target * 1e3, 100 * deviation, 100 * args.tolerance))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

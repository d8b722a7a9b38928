"""Counts the cells that the layout's repairs added to a block, by kind.

    python3 scripts/repair_census.py --def build/grade_125mhz/meltwater/final/final.def \
        --lef CELLS.lef --lef lane_partition.lef [--at-most 3400]

A repair cell is known by the name that its step gave it. Each chain of
repair cells is traced up to the cell or port that drives it and down to the
pins that it feeds.
"""
import argparse
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

from def_reader import read_def

# kinds of the census, by instance name
KINDS = [
    ("wire", "design", r"wire\d+$"),
    ("load_slew", "design", r"load_slew\d+$"),
    ("max_cap", "design", r"max_cap\d+$"),
    ("fanout", "design", r"fanout\d+$"),
    ("rebuffer", "setup", r"rebuffer\d+$"),
    ("split", "setup", r"split\d+$"),
    ("clone", "setup", r"clone\d+$"),
    ("hold", "hold", r"hold\d+$"),
    ("scan_port_split", "boundary scan", r"scan_port_split_\d+$"),
]
GROUPS = ["design", "setup", "hold", "boundary scan"]

# flow cells that are not repairs, and cells that carry no logic
FLOW_CELLS = [
    ("port buffer", r"(input|output)\d+$|\w+_rst_n_input$"),
    ("clock tree", r"clkbuf_|clkload\d+|delaybuf_|cts_|\w+_(clock|tree)_delay\d*$"),
    ("antenna diode", r"ANTENNA_|.*_diode_\d+$"),
    ("tap, fill or decap", r"TAP_|FILLER_|PHY_|fill_|decap_"),
]


def read_pin_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def kind_of(name):
    for kind, group, pattern in KINDS:
        if re.match(pattern, name):
            return kind, group
    return None, None


def flow_kind(name):
    for kind, pattern in FLOW_CELLS:
        if re.match(pattern, name):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and block LEFs")
    parser.add_argument("--block", default="lane_partition", help="master of the hardened blocks")
    parser.add_argument("--power", help="sign-off's power/instances.tsv of this layout")
    parser.add_argument("--at-most", type=int, help="fail if more repair cells than this")
    args = parser.parse_args()

    design = read_def(args.def_path)
    directions = read_pin_directions(args.lef)
    areas = read_areas(args.lef)
    if not design.components or not design.nets:
        sys.exit("FAIL %s: no components or nets read" % args.def_path)
    unknown = sorted({c.master for c in design.components.values()} - set(areas))
    if unknown:
        sys.exit("FAIL masters without a LEF size: %s" % " ".join(unknown[:10]))

    # driver and loads of each net
    driver = {}
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port = design.pins.get(pin)
                if port is None:
                    sys.exit("FAIL net %s: port %s not in PINS" % (net, pin))
                if port.direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = design.components[inst].master
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit("FAIL %s/%s: pin %s of %s has no direction in the LEFs" % (inst, pin, pin, master))
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            elif direction == "INPUT":
                loads[net].append((inst, pin))
    output_net = {}
    input_nets = defaultdict(list)
    for net, (inst, pin) in driver.items():
        output_net[inst] = net
    for net, pins in loads.items():
        for inst, pin in pins:
            input_nets[inst].append(net)

    # cells by kind
    kind_by_name = {}
    counts = Counter()
    cell_area = Counter()
    others = Counter()
    logic = logic_area = 0
    repairs = []
    for name, component in design.components.items():
        kind, group = kind_of(name)
        area = areas[component.master]
        if kind:
            kind_by_name[name] = kind
            counts[kind] += 1
            cell_area[kind] += area
            repairs.append(name)
        elif component.master == args.block:
            others["hardened block"] += 1
            kind_by_name[name] = "hardened block"
        else:
            flow = flow_kind(name)
            if flow is None and re.match(r"sg13g2_(fill|decap|antennanp|tap)", component.master):
                flow = "tap, fill or decap"
            if flow:
                others[flow] += 1
                kind_by_name[name] = flow
            else:
                kind_by_name[name] = "logic"
                logic += 1
                logic_area += area
    repair_set = set(repairs)

    # the first cell or port above a chain of repair cells, and its net
    def root(inst):
        seen = set()
        net = None
        while inst in repair_set and inst not in seen:
            seen.add(inst)
            nets = input_nets.get(inst, [])
            if not nets or nets[0] not in driver:
                return None, None
            net = nets[0]
            inst = driver[net][0]
        return inst, net

    # the pins that a chain of repair cells feeds in the end
    def sinks(inst):
        found = []
        stack = [inst]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for inst2, pin in loads.get(output_net.get(cell), []):
                if inst2 in repair_set:
                    stack.append(inst2)
                else:
                    found.append((inst2, pin))
        return found

    def is_block(inst):
        return inst not in (None, "PIN") and design.components[inst].master == args.block

    from_block = Counter()
    into_block = Counter()
    chains = defaultdict(list)
    for name in repairs:
        kind, group = kind_of(name)
        top, net = root(name)
        if is_block(top):
            from_block[group] += 1
            if group == "design":
                chains[net].append(design.components[name].x)
        elif any(is_block(inst) for inst, pin in sinks(name)):
            into_block[group] += 1

    hold_pins = Counter()
    for name in repairs:
        if kind_of(name)[0] != "hold":
            continue
        if root(name)[0] in repair_set:
            continue
        for inst, pin in sinks(name):
            hold_pins[pin if inst != "PIN" else "output port"] += 1

    total = sum(counts.values())
    print("repair cells of %s" % args.def_path)
    print("%-18s %-14s %7s %11s %12s %12s" % ("kind", "repair", "cells", "area (um2)", "from blocks", "into blocks"))
    for kind, group, _ in KINDS:
        print("%-18s %-14s %7d %11.0f" % (kind, group, counts[kind], cell_area[kind]))
    for group in GROUPS:
        members = [kind for kind, g, _ in KINDS if g == group]
        print("%-18s %-14s %7d %11.0f %12d %12d" % ("all " + group, group, sum(counts[k] for k in members),
                                                   sum(cell_area[k] for k in members), from_block[group],
                                                   into_block[group]))
    print("%-18s %-14s %7d %11.0f" % ("all repairs", "", total, sum(cell_area.values())))
    print("%-18s %-14s %7d %11.0f" % ("logic", "synthesis", logic, logic_area))
    for kind, count in sorted(others.items()):
        print("%-18s %-14s %7d" % (kind, "flow", count))
    spans = [max(xs) - min(xs) for xs in chains.values() if len(xs) > 1]
    if spans:
        print("design-repair chains behind block pins: %d nets, median span of their cells %.0f um"
              % (len(chains), statistics.median(spans)))
    if hold_pins:
        print("pins fed by hold chains: " + ", ".join("%s %d" % item for item in hold_pins.most_common()))

    if args.power:
        power = Counter()
        if not os.path.exists(args.power):
            sys.exit("FAIL %s: no such table" % args.power)
        kind_by_name = {name.replace("\\", ""): kind for name, kind in kind_by_name.items()}
        with open(args.power) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                sys.exit("FAIL %s: not a table of instance power" % args.power)
            column = header.index("total_w")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                # the DEF escapes brackets in names, the table does not
                if fields[0] not in kind_by_name:
                    sys.exit("FAIL %s: instance %s is not in the layout" % (args.power, fields[0]))
                power[kind_by_name[fields[0]]] += float(fields[column])
        own = sum(watts for kind, watts in power.items() if kind != "hardened block")
        print("power of the top's own cells, blocks left out: %.3f mW" % (own * 1e3))
        for kind, watts in sorted(power.items(), key=lambda item: -item[1]):
            if kind != "hardened block":
                print("  %-18s %8.3f mW" % (kind, watts * 1e3))

    if args.at_most is not None:
        if total > args.at_most:
            print("FAIL repair cells: %d, at most %d" % (total, args.at_most))
            return 1
        print("PASS repair cells: %d, at most %d" % (total, args.at_most))
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Holds the partition's floorplan, placement and flow settings to the
floorplan and scan targets of the specification.

    python3 scripts/check_floorplan.py --floorplan FLOORPLAN.def --placed PLACED.def --flow flow/lane_partition
"""
import argparse
import os
import re
import sys

from def_reader import box, kit_macros, read_def
from utilization import HALO_UM, measure

UTILIZATION_PCT = (50.0, 54.0)
CHANNEL_UM = 80.0
BANK_ORIENTATIONS = ["FS", "N", "FS", "N"]
CHAINS = 4
SCAN_CELL = "sg13g2_sdfrbpq_1"
CLOCK_GATE = "sg13g2_slgcp_1"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CLOCK_PORT = "core_clk"
CLOCK_OFFSET_UM = 20.0
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


class Checks:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, name, condition, detail):
        if condition:
            self.passed += 1
        else:
            self.failures.append("%s: %s" % (name, detail))


def banks(design, macros):
    found = [c for c in design.components.values() if macros[c.master]["class"] == "BLOCK"]
    return sorted(found, key=lambda c: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", c.name)])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(checks, design, macros):
    figures = measure(design, macros)
    low, high = UTILIZATION_PCT
    checks.expect("utilization", low <= figures["utilization_pct"] <= high,
                  "%.1f%% at the floorplan, outside %.0f to %.0f%%" % (figures["utilization_pct"], low, high))
    return figures


def check_banks(checks, design, macros):
    found = banks(design, macros)
    checks.expect("banks", len(found) == 4, "%d SRAM banks, 4 expected" % len(found))
    if len(found) != 4:
        return
    core = design.core()
    outlines = [box(c, macros) for c in found]
    for index, (bank, outline) in enumerate(zip(found, outlines)):
        checks.expect("bank %d orientation" % index, bank.orient == BANK_ORIENTATIONS[index],
                      "%s is %s, %s planned" % (bank.name, bank.orient, BANK_ORIENTATIONS[index]))
        checks.expect("bank %d east edge" % index, core[2] - outline[2] < 0.48,
                      "%s ends %.2f um short of the core's east edge" % (bank.name, core[2] - outline[2]))
        checks.expect("bank %d fixed" % index, bank.status in ("FIXED", "FIRM", "COVER"), "%s is %s" % (bank.name, bank.status))
    for lower, upper in zip(outlines, outlines[1:]):
        checks.expect("bank order", upper[1] > lower[3], "banks are not stacked bottom to top in name order")
    for pair in ((0, 1), (2, 3)):
        gap = outlines[pair[1]][1] - outlines[pair[0]][3]
        checks.expect("channel %d-%d" % pair, gap >= CHANNEL_UM, "%.2f um between the pin edges, %.0f planned" % (gap, CHANNEL_UM))
    gap = outlines[2][1] - outlines[1][3]
    checks.expect("pair gap", gap >= 2 * HALO_UM, "%.2f um between the pairs, under two halos" % gap)

    # keep-outs: no row and no cell within a halo of a bank
    keepouts = [(o[0] - HALO_UM, o[1] - HALO_UM, o[2] + HALO_UM, o[3] + HALO_UM) for o in outlines]
    rows_inside = sum(1 for row in design.rows for k in keepouts if overlaps(row, k))
    checks.expect("row keep-out", rows_inside == 0, "%d rows inside a bank's halo" % rows_inside)
    cells_inside = [c.name for c in design.components.values()
                    if macros[c.master]["class"] != "BLOCK" and c.status
                    and any(overlaps(box(c, macros), k) for k in keepouts)]
    checks.expect("cell keep-out", not cells_inside, "%d cells inside a bank's halo, such as %s" % (len(cells_inside), cells_inside[:3]))


def check_pins(checks, design):
    die = design.die
    middle = (die[0] + die[2]) / 2
    signal_pins = [p for p in design.pins.values() if p.use not in ("POWER", "GROUND")]
    off_edge = [p.name for p in signal_pins if abs(p.y + p.shape[1] - die[1]) > 0.01]
    checks.expect("pins south", not off_edge, "%d pins off the south edge, such as %s" % (len(off_edge), off_edge[:3]))
    layers = sorted({layer for p in signal_pins for layer in p.layers} - set(SIGNAL_LAYERS))
    checks.expect("pin layers", not layers, "signal pins on %s" % layers)
    clock = design.pins.get(CLOCK_PORT)
    checks.expect("clock pin", clock is not None and abs(clock.x - middle) <= CLOCK_OFFSET_UM,
                  "%s is not within %.0f um of the south edge's middle" % (CLOCK_PORT, CLOCK_OFFSET_UM))
    supply = [p for p in design.pins.values() if p.use in ("POWER", "GROUND")]
    wrong = sorted({layer for p in supply for layer in p.layers} - {SUPPLY_PIN_LAYER})
    checks.expect("supply pins", supply and not wrong, "supply pins missing or on %s" % wrong)


def pin_nets(design):
    """The net of each instance pin."""
    found = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            found[(inst, pin)] = net
    return found


def check_scan(checks, design, macros):
    registers = [c for c in design.components.values() if c.master.startswith(("sg13g2_sdf", "sg13g2_df"))]
    plain = [c.name for c in registers if c.master != SCAN_CELL]
    checks.expect("scan flops", registers and not plain, "%d registers that are not %s, such as %s" % (len(plain), SCAN_CELL, plain[:3]))
    pin_net = pin_nets(design)
    loads = design.nets
    scan_cells = {c.name for c in registers if c.master == SCAN_CELL}

    def next_stage(net, seen_nets):
        """The scan flops and ports that a net reaches through buffers and inverters."""
        found, stack = [], [net]
        while stack:
            current = stack.pop()
            if current in seen_nets:
                continue
            seen_nets.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif inst in scan_cells and pin == "SCD":
                    found.append((inst, pin))
                elif design.components.get(inst) and design.components[inst].master.startswith(PASS_THROUGH) and pin == "A":
                    out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                    if out:
                        stack.append(out)
        return found

    covered, lengths = set(), []
    for chain in range(CHAINS):
        port = "scan_in[%d]" % chain
        net = design.pins[port].net if port in design.pins else None
        length, tail = 0, None
        while net is not None:
            reached = [r for r in next_stage(net, set()) if r[0] != "PIN" or r[1].startswith("scan_out")]
            flops = [r for r in reached if r[0] != "PIN"]
            ports = [r[1] for r in reached if r[0] == "PIN"]
            if len(flops) == 1 and not ports:
                flop = flops[0][0]
                if flop in covered:
                    checks.expect("chain %d" % chain, False, "%s is on a chain twice" % flop)
                    break
                covered.add(flop)
                length += 1
                net = pin_net.get((flop, "Q"))
            else:
                tail = ports[0] if len(ports) == 1 and not flops else None
                break
        checks.expect("chain %d" % chain, tail == "scan_out[%d]" % chain,
                      "scan_in[%d] does not reach scan_out[%d] through one line of scan flops" % (chain, chain))
        lengths.append(length)
    missing = len(scan_cells - covered)
    checks.expect("chain coverage", missing == 0, "%d scan flops on no chain" % missing)
    if lengths and min(lengths) > 0:
        checks.expect("chain balance", max(lengths) - min(lengths) <= 1 + max(lengths) // 50,
                      "chain lengths %s" % lengths)
    clock_gates = {c.name for c in design.components.values() if c.master == CLOCK_GATE}
    enable = design.pins.get("scan_en")
    reachable = set()
    if enable:
        stack, seen = [enable.net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if (inst in scan_cells or inst in clock_gates) and pin == "SCE":
                    reachable.add(inst)
                elif design.components.get(inst) and design.components[inst].master.startswith(PASS_THROUGH):
                    out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                    if out:
                        stack.append(out)
    checks.expect("scan enable", scan_cells <= reachable, "%d scan flops whose SCE is not on scan_en" % len(scan_cells - reachable))
    checks.expect("clock gates", clock_gates and clock_gates <= reachable,
                  "%d of %d clock gates whose SCE is not on scan_en" % (len(clock_gates - reachable), len(clock_gates)))
    return lengths


def setting(flow, name, pattern):
    path = os.path.join(flow, name)
    with open(path) as handle:
        return re.findall(pattern, handle.read(), re.M)


def check_settings(checks, flow):
    for script in ("floorplan.tcl", "place.tcl"):
        layers = setting(flow, script, r"^\s*set_routing_layers\s+-signal\s+(\S+)")
        checks.expect("routing layers in %s" % script, layers == ["%s-%s" % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1])],
                      "set_routing_layers gives %s" % layers)
    halo = setting(flow, "macros.tcl", r"^\s*set halo\s+(\S+)")
    checks.expect("halo setting", halo and float(halo[0]) == HALO_UM, "halo %s, %.0f um planned" % (halo, HALO_UM))
    channel = setting(flow, "macros.tcl", r"^\s*set channel\s+(\S+)")
    checks.expect("channel setting", channel and float(channel[0]) == CHANNEL_UM, "channel %s, %.0f um planned" % (channel, CHANNEL_UM))
    orientations = setting(flow, "macros.tcl", r"orientation\s+\{([^}]*)\}")
    checks.expect("orientation setting", orientations and orientations[0].split() == ["MX", "R0", "MX", "R0"],
                  "orientations %s" % orientations)
    grid_pins = setting(flow, "pdn.tcl", r"-pins\s+(\S+)")
    checks.expect("supply pin setting", grid_pins == [SUPPLY_PIN_LAYER], "grid pins on %s" % grid_pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after global placement")
    parser.add_argument("--flow", required=True, help="folder of the partition's layout scripts")
    args = parser.parse_args()

    macros = kit_macros()
    checks = Checks()
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    figures = check_utilization(checks, floorplan, macros)
    for design in (floorplan, placed):
        check_banks(checks, design, macros)
        check_pins(checks, design)
    lengths = check_scan(checks, placed, macros)
    check_settings(checks, args.flow)

    print("utilization %.1f%% (%.0f um2 of cells, %.0f um2 placeable)" % (
        figures["utilization_pct"], figures["cell_area_um2"], figures["placeable_area_um2"]))
    print("scan chains %s" % lengths)
    for failure in checks.failures:
        print("FAIL " + failure)
    print("%d passed, %d failed" % (checks.passed, len(checks.failures)))
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())

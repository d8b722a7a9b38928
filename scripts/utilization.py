"""Utilization as the project measures it: standard-cell area over the core
less the SRAMs with their halos.

    python3 scripts/utilization.py build/lane_partition/layout/floorplan.def
    python3 scripts/utilization.py --channels build/lane_partition/layout/place.def
"""
import argparse
import sys

from def_reader import box, kit_macros, read_def

HALO_UM = 10.0
NOT_COUNTED = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(outline, limit):
    return (max(outline[0], limit[0]), max(outline[1], limit[1]),
            min(outline[2], limit[2]), min(outline[3], limit[3]))


def measure(design, macros, halo=HALO_UM):
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepouts, cell_area = [], 0.0
    for component in design.components.values():
        master = macros[component.master]
        if master["class"] == "BLOCK":
            outline = box(component, macros)
            keepouts.append(clip((outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo), core))
        elif not component.master.startswith(NOT_COUNTED):
            cell_area += master["width"] * master["height"]
    placeable = core_area - union_area(keepouts)
    return {"cell_area_um2": cell_area, "core_area_um2": core_area,
            "placeable_area_um2": placeable, "utilization_pct": 100.0 * cell_area / placeable}


def channels(design, macros, halo=HALO_UM):
    """Cell area over the free area between each pair of banks whose pin
    edges face each other, the rows between their halos."""
    banks = sorted((box(component, macros) for component in design.components.values()
                    if macros[component.master]["class"] == "BLOCK"), key=lambda outline: outline[1])
    figures = {}
    for pair, (lower, upper) in enumerate(zip(banks[0::2], banks[1::2])):
        channel = (max(lower[0], upper[0]), lower[3] + halo, min(lower[2], upper[2]), upper[1] - halo)
        area = (channel[2] - channel[0]) * (channel[3] - channel[1])
        cells = 0.0
        for component in design.components.values():
            master = macros[component.master]
            if master["class"] == "BLOCK" or component.master.startswith(NOT_COUNTED):
                continue
            outline = box(component, macros)
            overlap = clip(outline, channel)
            if overlap[2] > overlap[0] and overlap[3] > overlap[1]:
                cells += (overlap[2] - overlap[0]) * (overlap[3] - overlap[1])
        name = "channel_%d_%d" % (2 * pair, 2 * pair + 1)
        figures[name + "_height_um"] = upper[1] - lower[3]
        figures[name + "_utilization_pct"] = 100.0 * cells / area
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--channels", action="store_true", help="also the density of each bank channel")
    parser.add_argument("def_file")
    args = parser.parse_args()
    design = read_def(args.def_file)
    figures = measure(design, kit_macros())
    if args.channels:
        figures.update(channels(design, kit_macros()))
    for name, value in figures.items():
        print("%s %.2f" % (name, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())

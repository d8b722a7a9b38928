"""Capacitance and resistance of the project's corner extraction against
sign-off's SPEF of the same corner and level."""
import argparse
import hashlib
import pathlib
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


class Net:
    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0


def read_spef(path):
    names = {}
    nets = {}
    scale = None
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                if section == "map":
                    section = None
                continue
            if words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*C_UNIT":
                    scale = float(words[1]) * UNITS[words[2].upper()]
                    section = None
                elif keyword == "*NAME_MAP":
                    section = "map"
                elif keyword == "*D_NET":
                    net = Net(float(words[2]))
                    nets[names.get(words[1], words[1])] = net
                    section = None
                elif keyword in ("*CAP", "*RES", "*PORTS"):
                    section = keyword
                elif section == "map" and len(words) == 2:
                    names[words[0]] = words[1]
                else:
                    section = None
            elif section == "*CAP" and len(words) == 3:
                net.ground += float(words[2])
            elif section == "*CAP" and len(words) == 4:
                net.coupling += float(words[3])
            elif section == "*RES" and len(words) == 4:
                net.resistance += float(words[3])
            elif section == "*PORTS" and len(words) >= 2:
                pass
            else:
                sys.exit(f"{path}: unread line: {line.rstrip()}")
    if scale is None:
        sys.exit(f"{path}: no *C_UNIT line")
    if not nets:
        sys.exit(f"{path}: no nets")
    for net in nets.values():
        net.total *= scale
        net.ground *= scale
        net.coupling *= scale
    return nets


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest() if path.exists() else None


def percent(ours, theirs):
    return f"{100 * (ours / theirs - 1):+.2f} %" if theirs else "n/a"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True, help="slow, typ or fast")
    parser.add_argument("--spef", required=True, type=pathlib.Path)
    parser.add_argument("--signoff-spef", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="layout", required=True, type=pathlib.Path)
    parser.add_argument("--signoff-def", required=True, type=pathlib.Path)
    parser.add_argument("--nets", default="", help="nets to list beside the largest, comma separated")
    arguments = parser.parse_args()
    title = f"{arguments.level} {arguments.corner}"

    ours = read_spef(arguments.spef)
    if not arguments.signoff_spef.exists():
        print(f"{title}: not compared, no sign-off SPEF at {arguments.signoff_spef}")
        return
    theirs = read_spef(arguments.signoff_spef)
    same = digest(arguments.layout) == digest(arguments.signoff_def)
    print(f"{title}: layout {'is' if same else 'is NOT'} the one sign-off extracted ({arguments.signoff_def})")

    common = set(ours) & set(theirs)
    print(f"{title}: nets {len(ours)} here, {len(theirs)} in sign-off's, {len(common)} in both")
    rows = [("total capacitance, pF", sum(n.total for n in ours.values()), sum(n.total for n in theirs.values())),
            ("ground capacitance, pF", sum(n.ground for n in ours.values()), sum(n.ground for n in theirs.values())),
            ("coupling capacitance, pF", sum(n.coupling for n in ours.values()), sum(n.coupling for n in theirs.values())),
            ("resistance of common nets, kohm", sum(ours[n].resistance for n in common) / 1e3,
             sum(theirs[n].resistance for n in common) / 1e3)]
    print(f"{'':34}{'here':>12}{'sign-off':>12}{'difference':>12}")
    for label, here, signoff in rows:
        print(f"{label:34}{here:12.3f}{signoff:12.3f}{percent(here, signoff):>12}")

    largest = sorted(common, key=lambda name: -theirs[name].total)[:3]
    named = [name for name in arguments.nets.split(",") if name in common and name not in largest]
    print(f"{'net':34}{'C here fF':>12}{'C sign-off':>12}{'R here':>10}{'R sign-off':>12}")
    for name in largest + named:
        here, signoff = ours[name], theirs[name]
        print(f"{name:34}{1e3 * here.total:12.2f}{1e3 * signoff.total:12.2f}"
              f"{here.resistance:10.1f}{signoff.resistance:12.1f}")
    for label, floor in (("all nets", 0.0), ("nets of 20 fF and more", 0.02)):
        spread = sorted(abs(ours[name].total / theirs[name].total - 1) for name in common if theirs[name].total > floor)
        if spread:
            print(f"{title}: {label} ({len(spread)}): capacitance within {100 * spread[len(spread) // 2]:.1f} % "
                  f"for half, {100 * spread[int(0.95 * len(spread))]:.1f} % for 95 %")
    only = sorted(set(ours) - common)
    if only:
        print(f"{title}: only here: {' '.join(only[:12])}{' ...' if len(only) > 12 else ''}")


if __name__ == "__main__":
    main()

"""Reads the parts of a DEF and of LEF macros that the floorplan checks need."""
import os
import re
from dataclasses import dataclass, field


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    use: str = "SIGNAL"
    layers: list = field(default_factory=list)
    x: float = 0.0
    y: float = 0.0
    shape: tuple = (0.0, 0.0, 0.0, 0.0)


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def read_macros(paths):
    """Size and class of each LEF macro, in microns."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "width": 0.0, "height": 0.0}
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    macros[name]["width"] = float(words[1])
                    macros[name]["height"] = float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def kit_macros():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return read_macros([
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    ])


def _statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("%s: no UNITS" % path)
    design.units = int(units.group(1))
    scale = float(design.units)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design.die = tuple(int(v) / scale for v in die.groups())

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count, _, step, _ = row.groups()
        x, y = int(x) / scale, int(y) / scale
        design.rows.append((x, y, x + int(count) * int(step) / scale, y + 3.78, site))

    for statement in _statements(text, "COMPONENTS"):
        words = statement.replace("(", " ").replace(")", " ").split()
        component = Component(words[1], words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component.status = word
                component.x = int(words[index + 1]) / scale
                component.y = int(words[index + 2]) / scale
                component.orient = words[index + 3]
        design.components[component.name] = component

    for statement in _statements(text, "PINS"):
        words = statement.replace("(", " ").replace(")", " ").split()
        pin = Pin(words[1], "")
        for index, word in enumerate(words):
            if word == "NET":
                pin.net = words[index + 1]
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER":
                pin.layers.append(words[index + 1])
                pin.shape = tuple(int(v) / scale for v in words[index + 2:index + 6])
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin.x = int(words[index + 1]) / scale
                pin.y = int(words[index + 2]) / scale
        design.pins[pin.name] = pin

    for statement in _statements(text, "NETS"):
        head = statement.split(None, 2)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design.nets[head[1]] = [(inst, pin) for inst, pin in connections if not re.match(r"-?\d", inst)]
    return design


def box(component, macros):
    """Placed outline of a component, turned as its orientation says."""
    size = macros[component.master]
    width, height = size["width"], size["height"]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)

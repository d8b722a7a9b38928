"""Scan chains of a gate-level netlist, traced flat through its partitions."""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<other>.)
""", re.S | re.X)

PASS_THROUGH = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
INVERTING = ("sg13g2_inv_",)
SCAN_FLOP = "sg13g2_sdf"
PLAIN_FLOP = "sg13g2_df"
LATCHES = ("sg13g2_dllr", "sg13g2_dlhr", "sg13g2_dlhq")
CLOCK_GATE = "sg13g2_slgcp"
MUX = "sg13g2_mux2_"
SHIFT_CLOCK = "tck"
FUNCTIONAL_CLOCKS = {16: "core_clk", 17: "fabric_clk"}
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(reset_sync|bit_sync|_sync)\.first_stage\b")
SEP = " "   # between a partition instance and its names: no escaped name holds a space


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = "\\" + value[1:]
        elif kind == "number":
            value = re.sub(r"\s+", "", value)
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in header order
        self.directions = {}     # port name -> input, output, inout
        self.ranges = {}         # net or port name -> (msb, lsb)
        self.instances = []      # (type, name, {pin: [bits]})
        self.assigns = []        # ([lhs bits], [rhs bits])

    def bits(self, name):
        """The bit names of a whole net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["1'b%d" % ((value >> i) & 1) for i in range(31, -1, -1)]
    width, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    per = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per == 0:
        value = int(digits)
        width = int(width) if width else 32
        return ["1'b%d" % ((value >> i) & 1) for i in range(width - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += ["1'b" + ("x" if digit == "x" else "z")] * per
        else:
            bits += ["1'b%d" % ((int(digit, 16) >> i) & 1) for i in range(per - 1, -1, -1)]
    width = int(width) if width else len(bits)
    bits = ["1'b0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Parser:
    """Structural Verilog: module headers, declarations, assigns and named
    instance connections, which is all that a netlist writer emits."""

    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.at]
        if expected is not None and value != expected:
            raise SyntaxError("expected %r, found %r near token %d" % (expected, value, self.at))
        self.at += 1
        return value

    def skip_statement(self):
        depth = 0
        while True:
            value = self.take()
            if value in "({[":
                depth += 1
            elif value in ")}]":
                depth -= 1
            elif value == ";" and depth <= 0:
                return

    def range_(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.at < len(self.items):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_group()
        if self.peek() == "(":
            self.header(module)
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout"):
                self.take()
                self.declaration(module, word)
            elif word in ("wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"):
                self.take()
                self.declaration(module, None)
            elif word == "assign":
                self.take()
                self.assign(module)
            elif word in ("specify", "initial", "always", "function", "task", "generate", "primitive"):
                raise SyntaxError("%s in module %s is not a structural netlist" % (word, module.name))
            elif word in ("parameter", "localparam", "defparam", "timeunit", "timeprecision"):
                self.skip_statement()
            else:
                self.instance(module)

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)

    def header(self, module):
        """Non-ANSI (names) or ANSI (directions and ranges) port list."""
        self.take("(")
        direction, width = None, None
        while self.peek() != ")":
            value = self.take()
            if value in ("input", "output", "inout"):
                direction, width = value, None
            elif value in ("wire", "logic", "reg", "signed"):
                pass
            elif value == "[":
                self.at -= 1
                width = self.range_()
            elif value == ",":
                pass
            else:
                module.ports.append(value)
                if direction:
                    module.directions[value] = direction
                    if width:
                        module.ranges[value] = width
        self.take(")")

    def declaration(self, module, direction):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.range_()
        while True:
            name = self.take()
            if width:
                module.ranges[name] = width
            if direction:
                module.directions[name] = direction
            if self.peek() == "[":      # unpacked array: not in a netlist
                self.range_()
            if self.peek() == "=":
                raise SyntaxError("net declaration assignment of %s in %s" % (name, module.name))
            separator = self.take()
            if separator == ";":
                return

    def assign(self, module):
        while True:
            lhs = self.expression(module)
            self.take("=")
            rhs = self.expression(module)
            module.assigns.append((lhs, rhs))
            if self.take() == ";":
                return

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take()
            if re.fullmatch(r"\d+", self.peek() or "") and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                separator = self.take()
                if separator == "}":
                    return bits
        kind = self.items[self.at][0]
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return ["%s[%d]" % (name, i) for i in range(first, second + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, first)]
        return module.bits(name)

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            else:
                pins[position] = self.expression(module)
                position += 1
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def library_directions(paths):
    """Output pin names of each cell or macro model."""
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            body = match.group(2)
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)", body):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                for word in re.split(r"[\s,]+", words):
                    if word and word not in ("wire", "reg", "logic", "signed"):
                        names.add(word)
            outputs[match.group(1)] = names
    return outputs


class Netlist:
    """The design flattened into leaf cells, with nets joined across ports and assigns."""

    def __init__(self, modules, top, outputs):
        self.modules = modules
        self.outputs = outputs
        self.parent = {}
        self.cells = {}          # flat instance -> (type, {pin: [nets]})
        self.top = modules[top]
        self.unknown = set()
        self.flatten(self.top, "")
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for port in self.top.ports:
            direction = self.top.directions.get(port, "input")
            for bit in self.top.bits(port):
                root = self.find(bit)
                if direction == "input":
                    self.drivers[root].append(("port", bit))
                else:
                    self.loads[root].append(("port", bit))
        for name, (cell, pins) in self.cells.items():
            outs = self.outputs.get(cell)
            if outs is None:
                self.unknown.add(cell)
                outs = set()
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    root = self.find(net)
                    pin_name = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - index)
                    (self.drivers if pin in outs else self.loads)[root].append((name, pin_name))

    def find(self, net):
        parent = self.parent.setdefault(net, net)
        if parent == net:
            return net
        root = self.find(parent)
        self.parent[net] = root
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            # a constant stays the name of its set
            if rb.startswith("1'b"):
                ra, rb = rb, ra
            self.parent[rb] = ra

    def flatten(self, module, prefix):
        def net(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for lhs, rhs in module.assigns:
            for a, b in zip(lhs, rhs):
                self.join(net(a), net(b))
        for cell, name, pins in module.instances:
            path = prefix + name.lstrip("\\")
            child = self.modules.get(cell)
            if child is None:
                self.cells[path] = (cell, {pin: [net(b) for b in bits] for pin, bits in pins.items()})
                continue
            child_prefix = path + SEP
            for pin, bits in pins.items():
                port = child.ports[pin] if isinstance(pin, int) else pin
                inner = child.bits(port)
                if len(inner) != len(bits):
                    raise SyntaxError("%s.%s has %d bits, %d connected" % (path, port, len(inner), len(bits)))
                for a, b in zip(inner, bits):
                    self.join(child_prefix + a, net(b))
            self.flatten(child, child_prefix)

    def pin_net(self, inst, pin):
        nets = self.cells[inst][1].get(pin)
        return self.find(nets[0]) if nets else None


def display(name):
    return name.replace(SEP, ".")


def level_of(name):
    """The partition instance that holds a flat name, or '' for the top."""
    return name.split(SEP)[0] if SEP in name else ""


class Checks:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, name, condition, detail):
        if condition:
            self.passed += 1
        else:
            self.failures.append("%s: %s" % (name, detail))
        return condition


def source(netlist, net):
    """Walks back from a net through buffers, inverters and delay cells to the
    element that drives it: ('port', name), (flop or latch name, 'Q'),
    ('const', value), ('undriven', net) or ('cell', instance). Returns it with
    the number of inverters passed."""
    inverted = 0
    seen = set()
    while True:
        if net is None:
            return ("undriven", None), inverted
        if net.startswith("1'b"):
            return ("const", net), inverted
        if net in seen:
            return ("loop", display(net)), inverted
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return ("undriven" if not drivers else "multiple", display(net)), inverted
        inst, pin = drivers[0]
        if inst == "port":
            return ("port", pin), inverted
        cell = netlist.cells[inst][0]
        if cell.startswith(PASS_THROUGH) and "A" in netlist.cells[inst][1]:
            inverted += cell.startswith(INVERTING)
            net = netlist.pin_net(inst, "A")
            continue
        if (cell.startswith(SCAN_FLOP) or cell.startswith(LATCHES)) and pin == "Q":
            return (inst, "Q"), inverted
        return ("cell", "%s (%s, pin %s)" % (display(inst), cell, pin)), inverted


def clock_roots(netlist, inst, memo):
    """The ports that reach a register's clock through buffers, clock gates and muxes."""
    start = netlist.pin_net(inst, "CLK") or netlist.pin_net(inst, "GATE_N")
    if start in memo:
        return memo[start]
    roots, stack, seen = set(), [start], set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            roots.add(net)
            continue
        for driver, pin in netlist.drivers.get(net, []):
            if driver == "port":
                roots.add(pin)
                continue
            cell = netlist.cells[driver][0]
            if cell.startswith(PASS_THROUGH):
                stack.append(netlist.pin_net(driver, "A"))
            elif cell.startswith(CLOCK_GATE):
                stack.append(netlist.pin_net(driver, "CLK"))
            elif cell.startswith(MUX):
                stack += [netlist.pin_net(driver, "A0"), netlist.pin_net(driver, "A1")]
            else:
                roots.add("%s (%s)" % (display(driver), cell))
    memo[start] = roots
    return roots


def parse_expect(texts):
    expected = {}
    for text in texts or []:
        chains, length = text.split("=")
        for part in chains.split(","):
            first, _, last = part.partition("-")
            for chain in range(int(first), int(last or first) + 1):
                expected[chain] = int(length)
    return expected


def trace(netlist, checks, expected, tolerance):
    cells = netlist.cells
    scan_flops = {name for name, (cell, _) in cells.items() if cell.startswith(SCAN_FLOP)}
    plain_flops = {name for name, (cell, _) in cells.items() if cell.startswith(PLAIN_FLOP)}
    scan_in = [b for b in netlist.top.bits("scan_in")] if "scan_in" in netlist.top.ports else []
    scan_out = [b for b in netlist.top.bits("scan_out")] if "scan_out" in netlist.top.ports else []
    count = len(scan_in)
    checks.expect("scan ports", count > 0 and len(scan_out) == count,
                  "%d scan_in and %d scan_out bits" % (len(scan_in), len(scan_out)))

    # what feeds each scan element's scan input
    feeds = {}
    for flop in scan_flops:
        feeds[flop] = source(netlist, netlist.pin_net(flop, "SCD"))
    fed_by = defaultdict(list)
    for element, (origin, _) in feeds.items():
        fed_by[origin].append(element)

    chains = []
    covered = set()
    for chain in range(count):
        port_in = "scan_in[%d]" % chain
        port_out = "scan_out[%d]" % chain
        name = "chain %d" % chain
        tail_net = netlist.find(port_out)
        (origin, inverted) = source(netlist, tail_net)
        members, inversions, broken = [], inverted, None
        seen = set()
        # walk back from scan_out to scan_in
        while True:
            if origin[0] == "port":
                if origin[1] != port_in:
                    broken = "%s is reached from %s, not from %s" % (port_out, origin[1], port_in)
                break
            if origin[1] != "Q":
                broken = "%s is fed by %s %s, which is no scan element" % (
                    display(members[0]) + " (scan input)" if members else port_out, origin[0],
                    origin[1] if origin[1] is not None else "")
                break
            element = origin[0]
            if element in seen:
                broken = "%s is on the chain twice" % display(element)
                break
            seen.add(element)
            members.insert(0, element)
            if element in feeds:
                origin, inverted = feeds[element]
            else:   # lockup latch
                origin, inverted = source(netlist, netlist.pin_net(element, "D"))
            inversions += inverted
        flops = [m for m in members if m in scan_flops]
        latches = [m for m in members if m not in scan_flops]
        if broken:
            checks.expect(name, False, "broken: %s; %d scan elements traced back from %s" % (broken, len(members), port_out))
        else:
            checks.expect(name, True, "")
        for member in members:
            if member in covered:
                checks.expect(name, False, "%s is on two chains" % display(member))
            covered.add(member)
        chains.append({"chain": chain, "members": members, "flops": flops, "latches": latches,
                       "inverted": inversions % 2, "broken": broken})

    # one scan element feeds at most one other
    for origin, elements in fed_by.items():
        if origin[0] in ("const", "undriven") or len(elements) < 2:
            continue
        where = origin[1] if origin[0] == "port" else display(origin[0])
        checks.expect("fork", False, "%s feeds the scan input of %d elements: %s" % (
            where, len(elements), ", ".join(display(e) for e in sorted(elements)[:3])))
    missing = sorted(scan_flops - covered)
    checks.expect("coverage", not missing, "%d of %d scan flops on no chain, such as %s" % (
        len(missing), len(scan_flops), ", ".join(display(m) for m in missing[:3])))

    # no chain ends on a synchronizer's first stage
    first_stages = sorted(f for f in scan_flops if SYNCHRONIZER_FIRST_STAGE.search(display(f)))
    for entry in chains:
        if entry["flops"]:
            last = display(entry["flops"][-1])
            checks.expect("chain %d end" % entry["chain"], not SYNCHRONIZER_FIRST_STAGE.search(last),
                          "the chain ends on the synchronizer's first stage %s" % last)

    # no chain crosses a level, and the top's chains hold their clock's flops
    levels = {}
    for entry in chains:
        held = {level_of(m) for m in entry["members"]}
        checks.expect("chain %d level" % entry["chain"], len(held) <= 1,
                      "the chain crosses levels: %s" % ", ".join(sorted(h or "top" for h in held)))
        entry["level"] = held.pop() if len(held) == 1 else ("" if not held else "several")
        levels.setdefault(entry["level"], []).append(entry)
    memo = {}
    partitions = sorted({level_of(f) for f in scan_flops if level_of(f)})
    domains = {}
    if partitions:
        for chain, clock in FUNCTIONAL_CLOCKS.items():
            if chain >= count:
                continue
            want = {f for f in scan_flops if not level_of(f) and
                    (clock_roots(netlist, f, memo) - {SHIFT_CLOCK}) == {clock}}
            have = set(chains[chain]["members"]) & scan_flops
            domains[chain] = (clock, len(want))
            checks.expect("chain %d clock" % chain, have == want,
                          "%d of its flops are not on %s alone, %d flops of %s are not on it" % (
                              len(have - want), clock, len(want - have), clock))
        for index, partition in enumerate(partitions):
            inside = [e for e in chains if e["level"] == partition]
            numbers = sorted(e["chain"] for e in inside)
            checks.expect("%s chains" % partition, numbers == list(range(4 * index, 4 * index + 4)),
                          "holds chains %s, %s expected" % (numbers, list(range(4 * index, 4 * index + 4))))
    groups = defaultdict(list)
    for entry in chains:
        if entry["chain"] not in FUNCTIONAL_CLOCKS or not partitions:
            groups[entry["level"]].append(len(entry["flops"]))
    for level, lengths in groups.items():
        if lengths and min(lengths) > 0:
            checks.expect("balance%s" % (" in " + level if level else ""),
                          max(lengths) - min(lengths) <= 1 + max(lengths) // 50, "chain lengths %s" % lengths)

    # about the expected size
    for entry in chains:
        want = expected.get(entry["chain"])
        if want is None:
            continue
        have = len(entry["flops"])
        checks.expect("chain %d length" % entry["chain"], abs(have - want) <= tolerance * want,
                      "%d flops, about %d expected (within %.0f%%)" % (have, want, 100 * tolerance))
    unexpected = sorted(set(expected) - set(range(count)))
    checks.expect("expected lengths", not unexpected, "chains %s expected but absent" % unexpected)
    return chains, first_stages, plain_flops, domains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the netlist's top module")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist file, once for each (the top's and its partition's)")
    parser.add_argument("--lib", action="append", default=[], help="cell or macro model, for the pin directions")
    parser.add_argument("--expect", action="append",
                        help="CHAINS=LENGTH, such as 0-15=539 or 16=700: the flops each chain is expected to hold")
    parser.add_argument("--tolerance", type=float, default=0.1, help="share of the expected length a chain may miss by")
    parser.add_argument("--svh", help="write the chain lengths for the simulation here")
    parser.add_argument("--list", help="write the elements of every chain, scan_in first, here")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(Parser(open(path).read()).modules())
    if args.top not in modules:
        print("FAIL netlist: no module %s in %s" % (args.top, ", ".join(args.netlist)))
        return 1
    netlist = Netlist(modules, args.top, library_directions(args.lib))
    checks = Checks()
    checks.expect("cell models", not netlist.unknown, "no model gives the pins of %s" % ", ".join(sorted(netlist.unknown)))
    expected = parse_expect(args.expect)
    chains, first_stages, plain_flops, domains = trace(netlist, checks, expected, args.tolerance)

    flops = sum(1 for cell, _ in netlist.cells.values() if cell.startswith(SCAN_FLOP))
    print("%s: %d cells flat, %d scan flops, %d plain flops (%s)" % (
        args.top, len(netlist.cells), flops, len(plain_flops),
        ", ".join(sorted({display(f).split(".")[0] for f in plain_flops})) or "none"))
    print("synchronizer first stages, which no chain may end on: %d (%s)" % (
        len(first_stages), ", ".join(display(f) for f in first_stages[:4]) + (", ..." if len(first_stages) > 4 else "")))
    for entry in chains:
        level = entry["level"] or args.top
        extra = []
        if entry["latches"]:
            extra.append("%d lockup latches" % len(entry["latches"]))
        if entry["inverted"]:
            extra.append("inverted")
        if entry["chain"] in domains:
            extra.append("%s, %d flops on that clock" % domains[entry["chain"]])
        if expected.get(entry["chain"]):
            extra.append("about %d expected" % expected[entry["chain"]])
        ends = ""
        if entry["flops"]:
            ends = ", %s to %s" % (display(entry["flops"][0]), display(entry["flops"][-1]))
        print("chain %d: %d flops in %s%s%s" % (entry["chain"], len(entry["flops"]), level,
                                               "".join(" (%s)" % e for e in [", ".join(extra)] if e), ends))
    print("chain lengths %s" % [len(e["flops"]) for e in chains])

    if args.svh:
        with open(args.svh, "w") as handle:
            handle.write("// written by scripts/scan_chains.py from %s\n" % ", ".join(args.netlist))
            handle.write("localparam int CHAINS = %d;\n" % len(chains))
            handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(len(e["flops"])) for e in chains))
            handle.write("localparam bit INVERTED [CHAINS] = '{%s};\n" % ", ".join(str(e["inverted"]) for e in chains))
    if args.list:
        with open(args.list, "w") as handle:
            for entry in chains:
                handle.write("chain %d %d\n" % (entry["chain"], len(entry["flops"])))
                for member in entry["members"]:
                    handle.write("  %s%s\n" % (display(member), "" if member in netlist.cells and
                                               netlist.cells[member][0].startswith(SCAN_FLOP) else " (latch)"))
    for failure in checks.failures:
        print("FAIL " + failure)
    print("%d passed, %d failed" % (checks.passed, len(checks.failures)))
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())

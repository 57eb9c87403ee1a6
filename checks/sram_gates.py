#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*|\\\S+|[A-Za-z_][\w$]*"
                   r"|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
SKIPPED = ("//", "/*", "(*")
DIRECTIVES = re.compile(r"`(timescale|default_nettype|celldefine|endcelldefine|resetall)\b")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")

STANDARD_CELL = re.compile(r"_ASAP7_75t_")
STANDARD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO = re.compile(r"^fakeram")
MACRO_OUTPUTS = {"rd_out"}
CELL_KINDS = [
    ("buffer", re.compile(r"^BUFx")),
    ("hold", re.compile(r"^HB\d")),
    ("inverter", re.compile(r"^(INVx|CKINVDCx)")),
    ("gate", re.compile(r"^ICGx")),
    ("tie", re.compile(r"^TIE(HI|LO)")),
]

# The clock tree may put buffers and inverters between a gate and its
# macro, with an even count of inverters so that the macro keeps the gate's
# rising edge. A hold buffer or any other cell there is reported, even where
# it keeps the function, because the tree never puts one on a clock.
CLOCK_TREE = {"buffer", "inverter"}
# Repair and hold fixing may put buffers, hold buffers and inverters on the
# enable and scan enable wires.
DATA_BUFFERS = {"buffer", "hold", "inverter"}
SOURCE_CLOCK = {"buffer", "inverter", "gate"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.vectors = {}
        self.supplies = {}
        self.instances = []      # (name, cell, {pin: [bits]})
        self.assigns = []        # ([bits], [bits])


# NETLIST READER
class Reader:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = [token for token in TOKEN.findall(text)
                       if not token.startswith(SKIPPED) and not (token[0] == "`" and DIRECTIVES.match(token))]
        self.index = 0

    def fail(self, message):
        # Line numbers are found again only on this path, to keep reading fast.
        count = 0
        line = 0
        for match in TOKEN.finditer(self.text):
            if match.group().startswith(SKIPPED) or DIRECTIVES.match(match.group()):
                continue
            if count == self.index:
                line = self.text.count("\n", 0, match.start()) + 1
                break
            count += 1
        near = " ".join(self.tokens[max(self.index - 2, 0):self.index + 4])
        raise NetlistError(f"{self.path} line {line}: {message} (near '{near}')")

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        self.index += 1
        return token

    def expect(self, wanted):
        if self.take() != wanted:
            self.index -= 1
            self.fail(f"'{wanted}' expected")

    def name(self):
        token = self.take()
        if not IDENTIFIER.match(token):
            self.index -= 1
            self.fail("name expected")
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.index -= 1
            self.fail("number expected")
        return int(token)

    def modules(self):
        found = []
        while self.peek() is not None:
            if self.take() != "module":
                self.index -= 1
                self.fail("only modules can stand at the outer level")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.name(), self.path)
        if self.peek() == "#":
            self.fail("module parameters are not read")
        if self.peek() == "(":
            self.take()
            kind = None
            span = None
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    kind = self.take()
                    if self.peek() in ("wire", "reg", "tri"):
                        self.take()
                    span = self.span() if self.peek() == "[" else None
                name = self.name()
                module.ports.append(name)
                if kind:
                    module.directions[name] = kind
                if span:
                    module.vectors[name] = span
                if self.peek() == ",":
                    self.take()
                elif self.peek() != ")":
                    self.fail("',' or ')' expected in the port list")
            self.take()
        self.expect(";")

        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            elif IDENTIFIER.match(token) and token not in KEYWORDS:
                self.index -= 1
                self.instances(module)
            else:
                self.index -= 1
                self.fail("statement not read")
        self.expand(module)
        return module

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg", "tri"):
            self.take()
        span = self.span() if self.peek() == "[" else None
        while True:
            name = self.name()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if span:
                module.vectors[name] = span
            if kind in ("supply0", "supply1"):
                module.supplies[name] = "1'b0" if kind == "supply0" else "1'b1"
            if self.peek() == "=":
                self.take()
                module.assigns.append(([name], self.bits()))
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def span(self):
        self.expect("[")
        first = self.number()
        self.expect(":")
        last = self.number()
        self.expect("]")
        return first, last

    def assign(self, module):
        while True:
            target = self.bits()
            self.expect("=")
            source = self.bits()
            module.assigns.append((target, source))
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def instances(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.take()
            self.skip_group()
        while True:
            name = self.name()
            if self.peek() == "[":
                self.fail("instance arrays are not read")
            self.expect("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() != ".":
                    self.fail("only named connections are read")
                self.take()
                pin = self.name()
                self.expect("(")
                pins[pin] = [] if self.peek() == ")" else self.bits()
                self.expect(")")
                if self.peek() == ",":
                    self.take()
                elif self.peek() != ")":
                    self.fail("',' or ')' expected in the connections")
            self.take()
            module.instances.append((name, cell, pins))
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def skip_group(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    # Bits are listed most significant first. A bare name stays whole until
    # the module's declarations are all known.
    def bits(self):
        token = self.take()
        if token == "{":
            found = []
            while True:
                if self.peek() != "{" and self.peek(1) == "{":
                    self.fail("replications are not read")
                found += self.bits()
                token = self.take()
                if token == "}":
                    return found
                if token != ",":
                    self.index -= 1
                    self.fail("',' or '}' expected")
        constant = CONSTANT.match(token)
        if constant:
            return constant_bits(*constant.groups())
        if token.isdigit():
            return constant_bits("32", "d", token)
        if not IDENTIFIER.match(token) or token in KEYWORDS:
            self.index -= 1
            self.fail("net expected")
        name = token[1:] if token.startswith("\\") else token
        if self.peek() != "[":
            return [name]
        self.take()
        first = self.number()
        last = first
        if self.peek() == ":":
            self.take()
            last = self.number()
        self.expect("]")
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def expand(self, module):
        def whole(bits):
            if not any(bit in module.vectors for bit in bits):
                return bits
            found = []
            for bit in bits:
                if bit in module.vectors:
                    first, last = module.vectors[bit]
                    step = -1 if first > last else 1
                    found += [f"{bit}[{index}]" for index in range(first, last + step, step)]
                else:
                    found.append(bit)
            return found

        for _, _, pins in module.instances:
            for pin, bits in pins.items():
                pins[pin] = whole(bits)
        assigns = []
        for target, source in module.assigns:
            target, source = whole(target), whole(source)
            if len(target) != len(source):
                raise NetlistError(f"{module.path}: assign of {len(source)} bits to {len(target)} "
                                   f"in {module.name} ({target[0]})")
            assigns.append((target, source))
        module.assigns = assigns


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "assign",
            "supply0", "supply1", "parameter", "localparam", "always", "initial", "generate",
            "function", "task", "specify", "defparam"}


def constant_bits(size, base, digits):
    digits = digits.replace("_", "").lower()
    width = int(size) if size else 32
    base = base.lower()
    if base == "d":
        if not digits.isdigit():
            return ["1'bx"] * width
        value = format(int(digits), "b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("z" if digit in "z?" else "x") * per_digit
            else:
                value += format(int(digit, 16), f"0{per_digit}b")
    fill = value[0] if value[0] in "xz" else "0"
    value = value[-width:].rjust(width, fill)
    return [f"1'b{bit}" for bit in value]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    modules = Reader(path, text).modules()
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


# CONNECTIVITY
class Design:
    def __init__(self, module, known):
        self.module = module
        self.known = known
        self.parent = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.join(left, right)
        self.constants = {}
        for name, value in module.supplies.items():
            for bit in self.port_bits(name):
                self.constants[self.find(bit)] = value
        for target, source in module.assigns:
            for left, right in zip(target, source):
                if right.startswith("1'b"):
                    self.constants[self.find(left)] = right

        self.pins = {}
        for index, (_, _, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for bit in bits:
                    if not bit.startswith("1'b"):
                        self.pins.setdefault(self.find(bit), []).append((index, pin))
        self.inputs = {}
        self.outputs = {}
        for name, direction in module.directions.items():
            for bit in self.port_bits(name):
                if direction in ("input", "inout"):
                    self.inputs.setdefault(self.find(bit), []).append(bit)
                if direction in ("output", "inout"):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def port_bits(self, name):
        if name not in self.module.vectors:
            return [name]
        first, last = self.module.vectors[name]
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # A constant stays the root, so that the net reads as tied.
        if left.startswith("1'b"):
            left, right = right, left
        self.parent[left] = right

    def net(self, index, pin):
        bits = self.module.instances[index][2].get(pin, [])
        if len(bits) != 1:
            return None
        bit = bits[0]
        return bit if bit.startswith("1'b") else self.find(bit)

    def cell(self, index):
        return self.module.instances[index][1]

    def instance(self, index):
        return self.module.instances[index][0]

    def direction(self, index, pin):
        cell = self.cell(index)
        if STANDARD_CELL.search(cell):
            return "output" if pin in STANDARD_OUTPUTS else "input"
        if MACRO.match(cell):
            return "output" if pin in MACRO_OUTPUTS else "input"
        if cell in self.known:
            return self.known[cell].directions.get(pin, "unknown")
        return "unknown"

    def kind(self, index):
        cell = self.cell(index)
        if not STANDARD_CELL.search(cell):
            return None
        return next((kind for kind, pattern in CELL_KINDS if pattern.match(cell)), None)

    def describe(self, index, pin=None):
        text = f"{self.instance(index)} ({self.cell(index)})"
        return f"{text} pin {pin}" if pin else text

    def driver(self, net):
        if net.startswith("1'b"):
            return ("constant", net)
        if net in self.constants:
            return ("constant", self.constants[net])
        found = [("port", bit) for bit in self.inputs.get(net, [])]
        unknown = []
        for index, pin in self.pins.get(net, []):
            direction = self.direction(index, pin)
            if direction in ("output", "inout"):
                found.append(("cell", index, pin))
            elif direction == "unknown":
                unknown.append(("cell", index, pin))
        if len(found) == 1:
            return found[0]
        if len(found) > 1:
            return ("several", found)
        if unknown:
            return ("unknown", unknown)
        return ("none",)

    def say(self, driver):
        if driver[0] == "constant":
            return f"tied to {driver[1]}"
        if driver[0] == "port":
            return f"from port {driver[1]}"
        if driver[0] == "cell":
            if self.kind(driver[1]) == "tie":
                return f"tied by {self.describe(driver[1])}"
            return f"from {self.describe(driver[1], driver[2])}"
        if driver[0] == "several":
            return "from several drivers"
        if driver[0] == "unknown":
            return "from a pin of unknown direction on " + self.describe(driver[1][0][1], driver[1][0][2])
        return "undriven"

    # Walks from a net towards its source through the given kinds of cell.
    # Returns the nets passed, each with its inversion, the source and the
    # kinds of the cells passed, in order.
    def back(self, net, through):
        chain = [(net, 0)]
        kinds = []
        parity = 0
        seen = {net}
        while True:
            driver = self.driver(net)
            if driver[0] != "cell":
                return chain, driver, kinds
            index = driver[1]
            kind = self.kind(index)
            if kind not in through or driver[2] not in ("Y", "GCLK"):
                return chain, driver, kinds
            kinds.append(kind)
            if kind == "inverter":
                parity ^= 1
            net = self.net(index, "CLK" if kind == "gate" else "A")
            if net is None or net in seen:
                return chain, ("none",), kinds
            seen.add(net)
            chain.append((net, parity))

    # Every sink that a net reaches through the clock tree's cells, each with
    # its inversion.
    def sinks(self, net, source):
        found = []
        todo = [(net, source, 0)]
        seen = {net}
        while todo:
            net, source, parity = todo.pop()
            for bit in self.outputs.get(net, []):
                found.append((f"port {bit}", None, parity))
            for index, pin in self.pins.get(net, []):
                if (index, pin) == source:
                    continue
                kind = self.kind(index)
                output = self.net(index, "Y")
                if kind in CLOCK_TREE and pin == "A" and output:
                    if output not in seen:
                        seen.add(output)
                        todo.append((output, (index, "Y"), parity ^ (kind == "inverter")))
                    continue
                found.append((self.describe(index, pin), (index, pin), parity))
        return found


def counted(kinds):
    if not kinds:
        return ""
    words = {"buffer": "buffer", "hold": "hold buffer", "inverter": "inverter", "gate": "gate"}
    parts = []
    for kind in ("buffer", "hold", "inverter", "gate"):
        number = kinds.count(kind)
        if number:
            parts.append(f"{number} {words[kind]}{'s' if number > 1 else ''}")
    return " through " + ", ".join(parts)


# PER-MACRO CHECK
def check_macro(design, index, clocks, scan_enable):
    problems = []
    notes = []

    # MACRO CLOCK
    clock = design.net(index, "clk")
    if clock is None:
        return ["clock pin clk is not connected to one net"], notes
    chain, driver, kinds = design.back(clock, CLOCK_TREE)
    if driver[0] != "cell" or design.kind(driver[1]) != "gate" or driver[2] != "GCLK":
        return [f"clock {design.say(driver)}{counted(kinds)}, not from a clock gate"], notes
    if chain[-1][1]:
        problems.append("clock is the gate's output inverted")
    gate = driver[1]
    notes.append(f"gate {design.instance(gate)}")
    notes.append("clock " + (counted(kinds).strip() if kinds else "direct"))

    gated = design.net(gate, "GCLK")
    others = [sink for sink in design.sinks(gated, (gate, "GCLK")) if sink[1] != (index, "clk")]
    if others:
        listed = ", ".join(sink[0] for sink in others[:3])
        more = f" and {len(others) - 3} more" if len(others) > 3 else ""
        problems.append(f"gate also drives {listed}{more}")

    # ENABLE
    enable = design.net(gate, "ENA")
    access = design.net(index, "ce_in")
    if enable is None or access is None:
        problems.append("ENA or ce_in is not connected to one net")
    else:
        enable_chain, enable_source, enable_kinds = design.back(enable, DATA_BUFFERS)
        access_chain, access_source, access_kinds = design.back(access, DATA_BUFFERS)
        tied = [f"{pin} {design.say(source)}" for pin, source in (("ENA", enable_source), ("ce_in", access_source))
                if source[0] == "constant" or (source[0] == "cell" and design.kind(source[1]) == "tie")]
        steps = {net: (step, parity) for step, (net, parity) in enumerate(access_chain)}
        common = next(((step, net, parity) for step, (net, parity) in enumerate(enable_chain) if net in steps), None)
        if tied:
            problems.append(", ".join(tied))
        elif common is None:
            problems.append(f"ENA ({design.say(enable_source)}) and ce_in ({design.say(access_source)}) "
                            "share no net through buffers")
        else:
            step, net, parity = common
            access_step, access_parity = steps[net]
            if parity != access_parity:
                problems.append(f"ENA is the inverse of ce_in, from net {net}")
            elif step == 0 and access_step == 0:
                notes.append("ENA on the ce_in net")
            elif access_step == 0:
                notes.append("ENA buffered from ce_in" + counted(enable_kinds[:step]))
            elif step == 0:
                notes.append("ce_in buffered from ENA" + counted(access_kinds[:access_step]))
            else:
                notes.append(f"ENA{counted(enable_kinds[:step])} and ce_in{counted(access_kinds[:access_step])} "
                             f"from common net {net}")

    # SCAN ENABLE
    scan = design.net(gate, "SE")
    if scan is None:
        problems.append("SE is not connected to one net")
    else:
        scan_chain, source, kinds = design.back(scan, DATA_BUFFERS)
        if source != ("port", scan_enable):
            problems.append(f"SE {design.say(source)}, not from port {scan_enable}")
        elif scan_chain[-1][1]:
            problems.append(f"SE is {scan_enable} inverted")
        else:
            notes.append(f"SE from {scan_enable}{counted(kinds)}")

    # GATE CLOCK
    source_clock = design.net(gate, "CLK")
    if source_clock is None:
        problems.append("gate CLK is not connected to one net")
    else:
        clock_chain, source, kinds = design.back(source_clock, SOURCE_CLOCK)
        if source[0] != "port" or source[1] not in clocks:
            problems.append(f"gate CLK {design.say(source)}, not from a clock port")
        elif clock_chain[-1][1]:
            problems.append(f"gate CLK is {source[1]} inverted")
        else:
            notes.append(f"CLK from {source[1]}{counted(kinds)}")
    return problems, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--expect", action="append", default=[], metavar="MODULE=COUNT",
                        help="number of SRAM macros in the module itself")
    parser.add_argument("--clock", action="append", help="clock port (clk by default)")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()
    clocks = set(args.clock or ["clk"])

    expected = {}
    for item in args.expect:
        module, _, count = item.partition("=")
        if not count.isdigit():
            parser.error(f"--expect {item}: MODULE=COUNT expected")
        if module in expected:
            parser.error(f"--expect {module} is given twice")
        expected[module] = int(count)

    # NETLISTS
    read = []
    try:
        for path in args.netlists:
            read += read_netlist(path)
    except NetlistError as error:
        print(f"SRAM GATES: FAIL {error}")
        return 1
    known = {module.name: module for module in read}

    errors = []
    checked = 0
    passed = 0
    per_module = {}
    for module in read:
        macros = [index for index, (_, cell, _) in enumerate(module.instances) if MACRO.match(cell)]
        if not macros and module.name not in expected:
            continue
        stated = expected.get(module.name)
        found = f"{len(macros)} SRAM{'' if len(macros) == 1 else 's'}"
        wanted = "no count" if stated is None else stated
        print(f"{module.name} in {module.path}: {found}, {wanted} expected")
        if stated != len(macros):
            errors.append(f"{module.name} in {module.path} holds {found}, {wanted} expected")
        per_module[module.name] = len(macros)
        design = Design(module, known)
        for index in macros:
            checked += 1
            problems, notes = check_macro(design, index, clocks, args.scan_enable)
            name = f"{module.name} {design.instance(index)}"
            if problems:
                print(f"FAIL {name}: " + "; ".join(problems))
            else:
                passed += 1
                print(f"PASS {name}: " + ", ".join(notes))

    for module in sorted(set(expected) - {module.name for module in read}):
        errors.append(f"no netlist of {module} was read")

    # BLOCK TOTALS
    for module in read:
        if module.name not in per_module:
            continue
        blocks = {}
        for _, cell, _ in module.instances:
            if cell in per_module and cell != module.name:
                blocks[cell] = blocks.get(cell, 0) + 1
        if blocks:
            total = per_module[module.name] + sum(count * per_module[cell] for cell, count in blocks.items())
            parts = " + ".join(f"{count} x {per_module[cell]} in {cell}" for cell, count in sorted(blocks.items()))
            print(f"{module.name} holds {per_module[module.name]} + {parts} = {total} SRAMs")

    for error in errors:
        print(f"SRAM GATES: {error}")
    if errors or passed != checked or checked == 0:
        print(f"SRAM GATES: FAIL ({passed} of {checked})")
        return 1
    print(f"SRAM GATES: PASS ({passed} of {checked})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
NEGATIVE_SCAN_FLOP = re.compile(r"^SDFL")
PLAIN_FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
CLOCK_GATE_PINS = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, width)
        self.instances = {}      # name: (master, {pin: [nets, most significant first]})
        self.assigns = []        # (target, source)


def read_netlist(path, modules):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = 0
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        found += 1
        statements = [s.strip() for s in re.split(r";\s*(?=\S|$)", match.group(3)) if s.strip()]
        for statement in statements:
            words = statement.split()
            if words[0] in ("input", "output", "inout"):
                bus = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
                width = abs(int(bus.group(2)) - int(bus.group(3))) + 1 if bus.group(2) else 0
                for name in bus.group(4).split(","):
                    module.ports[clean(name)] = (bus.group(1), width)
            elif words[0] in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif words[0] == "assign":
                assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not assign:
                    raise NetlistError(f"{path}: can't read '{statement[:80]}'")
                module.assigns.append((clean(assign.group(1)), clean(assign.group(2))))
            else:
                instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not instance:
                    raise NetlistError(f"{path}: can't read '{statement[:80]}'")
                pins = {}
                for connection in split_top(instance.group(3)):
                    pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                    if not pin:
                        raise NetlistError(f"{path}: can't read pin '{connection.strip()[:80]}' of {instance.group(2)}")
                    value = pin.group(2).strip()
                    if value.startswith("{"):
                        nets = [clean(net) for net in split_top(value[1:-1])]
                    elif value:
                        nets = [clean(value)]
                    else:
                        nets = []
                    pins[pin.group(1)] = nets
                module.instances[clean(instance.group(2))] = (instance.group(1), pins)
        modules[module.name] = module
    if not found:
        raise NetlistError(f"{path}: no module")


def read_cell_ports(paths):
    ports = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"{path}: {error}")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            declarations = re.findall(r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
            pins = {name: direction for direction, name in declarations}
            ports[match.group(1)] = pins
    return ports


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        self.chain_cache = {}
        self.physical = set()
        self.clock_gates = set()

    # A bus pin may be joined to a whole bus by name.
    def bits(self, pin_nets, width):
        if width > 1 and len(pin_nets) == 1 and not re.search(r"\[\d+\]$", pin_nets[0]):
            return [f"{pin_nets[0]}[{bit}]" for bit in range(width - 1, -1, -1)]
        return pin_nets

    def index(self, name):
        if name in self.loads:
            return
        module = self.modules[name]
        loads, drivers = {}, {}
        for instance, (master, pins) in module.instances.items():
            if master in self.modules:
                directions = {pin: self.modules[master].ports.get(pin, ("input", 0)) for pin in pins}
            elif master in self.cells:
                directions = {pin: (self.cells[master].get(pin, "input"), 0) for pin in pins}
            elif PHYSICAL.match(master) and not pins:
                self.physical.add(master)
                continue
            elif CLOCK_GATE.match(master):
                self.clock_gates.add(master)
                directions = {pin: (CLOCK_GATE_PINS.get(pin, "input"), 0) for pin in pins}
            else:
                raise NetlistError(f"{name}: no model for {master} ({instance})")
            for pin, nets in pins.items():
                direction, width = directions[pin]
                nets = self.bits(nets, width)
                count = len(nets)
                for position, net in enumerate(nets):
                    label = f"{pin}[{count - 1 - position}]" if count > 1 or width > 0 else pin
                    if direction == "output":
                        drivers[(instance, label)] = net
                    else:
                        loads.setdefault(net, []).append((instance, label))
        for target, source in module.assigns:
            loads.setdefault(source, []).append(("=", target))
        self.loads[name] = loads
        self.drivers[name] = drivers

    def next_stages(self, name, net):
        module = self.modules[name]
        loads = self.loads[name]
        found, stack, seen = [], [(net, 0)], set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and module.ports.get("scan_out", ("", 0))[0] == "output":
                found.append(("port", current, inverted))
            for instance, pin in loads.get(current, []):
                if instance == "=":
                    stack.append((pin, inverted))
                    continue
                master = module.instances[instance][0]
                if master in self.modules:
                    if pin.startswith("scan_in["):
                        found.append(("block", (instance, pin), inverted))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif NEGATIVE_SCAN_FLOP.match(master) and pin == "SI":
                    raise NetlistError(f"{name}: {instance} ({master}) shifts on the falling edge")
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.drivers[name].get((instance, "Y"))
                    if output is not None:
                        stack.append((output, inverted ^ bool(INVERTER.match(master))))
        return found

    def chain(self, name, number):
        key = (name, number)
        if key in self.chain_cache:
            return self.chain_cache[key]
        self.index(name)
        module = self.modules[name]
        net = f"scan_in[{number}]"
        flops, inverted, seen = 0, 0, set()
        members = []
        while True:
            stages = self.next_stages(name, net)
            if len(stages) != 1:
                where = f"after {flops} flops" if flops else "at its input"
                raise NetlistError(f"{name} chain {number} has {len(stages)} next stages {where}")
            kind, stage, flip = stages[0]
            inverted ^= flip
            if kind == "port":
                if stage != f"scan_out[{number}]":
                    raise NetlistError(f"{name} scan_in[{number}] leads to {stage}")
                break
            if kind == "flop":
                if stage in seen:
                    raise NetlistError(f"{name} chain {number} loops at {stage}")
                seen.add(stage)
                members.append(stage)
                flops += 1
                inverted ^= 1
                net = self.drivers[name].get((stage, "QN"))
                if net is None:
                    raise NetlistError(f"{name} chain {number} stops at {stage}, whose QN is open")
            else:
                instance, pin = stage
                master = module.instances[instance][0]
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                length, flip, inner_members = self.chain(master, inner)
                flops += length
                inverted ^= flip
                members.extend(f"{instance}/{member}" for member in inner_members)
                net = self.drivers[name].get((instance, f"scan_out[{inner}]"))
                if net is None:
                    raise NetlistError(f"{name}: {instance} scan_out[{inner}] drives nothing")
        self.chain_cache[key] = (flops, inverted, members)
        return self.chain_cache[key]

    # Spare flops stand on no chain and are counted apart.
    def scan_flops(self, name, prefix=""):
        module = self.modules[name]
        found, plain, spare = [], [], []
        for instance, (master, _) in module.instances.items():
            if master in self.modules:
                inner, inner_plain, inner_spare = self.scan_flops(master, f"{prefix}{instance}/")
                found += inner
                plain += inner_plain
                spare += inner_spare
            elif SPARE.match(instance) and PLAIN_FLOP.match(master):
                spare.append(prefix + instance)
            elif SCAN_FLOP.match(master):
                found.append(prefix + instance)
            elif PLAIN_FLOP.match(master):
                plain.append(prefix + instance)
        return found, plain, spare


# The clock gates latch the enable while the clock is low, as the
# testbench's model of ICGx1 does.
def write_extra_cells(path, physical, clock_gates):
    with open(path, "w") as handle:
        handle.write("// Generated by checks/scan_chains.py: cells that the Liberty leaves out.\n")
        for master in sorted(physical):
            handle.write(f"module {master};\nendmodule\n")
        for master in sorted(clock_gates):
            handle.write(f"module {master} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\n"
                         "  logic enable_latched;\n"
                         "  always_latch if (!CLK) enable_latched = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latched;\n"
                         "endmodule\n")


def write_bench(path, top, chains, lengths, inverted):
    module = chains.modules[top]
    tied = []
    for port, (direction, width) in module.ports.items():
        if direction != "input" or port in ("clk", "reg_clk", "scan_en", "scan_in"):
            continue
        value = "1'b1" if port.endswith("rst_n") else "'0"
        tied.append(f"    .{port}({value})")
    connected = ["    .clk(clk)", "    .scan_en(scan_en)", "    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    if "reg_clk" in module.ports:
        connected.append("    .reg_clk(clk)")
    count = len(lengths)
    with open(path, "w") as handle:
        handle.write("// Generated by checks/scan_chains.py from the netlist; not edited by hand.\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(n) for n in inverted)}}};\n")
        handle.write(f"logic [CHAINS-1:0] scan_in;\nlogic [CHAINS-1:0] scan_out;\n")
        handle.write(f"{top} dut (\n" + ",\n".join(connected + tied) + "\n);\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chain count the plan gives")
    parser.add_argument("--cells", action="append", default=[], help="Verilog of the cells and macros")
    parser.add_argument("--bench", required=True, help="include file written for the testbench")
    parser.add_argument("--extra-cells", required=True, help="Verilog written for the cells without a model")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlists:
            read_netlist(path, modules)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        cells = read_cell_ports(args.cells)
        tracer = Tracer(modules, cells)
        width = modules[args.top].ports.get("scan_in", ("", 0))[1]
        if width != args.chains:
            raise NetlistError(f"{args.top} has {width} scan inputs, the plan gives {args.chains} chains")
        lengths, inverted, on_chain = [], [], set()
        for number in range(width):
            length, flip, members = tracer.chain(args.top, number)
            lengths.append(length)
            inverted.append(flip)
            on_chain.update(members)
            print(f"FIGURE chain_{number}_flops {length}")
            print(f"FIGURE chain_{number}_inverted {flip}")
        flops, plain, spare = tracer.scan_flops(args.top)
        off_chain = sorted(set(flops) - on_chain)
    except NetlistError as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    print(f"FIGURE scan_flops {len(flops)}")
    print(f"FIGURE scan_flops_off_chain {len(off_chain)}")
    print(f"FIGURE plain_flops {len(plain)}")
    print(f"FIGURE spare_flops {len(spare)}")
    if off_chain or min(lengths) == 0:
        reason = f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}" if off_chain else "an empty chain"
        print(f"scan_chains: FAIL {reason}")
        return 1
    write_bench(args.bench, args.top, tracer, lengths, inverted)
    write_extra_cells(args.extra_cells, tracer.physical, tracer.clock_gates)
    print(f"scan_chains: {width} chains of {min(lengths)} to {max(lengths)} flops, {sum(inverted)} inverting")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from power_split import CLOCK_TREE_NAME, KINDS, STANDARD_CELL, InputError, kind_of, plural, read_table

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REPEATER = re.compile(r"^(BUF|HB[1-4]|INV|CKINVDC)")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|max_length|wire|remap|split|clone)\d+$")
WRITE_BUS = re.compile(r"^u_spray\.(north|south)_")
PARTITION = "mcw_plane"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

ORIGINS = ["repair logic", "repair inverters", "repair buffers", "scan output buffers", "port buffers",
           "clock tree buffers", "hold cells", "tie cells of the flow"]
FUNCTIONS = ["flop", "clock_gate", "clock_buffer", "plain_buffer", "hold", "port_buffer", "tie", "logic"]
NET_CLASSES = [
    "write buses, corridor registers to plane pins",
    "write buses, strip to corridor registers",
    "plane output streams",
    "plane status and scan out",
    "ingress",
    "scan",
    "level inputs",
    "level outputs",
    "other plane inputs",
    "other",
]


def read_lefs(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        try:
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro, pin = words[1], None
                        directions.setdefault(macro, {})
                    elif words[0] == "PIN" and macro:
                        pin = words[1]
                    elif words[0] == "DIRECTION" and macro and pin:
                        directions[macro][pin] = words[1]
        except OSError as error:
            raise InputError(f"{path}: {error}")
    if not directions:
        raise InputError("no LEF macros read")
    return directions


# The synthesized netlist is flat, one instance statement per cell.
def read_synthesis(path):
    cells = {}
    start = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    try:
        with open(path) as netlist:
            for line in netlist:
                match = start.match(line)
                if match and match.group(1) not in KEYWORDS:
                    cells[match.group(2).lstrip("\\")] = match.group(1)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells


# COMPONENTS, PINS and the connections of NETS, read line by line. Routing
# statements of a net are skipped.
def read_def(path):
    components, ports, nets = {}, {}, {}
    section, statement, net, connecting = None, "", None, False
    try:
        with open(path) as handle:
            for line in handle:
                if section is None:
                    for name in ("COMPONENTS", "PINS", "NETS"):
                        if line.startswith(name + " "):
                            section = name
                    continue
                if line.startswith("END "):
                    if statement.strip():
                        raise InputError(f"{path}: {section} ends inside '{statement.strip()[:60]}'")
                    section, statement, connecting = None, "", False
                    continue
                text = line.strip()
                if section == "NETS":
                    if text.startswith("- "):
                        net = text.split()[1].replace("\\", "")
                        nets[net] = []
                        connecting = True
                    if not connecting:
                        continue
                    if text.startswith(("+", "NEW")):
                        connecting = False
                        continue
                    head = text.split(" + ")[0]
                    if " + " in text or text.endswith(";"):
                        connecting = False
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[net].append((instance.replace("\\", ""), pin.replace("\\", "")))
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise InputError(f"{path}: can't read {section} statement '{' '.join(words)[:60]}'")
                name = words[1].replace("\\", "")
                if section == "COMPONENTS":
                    components[name] = words[2]
                else:
                    direction = re.search(r"\+ DIRECTION (\w+)", " ".join(words))
                    ports[name] = direction.group(1) if direction else None
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS")
    return components, ports, nets


def origin_of(name, cell, synthesized):
    if name in synthesized:
        unit = name.split(".")[0] if re.match(r"^u_\w+\.", name) else "own logic"
        return f"synthesis, {unit}"
    if re.match(r"^hold\d+$", name):
        return "hold cells"
    if re.match(r"^port_buffer_\d+$", name):
        return "port buffers"
    if CLOCK_TREE_NAME.match(name):
        return "clock tree buffers"
    if re.match(r"^scan_out\d+_buffer$", name):
        return "scan output buffers"
    if REPAIR_NAME.match(name):
        if re.match(r"^(BUF|HB)", cell):
            return "repair buffers"
        return "repair inverters" if re.match(r"^(INV|CKINVDC)", cell) else "repair logic"
    if cell.startswith("TIE"):
        return "tie cells of the flow"
    return None


# CONNECTIVITY
class Graph:
    def __init__(self, components, ports, nets, directions):
        self.components = components
        self.driver, self.loads, self.net_of = {}, collections.defaultdict(list), {}
        for net, connections in nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if ports.get(pin) is None:
                        raise InputError(f"port {pin} of net {net} has no direction")
                    if ports[pin] == "INPUT":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
                    continue
                cell = components.get(instance)
                direction = directions.get(cell, {}).get(pin)
                if direction is None:
                    raise InputError(f"no LEF direction for {cell} pin {pin} ({instance})")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def repeater(self, instance):
        return instance != "PIN" and REPEATER.match(self.components.get(instance, "")) is not None

    # The first pin up the repeaters that is not a repeater's, and the
    # number of repeaters on the way.
    def root(self, instance):
        passed = 0
        while True:
            driver = self.driver.get(self.net_of.get((instance, "A")))
            if driver is None:
                return None, passed
            if not self.repeater(driver[0]):
                return driver, passed
            instance = driver[0]
            passed += 1

    # Every pin down the repeaters that is not a repeater's, with the number
    # of repeaters from the start.
    def sinks(self, instance, passed=0):
        found, stack = [], [(instance, passed)]
        while stack:
            current, depth = stack.pop()
            for load in self.loads.get(self.net_of.get((current, "Y")), []):
                if self.repeater(load[0]):
                    stack.append((load[0], depth + 1))
                else:
                    found.append((load, depth))
        return found


def partition_pin(pin_owner, components):
    return components.get(pin_owner) == PARTITION


def net_class(graph, buffer):
    (root, _), sinks = graph.root(buffer), graph.sinks(buffer)
    components = graph.components
    if root and root[0] != "PIN" and WRITE_BUS.match(root[0]):
        return NET_CLASSES[0]
    if any(WRITE_BUS.match(load[0]) and load[1] == "D" for load, _ in sinks):
        return NET_CLASSES[1]
    if root and partition_pin(root[0], components):
        return NET_CLASSES[2] if root[1].startswith("out_") else NET_CLASSES[3]
    if root and root[0] == "PIN":
        if root[1].startswith("s_axis_"):
            return NET_CLASSES[4]
        if root[1].startswith("scan_"):
            return NET_CLASSES[5]
        return NET_CLASSES[6]
    if sinks and all(load[1] in ("SI", "SE") for load, _ in sinks):
        return NET_CLASSES[5]
    if any(load[0] == "PIN" for load, _ in sinks):
        return NET_CLASSES[7]
    if any(partition_pin(load[0], components) for load, _ in sinks):
        return NET_CLASSES[8]
    return NET_CLASSES[9]


# Repeaters between each write-bus register and each plane pin it reaches,
# the register's own output inverter included.
def write_bus_depths(graph):
    depths = collections.defaultdict(list)
    for instance, cell in graph.components.items():
        if not WRITE_BUS.match(instance) or not re.match(r"^(DFF|SDF)", cell):
            continue
        for pin in ("Q", "QN"):
            net = graph.net_of.get((instance, pin))
            for load in graph.loads.get(net, []):
                if graph.repeater(load[0]):
                    reached = graph.sinks(load[0], 1)
                else:
                    reached = [(load, 0)]
                for (owner, _), depth in reached:
                    if partition_pin(owner, graph.components):
                        depths[owner].append(depth)
    return depths


# STAGE
def count_stage(path, synthesized, directions):
    components, ports, nets = read_def(path)
    origins, functions, others = collections.Counter(), collections.Counter(), collections.Counter()
    srams = {cell for cell in components.values() if cell.startswith("fakeram")}
    unclassified = []
    for name, cell in components.items():
        if PHYSICAL.match(cell):
            others["fillers and taps"] += 1
            continue
        if re.match(r"^spare_", name) and STANDARD_CELL.search(cell):
            others["spare cells"] += 1
            continue
        if cell in srams or cell == PARTITION:
            others["SRAMs" if cell in srams else "partitions"] += 1
            continue
        origin = origin_of(name, cell, synthesized)
        function = kind_of(name, cell, srams)
        if origin is None or function in (None, "sram", "physical"):
            unclassified.append(f"{name} ({cell})")
            continue
        origins[origin] += 1
        functions[function] += 1
    if unclassified:
        for text in unclassified[:20]:
            print(f"stage_cells: FAIL {path}: {text} fits no kind")
        raise InputError(f"{path}: {plural(len(unclassified), 'instance')} fit no kind")
    graph = Graph(components, ports, nets, directions)
    buffers = {name: net_class(graph, name) for name, cell in components.items()
               if not PHYSICAL.match(cell) and kind_of(name, cell, srams) == "plain_buffer"}
    return {"origins": origins, "functions": functions, "others": others, "buffers": buffers,
            "classes": collections.Counter(buffers.values()), "depths": write_bus_depths(graph)}


def print_table(title, rows, stages, results, key):
    labels = dict(KINDS)
    print(f"stage_cells: {title}")
    print(f"  {'':46}" + "".join(f"{stage:>12}" for stage in stages))
    for row in rows:
        values = [results[stage][key].get(row, 0) for stage in stages]
        if any(values):
            print(f"  {labels.get(row, row):46}" + "".join(f"{value:>12,}" for value in values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--synthesis", required=True, help="the synthesized netlist")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", help="the power table of the last stage's sign-off run")
    args = parser.parse_args()

    try:
        directions = read_lefs(args.lef)
        synthesized = read_synthesis(args.synthesis)
        stages, results = [], {}
        for text in args.stage:
            name, _, path = text.partition("=")
            if not path:
                raise InputError(f"--stage {text} is not NAME=DEF")
            stages.append(name)
            results[name] = count_stage(path, synthesized, directions)
        power = {row[0]: row[5] for row in read_table(args.power)} if args.power else None
    except InputError as error:
        print(f"stage_cells: FAIL {error}")
        return 1

    # SYNTHESIS
    # The synthesis count holds the SRAMs and partitions, as the flow's own
    # report does.
    units = collections.Counter()
    for name, cell in synthesized.items():
        if cell.startswith("fakeram") or cell == PARTITION:
            units["SRAMs and partitions"] += 1
        else:
            units[name.split(".")[0] if re.match(r"^u_\w+\.", name) else "own logic"] += 1
    print(f"stage_cells: {args.level} synthesis, {sum(units.values()):,} instances")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {unit:46}{count:>12,}")

    # STAGES
    origin_rows = sorted({row for stage in stages for row in results[stage]["origins"]
                          if row.startswith("synthesis")}, key=lambda row: -results[stages[0]]["origins"][row])
    print_table(f"{args.level} standard cells by origin", origin_rows + ORIGINS, stages, results, "origins")
    print(f"  {'standard cells':46}" + "".join(f"{sum(results[s]['origins'].values()):>12,}" for s in stages))
    print_table(f"{args.level} instances left out", ["SRAMs", "partitions", "spare cells", "fillers and taps"], stages, results,
                "others")
    print_table(f"{args.level} standard cells by function", FUNCTIONS, stages, results, "functions")
    print_table(f"{args.level} plain buffers by the net they drive", NET_CLASSES, stages, results, "classes")

    # POWER OF THE PLAIN BUFFERS
    if power is not None:
        last = results[stages[-1]]
        missing = [name for name in last["buffers"] if name not in power]
        if missing:
            print(f"stage_cells: FAIL {len(missing)} plain buffers of {stages[-1]} are not in {args.power}, "
                  f"{missing[0]} first")
            return 1
        print(f"stage_cells: {args.level} {stages[-1]} plain buffers by the net they drive, in mW")
        for row in NET_CLASSES:
            names = [name for name, found in last["buffers"].items() if found == row]
            if names:
                print(f"  {row:46}{sum(power[name] for name in names) * 1e3:>12.3f}")

    # WRITE BUS REPEATERS
    for stage in stages:
        depths = results[stage]["depths"]
        for plane in sorted(depths):
            values = depths[plane]
            print(f"stage_cells: {args.level} {stage} write bus to {plane}: {len(values)} pins, "
                  f"{sum(values) / len(values):.1f} repeaters on average, at most {max(values)}")
    for stage in stages:
        print(f"FIGURE standard_cells {stage} {sum(results[stage]['origins'].values())}")
    print("stage_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

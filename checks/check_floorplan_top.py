#!/usr/bin/env python3
import argparse
import re
import sys

MAX_CHANNEL_UM = 12.0
PLANE_ORIENTS = {0: "N", 1: "N", 2: "FS", 3: "FS"}
TOP_CHAINS = range(32, 41)
TOP_SIGNAL_LAYER = 7
CLOCK_CORNER_UM = 20.0


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return {name: sizes[name] for name in blocks if name in sizes}


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";\n") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "at": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
        special = re.search(r"\+\s+SPECIAL", item) is not None
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        pins[words[1]] = {
            "net": words[4] if len(words) > 4 and words[2] == "+" and words[3] == "NET" else None,
            "at": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "layers": layers,
            "supply": special or (use is not None and use.group(1) in ("POWER", "GROUND")),
        }

    nets = {}
    wire_layers = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        head = item.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wire_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item))
    return die, components, pins, nets, wire_layers


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, text):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, text))
        if not ok:
            self.failures += 1


def check_planes(report, components, sizes):
    planes = {}
    for name, component in components.items():
        match = re.match(r"u_plane(\d)$", name)
        if match and component["master"] == "mcw_plane":
            planes[int(match.group(1))] = component
    if sorted(planes) != [0, 1, 2, 3]:
        report.item("planes", False, "expected u_plane0 to u_plane3, found %s" % sorted(planes))
        return
    if "mcw_plane" not in sizes:
        report.item("planes", False, "no LEF gives the size of mcw_plane")
        return
    for number, orient in PLANE_ORIENTS.items():
        found = planes[number]["orient"]
        report.item("orientation/u_plane%d" % number, found == orient,
                    "%s, expected %s" % (found, orient))
    boxes = {number: box(plane, sizes) for number, plane in planes.items()}
    for west, east in ((0, 1), (2, 3)):
        gap = boxes[east][0] - boxes[west][2]
        report.item("channel/u_plane%d-u_plane%d" % (west, east), 0 < gap <= MAX_CHANNEL_UM,
                    "column channel %.2f um, at most %.1f" % (gap, MAX_CHANNEL_UM))
    for south, north in ((2, 0), (3, 1)):
        gap = boxes[north][1] - boxes[south][3]
        report.item("channel/u_plane%d-u_plane%d" % (south, north), 0 < gap <= MAX_CHANNEL_UM,
                    "row channel %.2f um, at most %.1f" % (gap, MAX_CHANNEL_UM))


def check_macros(report, die, components, sizes):
    macros = {name: c for name, c in components.items() if c["master"] in sizes}
    if not macros:
        report.item("macros", False, "no macro in the DEF")
        return
    boxes = {}
    for name, component in macros.items():
        if component["at"] is None:
            report.item("macros/%s" % name, False, "not placed")
            continue
        boxes[name] = box(component, sizes)
        x0, y0, x1, y1 = boxes[name]
        inside = x0 >= die[0] and y0 >= die[1] and x1 <= die[2] and y1 <= die[3]
        report.item("macros/%s" % name, inside, "%s at (%.2f, %.2f), %s the die"
                    % (component["master"], x0, y0, "inside" if inside else "outside"))
    names = sorted(boxes)
    overlaps = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append("%s/%s" % (first, second))
    report.item("macros/overlap", not overlaps,
                "none of %d macros overlap" % len(boxes) if not overlaps else "overlapping: " + ", ".join(overlaps))


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def expected_side(name):
    match = re.match(r"scan_(?:in|out)\[(\d+)\]$", name)
    if match:
        chain = int(match.group(1))
        if chain < 16:
            return "north"
        if chain < 32 or chain == 40:
            return "south"
        return "west"
    for pattern, side in ((r"s_axis_", "west"), (r"plane\d_", "east"), (r"credit\d_", "east"),
                          (r"reg_", "south"), (r"(rst_n|scan_en)$", "west")):
        if re.match(pattern, name):
            return side
    return None


def check_pins(report, die, pins):
    groups = {}
    for name, pin in pins.items():
        if pin["supply"]:
            continue
        side = expected_side(name)
        if side is None:
            continue
        group = re.sub(r"\[\d+\]$", "", name)
        group = re.sub(r"^scan_(in|out)$", lambda m: name, group)
        entry = groups.setdefault((group, side), [0, []])
        entry[0] += 1
        if pin["at"] is None or side_of(pin["at"], die) != side:
            entry[1].append(name)
    for required in ("s_axis_tdata", "plane0_tdata", "plane1_tdata", "plane2_tdata", "plane3_tdata",
                     "credit0_data", "credit3_data", "reg_addr"):
        if not any(group == required for group, _ in groups):
            report.item("pins/%s" % required, False, "no such port in the DEF")
    for (group, side), (count, wrong) in sorted(groups.items()):
        report.item("pins/%s" % group, not wrong, "%d pins on the %s edge" % (count, side) if not wrong
                    else "%d of %d not on the %s edge, first %s" % (len(wrong), count, side, wrong[0]))
    clock = pins.get("clk")
    if clock is None or clock["at"] is None:
        report.item("pins/clk", False, "clk is missing or not placed")
    else:
        x, y = clock["at"]
        corner = max(x - die[0], y - die[1])
        report.item("pins/clk", corner <= CLOCK_CORNER_UM,
                    "%.1f um from the southwest corner, at most %.0f" % (corner, CLOCK_CORNER_UM))


def check_layers(report, pins, wire_layers, place_script):
    high_pins = [name for name, pin in pins.items() if not pin["supply"]
                 and any(layer_number(layer) > TOP_SIGNAL_LAYER for layer in pin["layers"])]
    report.item("layers/pins", not high_pins, "no signal pin above M%d" % TOP_SIGNAL_LAYER if not high_pins
                else "%d signal pins above M%d, first %s" % (len(high_pins), TOP_SIGNAL_LAYER, high_pins[0]))
    high_wires = [name for name, layers in wire_layers.items()
                  if any(layer_number(layer) > TOP_SIGNAL_LAYER for layer in layers)]
    report.item("layers/wires", not high_wires, "no signal wire above M%d" % TOP_SIGNAL_LAYER if not high_wires
                else "%d signal nets above M%d, first %s" % (len(high_wires), TOP_SIGNAL_LAYER, high_wires[0]))
    try:
        with open(place_script) as handle:
            settings = re.findall(r"set_routing_layers\s+-signal\s+M\d+-M(\d+)", handle.read())
    except OSError as error:
        report.item("layers/flow", False, "cannot read %s: %s" % (place_script, error))
        return
    ok = bool(settings) and all(int(top) <= TOP_SIGNAL_LAYER for top in settings)
    report.item("layers/flow", ok, "flow routes signals up to M%s" % ",M".join(settings) if settings
                else "no set_routing_layers -signal in %s" % place_script)


def follow(net, nets, components, net_of, target):
    """Scan inputs and the scan output reached from a net through buffers and inverters."""
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == target:
            found.append(None)
        for instance, pin in nets.get(current, []):
            master = components.get(instance, {}).get("master", "")
            if pin == "SI" and master.startswith("SDF"):
                found.append(instance)
            elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                output = net_of.get((instance, "Y"))
                if output:
                    queue.append(output)
    return found


def check_chains(report, components, pins, nets):
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of.setdefault((instance, pin), net)
    port_net = {name: pin["net"] for name, pin in pins.items()}
    for chain in TOP_CHAINS:
        net = port_net.get("scan_in[%d]" % chain)
        target = port_net.get("scan_out[%d]" % chain)
        flops = []
        problem = "no scan_in or scan_out net"
        while net is not None and target is not None:
            reached = follow(net, nets, components, net_of, target)
            if reached == [None]:
                problem = None
                break
            if len(reached) != 1 or reached[0] is None or reached[0] in flops:
                problem = "after %d flops the path reaches %s" % (len(flops), reached or "nothing")
                break
            flops.append(reached[0])
            net = net_of.get((reached[0], "QN"))
        ok = problem is None and len(flops) > 0
        report.item("chains/%d" % chain, ok, "%d flops from scan_in to scan_out" % len(flops) if ok
                    else problem or "no flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--place-script", required=True)
    args = parser.parse_args()
    report = Report()
    try:
        sizes = read_lef_sizes(args.lef)
        die, components, pins, nets, wire_layers = read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print("FAIL read: %s" % error)
        return 1
    check_planes(report, components, sizes)
    check_macros(report, die, components, sizes)
    check_pins(report, die, pins)
    check_layers(report, pins, wire_layers, args.place_script)
    check_chains(report, components, pins, nets)
    print("floorplan top: %d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import glob
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "build/platform/asap7")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
HALO_UM = 2.0
SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_")  # spare flops stand on no chain
PASS_CELL = re.compile(r"^(BUF|INV|HB|CKINVDC)")

# TARGETS
# Pin sides are named at R0. Orientations are DEF names: N is R0 and FN is
# MY. The SRAM pin edges must face rows, which are the logic lanes.
TARGETS = {
    "utilization": (53.0, 1.0),
    "max_layer": "M6",
    "supply_layer": "M6",
    "chains": 8,
    "settings": "flow/plane/*.tcl",
    "sides": [
        (r"^(wr_|cr_|dest_enable|st_)", "north"),
        (r"^out_", "east"),
        (r"^(clk|rst_n|scan_en|scan_in|scan_out)", "south"),
    ],
    "near_middle": [(r"^clk$", 1.0), (r"^(rst_n|scan_en|scan_in|scan_out)", 21.0)],
    "orientations": {r"fakeram": {"N", "FN"}},
}

failures = []


def fail(check, text):
    failures.append(f"{check}: {text}")


def read_lef(paths):
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    cells[name] = {"size": (0.0, 0.0), "pins": {}, "pin_x": []}
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    cells[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "RECT" and cells[name]["pins"][pin] not in ("POWER", "GROUND"):
                    cells[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "wire_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y = float(match.group(2)) / units, float(match.group(3)) / units
        count_x, count_y = int(match.group(4)), int(match.group(5))
        step_x, step_y = float(match.group(6)) / units, float(match.group(7)) / units
        design["rows"].append((x, y, x + count_x * max(step_x, 0.054), y + count_y * max(step_y, 0.27)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            design["components"][name] = {
                "master": match.group(2),
                "x": float(match.group(4)) / units,
                "y": float(match.group(5)) / units,
                "orient": match.group(6),
            }
        elif entry.strip():
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            design["components"][match.group(1).replace("\\", "")] = {"master": match.group(2), "x": None}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        layers = re.findall(r"LAYER (\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        pin = design["pins"].setdefault(name, {"layers": set(), "at": None, "special": "SPECIAL" in entry})
        pin["layers"].update(layers)
        if place:
            pin["at"] = (float(place.group(2)) / units, float(place.group(3)) / units)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        terms = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        design["nets"][match.group(1).replace("\\", "")] = terms
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return design


def side_of(at, die):
    x, y = at
    gaps = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(die[2] - x), "north": abs(die[3] - y)}
    return min(gaps, key=gaps.get)


def check_utilization(targets, floorplan, cells):
    if targets["utilization"] is None:
        return
    goal, tolerance = targets["utilization"]
    used = 0.0
    for component in floorplan["components"].values():
        width, height = cells[component["master"]]["size"]
        used += width * height
    core = bounding_box(floorplan["rows"])
    area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100 * used / area
    print(f"utilization at floorplan: {percent:.1f}% (target {goal} +- {tolerance})")
    if abs(percent - goal) > tolerance:
        fail("utilization", f"{percent:.1f}% at the floorplan, target {goal} +- {tolerance}")


def bounding_box(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def component_box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def check_macros(targets, placed, cells):
    blocks = {name: c for name, c in placed["components"].items()
              if c["master"] in cells and cells[c["master"]]["pin_x"] and c["x"] is not None
              and cells[c["master"]]["size"][0] > 5}
    if not blocks:
        fail("macros", "no macro found")
    keepout = HALO_UM - 0.01
    for name, block in blocks.items():
        box = component_box(block, cells)
        ring = (box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout)
        for row in placed["rows"]:
            if overlaps(row, ring):
                fail("keep-out", f"a row reaches into the {HALO_UM} um halo of {name}")
                break
        for other_name, other in placed["components"].items():
            if other_name == name or other["x"] is None or other["master"] not in cells:
                continue
            if other_name in blocks:
                continue
            if overlaps(component_box(other, cells), ring):
                fail("keep-out", f"{other_name} stands in the halo of {name}")
                break
        allowed = None
        for pattern, orientations in targets["orientations"].items():
            if re.search(pattern, name) or re.search(pattern, block["master"]):
                allowed = orientations
                break
        if allowed is not None and block["orient"] not in allowed:
            fail("orientation", f"{name} is {block['orient']}, allowed {sorted(allowed)}")
        if block["master"].startswith("fakeram"):
            check_pin_edge(name, block, box, placed["rows"], cells)


def check_pin_edge(name, block, box, rows, cells):
    width = cells[block["master"]]["size"][0]
    pin_x = cells[block["master"]]["pin_x"]
    on_left = sum(1 for x in pin_x if x < width / 2) > len(pin_x) / 2
    mirrored = block["orient"] in ("FN", "S")
    facing_west = on_left != mirrored
    probe_x = box[0] - HALO_UM - 1.0 if facing_west else box[2] + HALO_UM + 1.0
    middle_y = (box[1] + box[3]) / 2
    if not any(r[0] <= probe_x <= r[2] and r[1] <= middle_y <= r[3] for r in rows):
        fail("orientation", f"the pin edge of {name} faces no logic lane")


def check_pins(targets, placed):
    die = placed["die"]
    middle = (die[0] + die[2]) / 2
    for name, pin in placed["pins"].items():
        if pin["special"] or pin["at"] is None:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        for pattern, side in targets["sides"]:
            if re.search(pattern, base):
                actual = side_of(pin["at"], die)
                if actual != side:
                    fail("pin sides", f"{name} is on the {actual} edge, planned {side}")
                break
        for pattern, reach in targets["near_middle"]:
            if re.search(pattern, base) and abs(pin["at"][0] - middle) > reach:
                fail("pin sides", f"{name} lies {pin['at'][0] - middle:.1f} um from the middle of the edge")


def check_layers(targets, placed):
    top = LAYERS.index(targets["max_layer"])
    for name, pin in placed["pins"].items():
        highest = targets["supply_layer"] if pin["special"] else targets["max_layer"]
        for layer in pin["layers"]:
            if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(highest):
                fail("layers", f"pin {name} on {layer}, above {highest}")
    for layer in placed["wire_layers"]:
        if layer in LAYERS and LAYERS.index(layer) > top:
            fail("layers", f"signal wires on {layer}, above {targets['max_layer']}")
    settings = sorted(glob.glob(targets["settings"]))
    found = 0
    for path in settings:
        with open(path) as script:
            for match in re.finditer(r"set_routing_layers\b[^\n]*?-(signal|clock)\s+(\w+)-(\w+)", script.read()):
                found += 1
                if LAYERS.index(match.group(3)) > top:
                    fail("layers", f"{path} routes {match.group(1)} nets up to {match.group(3)}")
    if not found:
        fail("layers", f"no set_routing_layers in {targets['settings']}")


# Each chain is traced from scan_in[i] to scan_out[i], through the buffers
# and inverters that repair put on its nets.
def check_chains(targets, placed, cells):
    components = placed["components"]
    loads, driver_net = {}, {}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master")
            direction = cells.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver_net[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    port_net = {}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net.setdefault(pin, []).append(net)

    def reach(net):
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in placed["nets"].get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PORT", pin))
            for inst, pin in loads.get(current, []):
                master = components[inst]["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((inst, "SI"))
                elif PASS_CELL.match(master):
                    out = [p for p, d in cells[master]["pins"].items() if d == "OUTPUT"]
                    if out and (inst, out[0]) in driver_net:
                        stack.append(driver_net[(inst, out[0])])
        return found

    scan_flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"]) and not SPARE.match(name)}
    seen_flops = {}
    lengths = []
    for chain in range(targets["chains"]):
        port = f"scan_in[{chain}]"
        if port not in port_net:
            fail("chains", f"no net on {port}")
            continue
        net, length, end = port_net[port][0], 0, None
        while True:
            found = reach(net)
            if len(found) != 1:
                fail("chains", f"chain {chain} forks or stops after {length} flops ({len(found)} next stages)")
                break
            inst, pin = found[0]
            if inst == "PORT":
                end = pin
                break
            if inst in seen_flops:
                fail("chains", f"{inst} is in chains {seen_flops[inst]} and {chain}")
                break
            seen_flops[inst] = chain
            length += 1
            net = driver_net.get((inst, "QN"))
            if net is None:
                fail("chains", f"chain {chain} ends at {inst} with no output net")
                break
        if end is not None and end != f"scan_out[{chain}]":
            fail("chains", f"scan_in[{chain}] leads to {end}")
        lengths.append(length)
    missing = scan_flops - set(seen_flops)
    if missing:
        fail("chains", f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        fail("chains", f"chains are not balanced: {min(lengths)} to {max(lengths)} flops")
    print(f"scan chains: {len(lengths)}, flops {'/'.join(str(n) for n in lengths)}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py RESULTS_DIR")
    results = sys.argv[1]
    targets = TARGETS
    lefs = sorted(glob.glob(f"{PLATFORM}/lef/*.lef"))
    needed = [f"{results}/2_floorplan.def", f"{results}/3_place.def"] + lefs[:1]
    for path in needed:
        if not os.path.isfile(path):
            print(f"check_floorplan: FAIL, {path} is missing")
            sys.exit(1)
    cells = read_lef(lefs)
    floorplan = read_def(f"{results}/2_floorplan.def")
    placed = read_def(f"{results}/3_place.def")
    unknown = {c["master"] for c in placed["components"].values()} - set(cells)
    if unknown:
        fail("views", f"no LEF for {sorted(unknown)[:3]}")
    else:
        check_utilization(targets, floorplan, cells)
        check_macros(targets, placed, cells)
        check_pins(targets, placed)
        check_layers(targets, placed)
        check_chains(targets, placed, cells)
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        print(f"check_floorplan: mcw_plane FAIL, {len(failures)} misses")
        sys.exit(1)
    print("check_floorplan: mcw_plane PASS")


if __name__ == "__main__":
    main()

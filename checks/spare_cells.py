#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"^spare_")
KINDS = [
    ("flop", re.compile(r"^SDFH")),
    ("inverter", re.compile(r"^INV")),
    ("nand", re.compile(r"^NAND2")),
    ("nor", re.compile(r"^NOR2")),
    ("mux", re.compile(r"^AO22x")),
    ("buffer", re.compile(r"^BUF")),
]
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class InputError(Exception):
    pass


def figure(name, value):
    print(f"FIGURE {name} {value}")


def clean(name):
    return name.replace("\\", "")


def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        try:
            with open(path) as lef:
                for number, line in enumerate(lef, 1):
                    words = line.split()
                    if not words:
                        continue
                    try:
                        if words[0] == "MACRO":
                            macro, pin = words[1], None
                            cells[macro] = {"size": None, "block": False, "pins": {}}
                        elif macro and words[0] == "CLASS":
                            cells[macro]["block"] = words[1] == "BLOCK"
                        elif macro and words[0] == "SIZE":
                            cells[macro]["size"] = (float(words[1]), float(words[3]))
                        elif macro and words[0] == "PIN":
                            pin = words[1]
                            cells[macro]["pins"][pin] = "INPUT"
                        elif macro and pin and words[0] == "DIRECTION":
                            if cells[macro]["pins"][pin] == "INPUT":
                                cells[macro]["pins"][pin] = words[1]
                        elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                            cells[macro]["pins"][pin] = words[1]
                        elif macro and words[0] == "END" and len(words) > 1:
                            if words[1] == pin:
                                pin = None
                            elif words[1] == macro:
                                macro = None
                    except (IndexError, ValueError):
                        raise InputError(f"{path} line {number}: can't read '{line.strip()[:60]}'")
        except OSError as error:
            raise InputError(f"{path}: {error}")
    if not cells:
        raise InputError("no LEF macro read")
    return cells


# COMPONENTS and NETS are read line by line, since a routed DEF runs to
# hundreds of megabytes. Only a net's connections, before its first '+',
# are kept.
def read_def(path):
    design, units, section = None, None, None
    components, nets = {}, {}
    statement, number = "", 0
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if section is None:
                    if line.startswith("DESIGN "):
                        design = line.split()[1]
                    elif line.startswith("UNITS DISTANCE MICRONS"):
                        units = float(line.split()[3])
                    elif line.startswith("COMPONENTS "):
                        section = "components"
                    elif line.startswith("NETS "):
                        section = "nets"
                    continue
                if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                    section = None
                    continue
                if section == "nets" and statement and "+" in statement:
                    if line.rstrip().endswith(";"):
                        read_net(statement, nets, path, number)
                        statement = ""
                    continue
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                if section == "components":
                    read_component(statement, components, path, number)
                else:
                    read_net(statement, nets, path, number)
                statement = ""
    except OSError as error:
        raise InputError(f"{path}: {error}")
    except UnicodeDecodeError:
        raise InputError(f"{path} line {number + 1}: not text")
    if units is None or not components:
        raise InputError(f"{path}: no UNITS or COMPONENTS")
    if not nets:
        raise InputError(f"{path}: no NETS")
    return design, units, components, nets


def read_component(statement, components, path, number):
    words = statement.split()
    if len(words) < 4 or words[0] != "-":
        raise InputError(f"{path} line {number}: can't read component '{' '.join(words)[:60]}'")
    placed = PLACEMENT.search(statement)
    if placed is None and "UNPLACED" not in words and "+" in statement:
        raise InputError(f"{path} line {number}: can't read the place of {clean(words[1])}")
    components[clean(words[1])] = {
        "master": words[2],
        "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        "orient": placed.group(4) if placed else None,
    }


def read_net(statement, nets, path, number):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{path} line {number}: can't read net '{' '.join(words)[:60]}'")
    head = statement.split("+")[0]
    head = head.rstrip().rstrip(";")
    connections = [(clean(inst), pin) for inst, pin in CONNECTION.findall(head)]
    rest = CONNECTION.sub("", head).split()
    if rest[:1] != ["-"] or len(rest) != 2:
        raise InputError(f"{path} line {number}: can't read the connections of net {clean(words[1])}")
    nets[clean(words[1])] = connections


def centre(component, cells, units):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x / units + width / 2, y / units + height / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="a level's placed or final DEF")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    failures = []

    try:
        cells = read_lefs(args.lef)
        design, units, components, nets = read_def(args.def_file)
        for name, component in components.items():
            if component["master"] not in cells or cells[component["master"]]["size"] is None:
                raise InputError(f"no LEF gives the size of {component['master']} ({name})")
    except InputError as error:
        print(f"spare_cells: FAIL {error}")
        return 1

    # SPARES BY KIND
    kinds = {kind: [] for kind, _ in KINDS}
    ties = []
    for name, component in components.items():
        if not SPARE.match(name):
            continue
        if TIE.match(component["master"]):
            ties.append(name)
            continue
        kind = next((kind for kind, pattern in KINDS if pattern.match(component["master"])), None)
        if kind is None:
            failures.append(f"{name} is a {component['master']}, of no kind in the mix")
            continue
        kinds[kind].append(name)
    spare_count = sum(len(names) for names in kinds.values())
    figure("spare_cells", spare_count)
    figure("spare_ties", len(ties))
    for kind, names in kinds.items():
        figure(f"spare_{kind}", len(names))
        if not names:
            failures.append(f"no spare {kind}")

    # TIES
    # Every input of a spare must be on a net that a tie cell drives; a
    # spare flop's clock pin must be on a net.
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    tied_nets = set()
    for name in ties:
        master = cells[components[name]["master"]]
        for pin, direction in master["pins"].items():
            if direction == "OUTPUT" and (name, pin) in net_of:
                tied_nets.add(net_of[(name, pin)])
    untied = 0
    for kind, names in kinds.items():
        for name in names:
            master = cells[components[name]["master"]]
            for pin, direction in master["pins"].items():
                if direction != "INPUT":
                    continue
                net = net_of.get((name, pin))
                if kind == "flop" and pin == "CLK":
                    if net is None:
                        failures.append(f"{name} pin CLK is open")
                    continue
                if net is None:
                    failures.append(f"{name} pin {pin} is not tied, it is open")
                    untied += 1
                elif net not in tied_nets:
                    failures.append(f"{name} pin {pin} is not tied, it is on {net}")
                    untied += 1
    figure("spare_inputs_untied", untied)

    # SHARE
    # Fillers, taps and decaps are left out of both counts, and the spares'
    # ties count as spares.
    standard = [name for name, component in components.items()
                if not cells[component["master"]]["block"] and not PHYSICAL.match(component["master"])]
    design_cells = sum(1 for name in standard if not SPARE.match(name))
    figure("design_cells", design_cells)
    if design_cells == 0:
        failures.append("no standard cells of the design")
    else:
        figure("spare_share_pct", f"{100 * (spare_count + len(ties)) / design_cells:.2f}")
        figure("spare_share_without_ties_pct", f"{100 * spare_count / design_cells:.2f}")

    # DISTANCE FROM THE DESIGN'S FLOPS
    # For each kind, the design's flop farthest (Manhattan) from its nearest
    # spare of that kind.
    flops = []
    for name, component in components.items():
        if FLOP.match(component["master"]) and not SPARE.match(name):
            if component["at"] is None:
                failures.append(f"flop {name} is not placed")
                continue
            flops.append((name, centre(component, cells, units)))
    if not flops:
        failures.append("no flops of the design")
    for kind, names in kinds.items():
        places = []
        for name in names:
            if components[name]["at"] is None:
                failures.append(f"{name} is not placed")
                continue
            places.append(centre(components[name], cells, units))
        if not places or not flops:
            continue
        furthest, farthest_flop = -1.0, None
        for flop, (x, y) in flops:
            nearest = min(abs(x - px) + abs(y - py) for px, py in places)
            if nearest > furthest:
                furthest, farthest_flop = nearest, flop
        figure(f"spare_{kind}_furthest_um", f"{furthest:.1f}")
        print(f"spare_cells: {kind}, farthest flop {farthest_flop}, {furthest:.1f} um")

    for failure in failures[:40]:
        print(f"spare_cells: FAIL {failure}")
    if failures:
        print(f"spare_cells: {design} FAIL, {len(failures)} faults")
        return 1
    print(f"spare_cells: {design} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys

CHUNK = 1 << 24                 # bytes read at a time from a large view


def file_holds(path, pattern):
    tail = b""
    with open(path, "rb") as stream:
        while True:
            block = stream.read(CHUNK)
            if not block:
                return False
            if pattern in tail + block:
                return True
            tail = block[-len(pattern):]


def first_lines(path, count):
    with open(path, errors="replace") as stream:
        return [line for _, line in zip(range(count), stream)]


def check_gds(path, design):
    with open(path, "rb") as stream:
        head = stream.read(4)
    if head != b"\x00\x06\x00\x02":
        return ["no GDS header"]
    name = design.encode()
    if len(name) % 2:
        name += b"\x00"
    structure = struct.pack(">H", len(name) + 4) + b"\x06\x06" + name
    if not file_holds(path, structure):
        return [f"no structure {design}"]
    return []


def lef_pins(path, design):
    text = open(path, errors="replace").read()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$",
                      text, re.M | re.S)
    if not macro:
        return None
    pins = set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        if not re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin.group(2), re.M):
            pins.add(pin.group(1))
    return pins


def liberty_pins(path, design):
    text = open(path, errors="replace").read()
    cell = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(design)}"?\s*\)\s*\{{', text, re.M)
    if not cell:
        return None
    body = text[cell.end():]
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', body, re.M))


def check_liberty(path, design, pins):
    found = liberty_pins(path, design)
    if found is None:
        return [f"no cell {design}"]
    if pins is None:
        return ["pins not compared, the abstract has no macro"]
    faults = [f"no pin {pin}" for pin in sorted(pins - found)]
    faults += [f"pin {pin} is not in the abstract" for pin in sorted(found - pins)]
    return faults


def check_spef(path, design):
    head = "".join(first_lines(path, 40))
    if not re.search(rf'^\*DESIGN\s+"{re.escape(design)}"', head, re.M):
        return [f"no *DESIGN {design}"]
    if not file_holds(path, b"\n*D_NET "):
        return ["no D_NET"]
    return []


def check_netlist(path, design):
    if not file_holds(path, f"module {design}".encode()):
        return [f"no module {design}"]
    if not file_holds(path, b"endmodule"):
        return ["no endmodule"]
    return []


def check_sdc(path, mode):
    text = open(path, errors="replace").read()
    faults = []
    if re.search(r"^\s*source\s", text, re.M):
        faults.append("sources another file, so the constraints are not resolved")
    if not re.search(r"^\s*create_clock\s", text, re.M):
        faults.append("no create_clock")
    wanted = {"func": "0", "shift": "1"}.get(mode)
    held = re.search(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?scan_en\}?\]", text, re.M)
    if wanted is None:
        faults.append(f"no rule for mode {mode}")
    elif not held:
        faults.append("scan_en is not held")
    elif held.group(1) != wanted:
        faults.append(f"scan_en held at {held.group(1)}, {mode} needs {wanted}")
    return faults


def check_level(folder, corners, modes):
    design = os.path.basename(os.path.normpath(folder))
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v"]
    names += [f"{design}_{corner}.lib" for corner in corners]
    names += [f"{design}.{corner}.spef" for corner in corners]
    names += [f"{design}.{mode}.sdc" for mode in modes]

    faults = []
    present = set()
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{name}: missing or empty")
        else:
            present.add(name)

    def run(name, check, *args):
        if name not in present:
            return
        try:
            found = check(os.path.join(folder, name), *args)
        except (OSError, UnicodeError, struct.error) as error:
            found = [f"can't be read ({error})"]
        faults.extend(f"{name}: {fault}" for fault in found)

    pins = None
    if f"{design}.lef" in present:
        pins = lef_pins(os.path.join(folder, f"{design}.lef"), design)
        if pins is None:
            faults.append(f"{design}.lef: no MACRO {design}")
        elif not pins:
            faults.append(f"{design}.lef: no signal pins")

    run(f"{design}.gds", check_gds, design)
    run(f"{design}.v", check_netlist, design)
    for corner in corners:
        run(f"{design}_{corner}.lib", check_liberty, design, pins)
        run(f"{design}.{corner}.spef", check_spef, design)
    for mode in modes:
        run(f"{design}.{mode}.sdc", check_sdc, mode)
    return design, len(names), len(pins or ()), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", required=True, help="corner names, separated by spaces")
    parser.add_argument("--modes", required=True, help="mode names, separated by spaces")
    parser.add_argument("folders", nargs="+", help="one hand-off folder a level, named after the design")
    options = parser.parse_args()
    corners = options.corners.split()
    modes = options.modes.split()

    failed = 0
    for folder in options.folders:
        if not os.path.isdir(folder):
            print(f"check_views: FAIL {folder}: no such folder")
            failed += 1
            continue
        design, count, pin_count, faults = check_level(folder, corners, modes)
        for fault in faults:
            print(f"check_views: FAIL {design}/{fault}")
        if faults:
            failed += 1
        else:
            print(f"check_views: PASS {design}, {count} views, {pin_count} pins in the abstract and in every timing view")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

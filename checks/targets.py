#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

STARTING_UTILIZATION = 53.0     # percent, plane at the floorplan
UTILIZATION_TOLERANCE = 1.0     # percent points
ROW_HEIGHT_UM = 0.27
MAX_CHANNEL_UM = 12.0
MAX_SLVT_PERCENT = 28.0
PLANNED_INSTANCES = {"plane": 24000, "top": 12000, "all": 108000}
PLANES = ["u_plane0", "u_plane1", "u_plane2", "u_plane3"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
SPARE = re.compile(r"^spare_")


class InputError(Exception):
    pass


def figure(name, value):
    print(f"FIGURE {name} {value}")


def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        try:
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
                    elif macro and words[0] == "END" and words[1:] == [macro]:
                        macro = None
        except OSError as error:
            raise InputError(f"{path}: {error}")
    return sizes, blocks


# The COMPONENTS and ROW statements alone, read line by line, since a routed
# DEF runs to tens of megabytes.
def read_def(path):
    units, rows, components = None, [], {}
    section, statement = None, ""
    try:
        with open(path) as handle:
            for line in handle:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = float(line.split()[3])
                    elif line.startswith("ROW "):
                        words = line.split()
                        x, y, count_x, count_y = int(words[3]), int(words[4]), int(words[7]), int(words[9])
                        step_x, step_y = int(words[11]), int(words[12])
                        rows.append((x, y, count_x, count_y, step_x, step_y))
                    elif line.startswith("COMPONENTS "):
                        section = "components"
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise InputError(f"{path}: can't read component '{' '.join(words)[:60]}'")
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                components[words[1].replace("\\", "")] = {
                    "master": words[2],
                    "at": (int(placed.group(1)), int(placed.group(2))) if placed else None,
                    "orient": placed.group(3) if placed else None,
                }
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if units is None or section is None:
        raise InputError(f"{path}: no UNITS or COMPONENTS")
    return units, rows, components


def utilization(path, sizes):
    units, rows, components = read_def(path)
    if not rows:
        raise InputError(f"{path}: no rows")
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        width = count_x * (step_x / units if step_x else 0.054)
        height = count_y * (step_y / units if step_y else ROW_HEIGHT_UM)
        boxes.append((x / units, y / units, x / units + width, y / units + height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    used = 0.0
    for name, component in components.items():
        if component["master"] not in sizes:
            raise InputError(f"{path}: no LEF gives the size of {component['master']} ({name})")
        width, height = sizes[component["master"]]
        used += width * height
    return 100 * used / ((core[2] - core[0]) * (core[3] - core[1]))


def channels(path, sizes):
    units, _, components = read_def(path)
    boxes = {}
    for plane in PLANES:
        component = components.get(plane)
        if component is None or component["at"] is None:
            raise InputError(f"{path}: {plane} is missing or not placed")
        if component["master"] not in sizes:
            raise InputError(f"no LEF gives the size of {component['master']}")
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"][0] / units, component["at"][1] / units
        boxes[plane] = (x, y, x + width, y + height)
    gaps = {}
    for west, east in (("u_plane0", "u_plane1"), ("u_plane2", "u_plane3")):
        gaps[f"column_{west}_{east}"] = boxes[east][0] - boxes[west][2]
    for south, north in (("u_plane2", "u_plane0"), ("u_plane3", "u_plane1")):
        gaps[f"row_{south}_{north}"] = boxes[north][1] - boxes[south][3]
    return gaps


# Spare cells and their ties are counted apart from the design's cells.
def cell_counts(path, blocks):
    _, _, components = read_def(path)
    logic, spares = [], 0
    for name, component in components.items():
        master = component["master"]
        if PHYSICAL.match(master) or master in blocks or master.startswith("fake"):
            continue
        if SPARE.match(name):
            spares += 1
        else:
            logic.append(master)
    if not logic:
        raise InputError(f"{path}: no standard cells")
    slvt = sum(1 for master in logic if SLVT.search(master))
    return len(logic), slvt, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plane-floorplan", required=True, help="the plane's DEF at the floorplan")
    parser.add_argument("--plane", required=True, help="the plane's latest DEF")
    parser.add_argument("--top", required=True, help="the top's latest DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlists for the withdrawn macro")
    args = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))
    failures = []

    try:
        sizes, blocks = read_lef_sizes(args.lef)

        # UTILIZATION
        percent = utilization(args.plane_floorplan, sizes)
        figure("plane_starting_utilization_pct", f"{percent:.1f}")
        if abs(percent - STARTING_UTILIZATION) > UTILIZATION_TOLERANCE:
            failures.append(f"plane utilization {percent:.1f}% at the floorplan, planned {STARTING_UTILIZATION}%")

        # CHANNELS
        for name, gap in channels(args.top, sizes).items():
            figure(f"channel_{name}_um", f"{gap:.2f}")
            if not 0 < gap <= MAX_CHANNEL_UM:
                failures.append(f"channel {name} is {gap:.2f} um, at most {MAX_CHANNEL_UM}")

        # SLVT AND INSTANCES
        plane_cells, plane_slvt, plane_spares = cell_counts(args.plane, blocks)
        top_cells, top_slvt, top_spares = cell_counts(args.top, blocks)
        figure("plane_spare_cells", plane_spares)
        figure("top_spare_cells", top_spares)
        for level, cells, slvt in (("plane", plane_cells, plane_slvt), ("top", top_cells, top_slvt)):
            share = 100 * slvt / cells
            figure(f"{level}_slvt_pct", f"{share:.1f}")
            if share > MAX_SLVT_PERCENT:
                failures.append(f"{level} SLVT share {share:.1f}%, at most {MAX_SLVT_PERCENT}%")
        total = 4 * plane_cells + top_cells
        for level, cells in (("plane", plane_cells), ("top", top_cells), ("all", total)):
            figure(f"{level}_instances", cells)
            figure(f"{level}_instances_planned", PLANNED_INSTANCES[level])
    except (InputError, ValueError, IndexError) as error:
        print(f"targets: FAIL {error}")
        return 1

    # WITHDRAWN MACRO
    files = args.netlist + [args.plane_floorplan, args.plane, args.top]
    status = subprocess.call([os.path.join(here, "check_withdrawn_macro.sh")] + files)
    if status != 0:
        failures.append("a netlist or DEF names the withdrawn macro, or can't be read")

    for failure in failures:
        print(f"targets: FAIL {failure}")
    if failures:
        return 1
    print("targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Kinds in the order they print. The rules below take an instance by its
# name first and by its cell after, and the first rule that matches wins.
KINDS = [
    ("sram_clock", "SRAM clock energy"),
    ("sram_pins", "SRAM pins and other"),
    ("sram_leakage", "SRAM leakage"),
    ("flop", "flops"),
    ("clock_buffer", "clock tree buffers"),
    ("clock_gate", "clock gates"),
    ("plain_buffer", "plain buffers"),
    ("hold", "hold cells"),
    ("port_buffer", "port buffers"),
    ("tie", "tie cells"),
    ("logic", "logic"),
    ("spare", "spare cells"),
    ("physical", "fillers and taps"),
]
BUFFER = re.compile(r"^(BUF|HB[1-4])")
LOGIC = re.compile(r"^(INV|CKINVDC|AND[2-5]|NAND[2-5]|OR[2-5]|NOR[2-5]|XOR2|XNOR2|AO\d+|AOI\d+|OA\d+|OAI\d+"
                   r"|MAJ|MAJI|FA|HA|A2O1A1|A2O1A1O1|O2A1O1)x")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clk_(trunk|tap|branch|plane|corridor|delay))")


class InputError(Exception):
    pass


def kind_of(name, cell, srams):
    if re.match(r"^(FILLER|TAPCELL|DECAP)", cell):
        return "physical"
    if cell in srams:
        return "sram"
    if not STANDARD_CELL.search(cell):
        return None

    # Names given by the flow: hold repair, the port buffers and both trees
    if re.match(r"^hold\d+$", name):
        return "hold" if BUFFER.match(cell) else None
    if re.match(r"^port_buffer_\d+$", name):
        return "port_buffer" if BUFFER.match(cell) else None
    if CLOCK_TREE_NAME.match(name):
        return "clock_buffer" if BUFFER.match(cell) or cell.startswith(("INV", "CKINV")) else None
    if re.match(r"^spare_", name):
        return "spare"

    if cell.startswith("ICG"):
        return "clock_gate"
    if re.match(r"^(DFF|SDF)", cell):
        return "flop"
    if cell.startswith("TIE"):
        return "tie"
    if BUFFER.match(cell):
        return "plain_buffer"
    if LOGIC.match(cell):
        return "logic"
    return None


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    power = report.get("figures", {}).get("power_mw") if isinstance(report, dict) else None
    if not isinstance(power, (int, float)) or not math.isfinite(power):
        raise InputError(f"{path}: no figures.power_mw")
    if not isinstance(report.get("top"), str):
        raise InputError(f"{path}: no top")
    return report["top"], float(power)


def read_table(path):
    rows = []
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            missing = [column for column in COLUMNS if column not in header]
            if missing:
                raise InputError(f"{path}: no column {', '.join(missing)}")
            index = [header.index(column) for column in COLUMNS]
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != len(header):
                        raise ValueError
                    name, cell = fields[index[0]], fields[index[1]]
                    internal, switching, leakage, total = (float(fields[i]) for i in index[2:])
                    if not name or not cell or not all(map(math.isfinite, (internal, switching, leakage, total))):
                        raise ValueError
                except ValueError:
                    raise InputError(f"{path} line {number}: can't read '{line.strip()[:80]}'")
                if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                    raise InputError(f"{path} line {number}: {name} total is not the sum of its parts")
                rows.append((name, cell, internal, switching, leakage, total))
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_allowances(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}")
    allowances = limits.get("power", {}).get("macro_mw")
    if not isinstance(allowances, dict) or not allowances:
        raise InputError(f"{path}: no power.macro_mw")
    for macro, value in allowances.items():
        if not isinstance(value, (int, float)):
            raise InputError(f"{path}: power.macro_mw.{macro} is not a number")
    return {macro: float(value) for macro, value in allowances.items()}


# Only the assignments are read. The Tcl that applies them to the design
# follows them, from its first foreach on.
def read_activity(path):
    activity = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                line = line.strip()
                if not line:
                    continue
                if line.startswith("foreach "):
                    break
                match = ACTIVITY.match(line)
                try:
                    if not match:
                        raise ValueError
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f"{path} line {number}: can't read '{line[:80]}'")
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# LIBERTY
# A small reader for the groups and simple attributes that the macro views
# use, enough to find the energy of each cell's clock pin.
def liberty_tree(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"name": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            args = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
            following = tokens[end + 1] if end + 1 < len(tokens) else ""
            if following == "{":
                group = {"name": token, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["attributes"][token] = args
                position = end + (2 if following == ";" else 1)
        elif position + 2 < len(tokens) and tokens[position + 1] == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1]["attributes"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + (1 if end < len(tokens) and tokens[end] == ";" else 0)
        else:
            position += 1
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    return root


def groups(group, name):
    return [child for child in group["groups"] if child["name"] == name]


def constant_energy(group, path, cell):
    values = [float(v) for text in group["attributes"].get("values", []) for v in text.split(",") if v.strip()]
    if not values:
        raise InputError(f"{path}: {cell} clk {group['name']} has no values")
    if max(values) - min(values) > 1e-12:
        raise InputError(f"{path}: {cell} clk {group['name']} depends on the slew, which this script does not know")
    return values[0]


# A view without the clock pin's energy fails only when one of its cells is
# an SRAM of the table.
def cell_clock_energy(cell, unit_j, path):
    name = cell["args"][0]
    clocks = [pin for pin in groups(cell, "pin") if pin["args"] == ["clk"]]
    if len(clocks) != 1:
        raise InputError(f"{path}: {name} has no pin clk")
    tables = groups(clocks[0], "internal_power")
    if len(tables) != 1 or "when" in tables[0]["attributes"]:
        raise InputError(f"{path}: {name} clk needs one internal_power group without a condition")
    rise = groups(tables[0], "rise_power")
    fall = groups(tables[0], "fall_power")
    if len(rise) != 1 or len(fall) != 1:
        raise InputError(f"{path}: {name} clk has no rise_power and fall_power")
    return constant_energy(rise[0], path, name) * unit_j, constant_energy(fall[0], path, name) * unit_j


def read_clock_energy(paths):
    energy = {}
    for path in paths:
        try:
            with open(path) as handle:
                tree = liberty_tree(handle.read(), path)
        except OSError as error:
            raise InputError(f"{path}: {error}")
        for library in groups(tree, "library"):
            voltage = re.match(r"^([\d.]+)\s*V$", library["attributes"].get("voltage_unit", ""))
            load = library["attributes"].get("capacitive_load_unit", [])
            scale = {"ff": 1e-15, "pf": 1e-12}.get(load[1].lower() if len(load) == 2 else "")
            if not voltage or scale is None:
                raise InputError(f"{path}: no voltage_unit or capacitive_load_unit")
            unit_j = float(load[0]) * scale * float(voltage.group(1)) ** 2
            for cell in groups(library, "cell"):
                try:
                    energy[cell["args"][0]] = cell_clock_energy(cell, unit_j, path)
                except InputError as error:
                    energy[cell["args"][0]] = error
    return energy


def pin_activity(activity, instance, pin):
    for separator in (".", "/"):
        key = f"{instance}{separator}{pin}"
        if key in activity:
            return activity[key]
    raise InputError(f"no activity for {instance} pin {pin}")


# LEVEL
# One sign-off run: its table split by kind, its SRAMs one by one, and the
# hardened partitions that the table holds as empty instances.
def split_level(report_path, table_path, limits_path, activity_path, energy, partition):
    top, power_mw = read_report(report_path)
    rows = read_table(table_path)
    allowances = read_allowances(limits_path)
    activity = read_activity(activity_path)
    sums = {kind: [0, 0.0, 0.0, 0.0] for kind, _ in KINDS}
    srams, partitions, unclassified = [], [], []
    for name, cell, internal, switching, leakage, total in rows:
        if partition and cell == partition:
            if total != 0.0:
                raise InputError(f"{table_path}: partition {name} carries {total} W of its own")
            partitions.append(name)
            continue
        kind = kind_of(name, cell, allowances)
        if kind is None:
            if cell.startswith("fakeram"):
                raise InputError(f"{limits_path}: no power.macro_mw for {cell} ({name})")
            unclassified.append(f"{name} ({cell})")
            continue
        if kind == "sram":
            if cell not in energy:
                raise InputError(f"no Liberty view gives the clock energy of {cell}")
            if isinstance(energy[cell], InputError):
                raise energy[cell]
            rate, _ = pin_activity(activity, name, "clk")
            _, enable = pin_activity(activity, name, "ce_in")
            rise, fall = energy[cell]
            clock = rate / 2 * (rise + fall)
            if clock > internal * (1 + 1e-6):
                raise InputError(f"{name}: clock energy {clock * 1e3:.4f} mW is above its internal power "
                                 f"{internal * 1e3:.4f} mW")
            srams.append((name, cell, clock, enable, total))
            parts = {"sram_clock": (clock, 0.0, 0.0), "sram_pins": (internal - clock, switching, 0.0),
                     "sram_leakage": (0.0, 0.0, leakage)}
            for part, values in parts.items():
                for column, value in enumerate(values, start=1):
                    sums[part][column] += value
            sums["sram_clock"][0] += 1
            continue
        entry = sums[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    if unclassified:
        for text in unclassified[:20]:
            print(f"power_split: FAIL {text} fits no kind")
        raise InputError(f"{plural(len(unclassified), 'instance')} of {table_path} fit no kind")
    if sums["physical"][1] + sums["physical"][2] + sums["physical"][3] != 0.0:
        raise InputError(f"{table_path}: fillers and taps draw power, so a name rule is wrong")
    allowance_mw = sum(allowances[cell] for _, cell, *_ in srams)
    return {"top": top, "power_mw": power_mw, "sums": sums, "srams": srams, "partitions": partitions,
            "allowance_mw": allowance_mw, "table_mw": sum(row[5] for row in rows) * 1e3}


# PRINTING
def print_split(title, sums):
    table_mw = sum(entry[1] + entry[2] + entry[3] for entry in sums.values()) * 1e3
    print(f"power_split: {title}, in mW")
    print(f"  {'kind':24} {'cells':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    for kind, label in KINDS:
        count, internal, switching, leakage = sums[kind]
        total = (internal + switching + leakage) * 1e3
        cells = f"{count:,}" if kind not in ("sram_pins", "sram_leakage") else ""
        print(f"  {label:24} {cells:>9} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:9.3f}"
              f" {total:9.3f} {100 * total / table_mw:6.1f}%")
    print(f"  {'total':24} {sum(sums[k][0] for k, _ in KINDS if k not in ('sram_pins', 'sram_leakage')):>9,}"
          f" {'':9} {'':9} {'':9} {table_mw:9.3f}")


def print_srams(level, srams):
    print(f"power_split: {level} SRAMs, clock energy as the clk pin's toggle rate times half the sum of its rise")
    print("  and fall energy in the macro's Liberty view, enable as the duty of ce_in in the workload run")
    print(f"  {'instance':44} {'cell':18} {'clock mW':>9} {'enable':>7} {'gated mW':>9} {'total mW':>9}")
    for name, cell, clock, enable, total in srams:
        print(f"  {name:44} {cell:18} {clock * 1e3:9.3f} {enable:7.3f} {clock * enable * 1e3:9.3f} {total * 1e3:9.3f}")


def merged(own, partition, copies):
    sums = {kind: list(values) for kind, values in own.items()}
    for kind, values in partition.items():
        for column, value in enumerate(values):
            sums[kind][column] += copies * value
    return sums


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def check(label, measured, expected, failures):
    status = "PASS" if abs(measured - expected) <= TOLERANCE_MW else "FAIL"
    print(f"power_split: {status} {label}: {measured:.3f} mW against {expected:.3f} mW")
    if status == "FAIL":
        failures.append(label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the level's sign-off run")
    parser.add_argument("table", help="power/instances.tsv of the same run")
    parser.add_argument("--limits", required=True, help="the level's locked limits")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty view of an SRAM")
    parser.add_argument("--partition", default="mcw_plane", help="cell of a hardened partition")
    parser.add_argument("--partition-report")
    parser.add_argument("--partition-table")
    parser.add_argument("--partition-limits")
    parser.add_argument("--partition-activity")
    args = parser.parse_args()
    partition_inputs = [args.partition_report, args.partition_table, args.partition_limits, args.partition_activity]

    failures = []
    try:
        read_report(args.report)
        if not args.liberty:
            raise InputError("no Liberty view of the SRAMs is given")
        energy = read_clock_energy(args.liberty)
        level = split_level(args.report, args.table, args.limits, args.activity, energy, args.partition)
        name = level["top"]
        inner = None
        if level["partitions"]:
            if not all(partition_inputs):
                raise InputError(f"{args.table} holds {len(level['partitions'])} {args.partition} instances, "
                                 "and the partition's report, table, limits and activity are not all given")
            inner = split_level(*partition_inputs, energy, None)
            if inner["top"] != args.partition:
                raise InputError(f"{args.partition_report} is the run of {inner['top']}, not {args.partition}")
    except InputError as error:
        print(f"power_split: FAIL {error}")
        return 1

    # POWER AS STATED AND AS DRAWN
    copies = len(level["partitions"])
    levels = [(name, level)] + ([(args.partition, inner)] if inner else [])
    for label, run in levels:
        srams = len(run["srams"])
        print(f"power_split: {label} power as sign-off states it {run['power_mw']:.3f} mW")
        print(f"power_split: {label} own instances draw {run['table_mw']:.3f} mW, and sign-off adds "
              f"{run['allowance_mw']:.3f} mW for {plural(srams, 'SRAM')}")
        text = f"{label} power_mw less its table, {plural(srams, 'SRAM allowance')}"
        if run is level and inner:
            check(f"{text} and {copies} x {args.partition}", run["power_mw"] - run["table_mw"],
                  run["allowance_mw"] + copies * inner["power_mw"], failures)
        else:
            check(text, run["power_mw"] - run["table_mw"], run["allowance_mw"], failures)
    if inner:
        drawn = level["table_mw"] + copies * inner["table_mw"]
        allowance = level["allowance_mw"] + copies * inner["allowance_mw"]
        srams = len(level["srams"]) + copies * len(inner["srams"])
        print(f"power_split: {name} with {copies} x {args.partition}: as sign-off states it "
              f"{level['power_mw']:.3f} mW, as the block draws it {drawn:.3f} mW, "
              f"allowance {allowance:.3f} mW for {srams} SRAMs")
        check(f"{name} power_mw less the block's tables, {srams} SRAM allowances",
              level["power_mw"] - drawn, allowance, failures)

    # SPLIT BY KIND
    print_split(f"{name} own instances", level["sums"])
    print_srams(name, level["srams"])
    if inner:
        print_split(f"{args.partition}, one copy", inner["sums"])
        print_srams(args.partition, inner["srams"])
        print_split(f"{name} whole block, {copies} x {args.partition}", merged(level["sums"], inner["sums"], copies))

    # GATED SRAM CLOCKS
    # A gate on each SRAM's clock, enabled with the macro, scales the clock
    # energy that these views charge by the enable's duty.
    runs = [(name, level, 1)] + ([(args.partition, inner, copies)] if inner else [])
    saved_total, clock_total = 0.0, 0.0
    for label, run, count in runs:
        clock = sum(sram[2] for sram in run["srams"]) * 1e3
        saved = sum(sram[2] * (1 - sram[3]) for sram in run["srams"]) * 1e3
        if inner:
            print(f"power_split: {label} SRAM clock energy {clock:.3f} mW, {saved:.3f} mW less with gated SRAM "
                  f"clocks" + (f", {count} copies" if count > 1 else ""))
        saved_total += count * saved
        clock_total += count * clock
    drawn_total = level["table_mw"] + (copies * inner["table_mw"] if inner else 0.0)
    print(f"power_split: {name} SRAM clock energy {clock_total:.3f} mW of {drawn_total:.3f} mW drawn "
          f"({100 * clock_total / drawn_total:.1f}%), {saved_total:.3f} mW less with gated SRAM clocks")
    print(f"FIGURE sram_clock_mw {clock_total:.3f}")
    print(f"FIGURE drawn_mw {drawn_total:.3f}")
    print(f"FIGURE signoff_mw {level['power_mw']:.3f}")
    print(f"FIGURE gated_sram_saving_mw {saved_total:.3f}")

    if failures:
        print(f"power_split: FAIL {plural(len(failures), 'check')}")
        return 1
    print("power_split: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

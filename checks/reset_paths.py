#!/usr/bin/env python3
# An asynchronous reset input may reach only the clear and set pins of the
# reset synchronizers, and their cleared flops only D pins of flops: of each
# other, or of the plain flops that take the reset back onto the clock.
# Anything else would see the reset fall in mid-cycle. Buffers and
# inverters are followed through.

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
THROUGH = re.compile(r"^(BUF|INV|HB)")
CLEARED = re.compile(r"^DFFASR")
FLOP = re.compile(r"^(DFF|SDF)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def fail(text):
    print(f"reset_paths: FAIL {text}")
    sys.exit(1)


def read_module(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b.*?;(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = re.sub(r"//.*", "", match.group(1))
    cells = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in {"input", "output", "inout", "wire", "assign", "reg"}:
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins + ","):
            connections[pin] = net.strip()
        if connections:
            cells[name.strip()] = (cell, connections)
    assigns = re.findall(r"\bassign\s+(.*?)\s*=\s*(.*?)\s*;", body)
    return cells, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", action="append", required=True, help="asynchronous reset port")
    args = parser.parse_args()

    cells, assigns = read_module(args.netlist, args.top)
    if not cells:
        fail(f"{args.top} holds no cells")
    loads = {}
    for name, (cell, connections) in cells.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS or cell.startswith(("fakeram", "mcw_")):
                loads.setdefault(net, []).append((name, cell, pin))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right, []).append(left)

    def final_loads(net, seen):
        found = []
        for alias in aliases.get(net, []):
            if alias not in seen:
                seen.add(alias)
                found += final_loads(alias, seen)
        for name, cell, pin in loads.get(net, []):
            if THROUGH.match(cell):
                output = next((n for p, n in cells[name][1].items() if p in OUTPUT_PINS), None)
                if output and output not in seen:
                    seen.add(output)
                    found += final_loads(output, seen)
            else:
                found.append((name, cell, pin))
        return found

    problems = []
    cleared = [name for name, (cell, _) in cells.items() if CLEARED.match(cell)]
    if not cleared:
        fail("no flop with an asynchronous clear, so no reset synchronizer was found")

    for port in args.reset:
        reached = final_loads(port, {port})
        if not reached:
            fail(f"reset input {port} has no load")
        for name, cell, pin in reached:
            if not (CLEARED.match(cell) and pin in {"RESETN", "SETN"}):
                problems.append(f"{port} reaches {name} ({cell}) pin {pin}")

    retimed = 0
    for name in cleared:
        connections = cells[name][1]
        outputs = [net for pin, net in connections.items() if pin in OUTPUT_PINS]
        for net in outputs:
            for load, cell, pin in final_loads(net, {net}):
                if FLOP.match(cell) and pin == "D":
                    if not CLEARED.match(cell):
                        retimed += 1
                    continue
                problems.append(f"synchronizer flop {name} reaches {load} ({cell}) pin {pin}")

    print(f"reset_paths: {len(cleared)} cleared flops, {retimed} plain flops take their outputs")
    for problem in problems[:20]:
        print(f"reset_paths: {problem}")
    if problems:
        fail(f"{len(problems)} reset paths bypass the clocked stages")
    if retimed == 0:
        fail("no plain flop follows a reset synchronizer")
    print("reset_paths: PASS")


if __name__ == "__main__":
    main()

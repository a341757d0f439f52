"""Copies a synthesized netlist with the reset of named flops tied inactive."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "GCLK", "CON", "SN", "rd_out"}
CELL_START = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")

# The gate that applies a synchronous reset sits at most this many gates
# before the D pin (buffers included).
SEARCH_DEPTH = 3


def read_cells(lines):
    cells = {}
    current = None
    for number, line in enumerate(lines):
        if current is None:
            match = CELL_START.match(line)
            if match:
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                current = {"type": match.group(1), "name": name, "pins": {}}
            continue
        match = PIN.match(line)
        if match:
            current["pins"][match.group(1)] = (match.group(2).strip(), number)
        elif line.strip().startswith(");"):
            cells[current["name"]] = current
            current = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("edit")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        lines = netlist.read().split("\n")
    cells = read_cells(lines)

    drivers = {}
    loads = defaultdict(list)
    for cell in cells.values():
        for pin, (net, _) in cell["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = cell
            else:
                loads[net].append(cell)

    # Reset tree
    # The synchronizer flops (DFFASRHQN) drive 1 on QN while their reset is
    # asserted, and every inverter after them flips the active level.
    active_level = {}
    pending = []
    for cell in cells.values():
        if cell["type"].startswith("DFFASRHQN"):
            net = cell["pins"]["QN"][0]
            active_level[net] = 1
            pending.append(net)
    while pending:
        net = pending.pop()
        for cell in loads[net]:
            kind = cell["type"]
            if not (kind.startswith("BUF") or kind.startswith("INV")):
                continue
            output = cell["pins"]["Y"][0]
            if output not in active_level:
                active_level[output] = active_level[net] ^ kind.startswith("INV")
                pending.append(output)

    # Flops named in the edit file
    # One instance a line, as in the netlist without the leading backslash.
    flops = []
    with open(args.edit) as edit:
        for line in edit:
            line = line.strip()
            if line and not line.startswith("#"):
                flops.append(line)
    if not flops:
        sys.exit(f"reset_edit: no flop named in {args.edit}")

    for flop in flops:
        if flop not in cells or "D" not in cells[flop]["pins"]:
            sys.exit(f"reset_edit: no flop {flop} in {args.netlist}")
        nets = [cells[flop]["pins"]["D"][0]]
        tied = []
        for _ in range(SEARCH_DEPTH):
            following = []
            for net in nets:
                driver = drivers.get(net)
                if driver is None or "CLK" in driver["pins"]:
                    continue
                for pin, (input_net, number) in driver["pins"].items():
                    if pin in OUTPUT_PINS:
                        continue
                    if input_net in active_level:
                        inactive = 1 - active_level[input_net]
                        lines[number] = lines[number].replace(f".{pin}({input_net})", f".{pin}(1'b{inactive})")
                        shared = len(loads[driver["pins"]["Y"][0]]) if "Y" in driver["pins"] else 0
                        tied.append(f"{driver['name']}.{pin} ({input_net}) tied to {inactive}, gate output has {shared} loads")
                    else:
                        following.append(input_net)
            if tied:
                break
            nets = following
        if not tied:
            sys.exit(f"reset_edit: no reset input within {SEARCH_DEPTH} gates of {flop}.D")
        for change in tied:
            print(f"reset_edit: {flop}: {change}")

    with open(args.output, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Clock gates to register enables

"""Replace each clock gate cell by an enable on the registers that it clocks.

Reads a flattened RTLIL file in which the clock gate cell is a black box, and writes one in which
every register clocked by a gated clock runs on the gate's own clock with the gate's enable. The
gate's latch holds the enable while the clock is high, so for an enable that comes from registers
on the same clock the two sample the same value at each rising edge. Scan enable must be tied low.
"""

import re
import sys

GATE_CELL = "\\sg13g2_slgcp_1"
ENABLED_TYPE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}


def read_cells(lines):
    """Find each cell's line range, type and connections."""
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)cell (\S+) (\S+)\s*$", lines[index])
        if match:
            start = index
            connections = {}
            while not re.match(r"^\s*end\s*$", lines[index]):
                connect = re.match(r"^\s*connect (\\\S+) (.+?)\s*$", lines[index])
                if connect:
                    connections[connect.group(1)] = connect.group(2)
                index += 1
            cells.append({"start": start, "end": index, "type": match.group(2), "name": match.group(3),
                          "indent": match.group(1), "connections": connections})
        index += 1
    return cells


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    cells = read_cells(lines)

    # Collect the gates
    gates = {}
    for cell in cells:
        if cell["type"] != GATE_CELL:
            continue
        connections = cell["connections"]
        scan_enable = connections.get("\\SCE")
        if scan_enable not in ("1'0", "1'b0"):
            sys.exit(f"gate_to_enable: {cell['name']} has scan enable {scan_enable}, not 0")
        gates[connections["\\GCLK"]] = (connections["\\CLK"], connections["\\GATE"])
    print(f"gate_to_enable: {len(gates)} clock gates")

    # Check that a gated clock drives nothing but register clocks
    register_clock_uses = {}
    for cell in cells:
        for port, signal in cell["connections"].items():
            if signal in gates and cell["type"] != GATE_CELL:
                if port != "\\CLK" or cell["type"] not in ENABLED_TYPE:
                    sys.exit(f"gate_to_enable: gated clock {signal} drives {cell['type']} {cell['name']} port {port}")
                register_clock_uses[signal] = register_clock_uses.get(signal, 0) + 1
    inside = set()
    for cell in cells:
        inside.update(range(cell["start"], cell["end"] + 1))
    for number, line in enumerate(lines):
        module_connect = re.match(r"^\s*connect (\S+) (\S+)\s*$", line)
        if number not in inside and module_connect and (module_connect.group(1) in gates or module_connect.group(2) in gates):
            sys.exit(f"gate_to_enable: gated clock in a module connection: {line.strip()}")

    # Rewrite the registers and drop the gates
    replaced = 0
    output = []
    position = 0
    for cell in cells:
        output.extend(lines[position:cell["start"]])
        position = cell["end"] + 1
        block = lines[cell["start"]:cell["end"] + 1]
        if cell["type"] == GATE_CELL:
            continue
        clock = cell["connections"].get("\\CLK")
        if cell["type"] in ENABLED_TYPE and clock in gates:
            gate_clock, enable = gates[clock]
            indent = cell["indent"] + "  "
            block[0] = block[0].replace(f"cell {cell['type']} ", f"cell {ENABLED_TYPE[cell['type']]} ", 1)
            first_connect = next(i for i, line in enumerate(block) if line.strip().startswith("connect "))
            block.insert(first_connect, f"{indent}parameter \\EN_POLARITY 1'1")
            block = [f"{indent}connect \\CLK {gate_clock}" if line.strip().startswith("connect \\CLK ") else line
                     for line in block]
            block.insert(len(block) - 1, f"{indent}connect \\EN {enable}")
            replaced += 1
        output.extend(block)
    output.extend(lines[position:])
    open(target, "w").write("\n".join(output))
    print(f"gate_to_enable: {replaced} registers given the enable of their gate")


if __name__ == "__main__":
    main()

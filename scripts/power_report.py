#!/usr/bin/env python3
"""Power breakdown by unit, cell class and clock"""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")

# Instances that the flow adds without a unit prefix, by name
FLOW_KINDS = [
    (r"^clkbuf_", "clkbuf_* (clock tree buffers)"),
    (r"^hold\d", "hold* (hold repair)"),
    (r"^rebuffer\d", "rebuffer* (timing repair)"),
    (r"^load_slew\d", "load_slew* (slew repair)"),
    (r"^max_cap\d", "max_cap* (capacitance repair)"),
    (r"^wire\d", "wire* (long wire repair)"),
    (r"^fanout\d", "fanout* (fanout repair)"),
    (r"^clone_", "clone_* (cloned gates)"),
    (r"^input\d", "input* (input port buffers)"),
    (r"^output\d", "output* (output port buffers)"),
    (r"^lane\d+_", "laneN_* (write lane launch and outputs)"),
    (r"_u_macro_clock(_\d+)?$", "*_u_macro_clock* (SRAM early clock buffers)"),
    (r"_balance(_\d+)?$", "*_balance (clock tree heads moved into the skew window)"),
    (r"_side\d+$", "*_sideN (clock copies across SRAM rows)"),
    (r"^u_rd_lane\d_shift_clock(_\d+)?$", "u_rd_laneN_shift_clock* (read lane shift clock delay)"),
    (r"^command_clock_leaf\d+$", "command_clock_leafN (command register clock leaves)"),
    (r"^scan_en_tree_", "scan_en_tree_* (scan enable tree)"),
    (r"_tree_\d+_\d+$", "*_tree_N_N (reset and test control trees)"),
    (r"^tie_shared_", "tie_shared_* (shared tie cells)"),
    (r"_scan$", "*_scan (scan path buffers)"),
    (r"^read_window_out$", "read_window_out (dram_rd_en port buffer)"),
    (r"^_\d+_$", "_N_ (synthesized, unnamed)"),
    (r"^FILLER_", "FILLER_* (fill)"),
    (r"^ANTENNA_", "ANTENNA_* (antenna diodes)"),
    (r"^(TAP|tap|PHY|decap|DECAP)", "tap and decap"),
]

CLASSES = [
    "registers behind a clock gate",
    "registers clocked every cycle",
    "clock gates",
    "clock-tree cells",
    "SRAMs",
    "other buffers, inverters and delay cells",
    "logic",
    "ties",
    "physical-only (fill, tap, antenna, decap)",
]


def fail(message):
    print(f"power report: {message}", file=sys.stderr)
    sys.exit(1)


# Pin directions, clock pins and storage of each cell from the liberty files
def read_liberty(paths):
    cells = {}
    scanner = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\s\"()]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)|\bclock\s*:\s*\"?(true)"
                         r"|\b(ff|latch)\s*\(|(clock_gating_integrated_cell)|([{}])")
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        depth = 0
        cell = None
        cell_depth = 0
        groups = []
        for match in scanner.finditer(text):
            kind, name, direction, clock, storage, gating, brace = match.groups()
            if kind == "cell":
                cell = cells.setdefault(name, {"outputs": set(), "clocks": set(), "storage": False, "gate": False})
                cell_depth = depth
            elif kind in ("pin", "bus") and cell is not None:
                groups.append((depth, re.sub(r"\[.*$", "", name)))
            elif direction and groups and cell is not None:
                if direction == "output":
                    cell["outputs"].add(groups[-1][1])
            elif clock and groups and cell is not None:
                cell["clocks"].add(groups[-1][1])
            elif storage and cell is not None:
                cell["storage"] = True
            elif gating and cell is not None:
                cell["gate"] = True
            elif brace == "{":
                depth += 1
            elif brace == "}":
                depth -= 1
                while groups and groups[-1][0] >= depth:
                    groups.pop()
                if cell is not None and depth <= cell_depth:
                    cell = None
    if not cells:
        fail("no cell in the liberty files")
    return cells


# Instances and ports of the top module of a flat netlist
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    if "module" not in tokens:
        fail(f"no module in {path}")

    ports = {}
    instances = {}
    statement = []
    for token in tokens[tokens.index("module"):]:
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words or words[0] in ("module", "wire", "assign", "endmodule"):
            continue
        if words[0] in ("input", "output", "inout"):
            width = None
            body = words[1:]
            if body[:1] == ["["]:
                high, low = int(body[1]), int(body[3])
                width = range(min(high, low), max(high, low) + 1)
                body = body[5:]
            for name in (word for word in body if word != ","):
                for bit in ([f"{name}[{index}]" for index in width] if width else [name]):
                    ports[bit] = words[0]
            continue
        if len(words) < 3 or words[2] != "(" or words[-1] != ")":
            fail(f"cannot parse the statement starting '{' '.join(words[:6])}' in {path}")
        cell, name = words[0], words[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                fail(f"cannot parse the connections of {name} in {path}")
            pin = words[position + 1]
            level, end = 0, position + 2
            while True:
                level += {"(": 1, ")": -1}.get(words[end], 0)
                if level == 0:
                    break
                end += 1
            pins[pin] = nets_of(words[position + 3:end])
            position = end + 1
        if name in instances:
            fail(f"instance {name} appears twice in {path}")
        instances[name] = (cell, pins)
    if not instances:
        fail(f"no instance in {path}")
    return ports, instances


# Net names of one connection: a net, a bit of a bus, a constant or a concatenation
def nets_of(words):
    nets = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
            nets.append(f"{word.lstrip(chr(92))}[{words[index + 2]}]")
            index += 4
            continue
        nets.append(None if "'" in word else word.lstrip("\\"))
        index += 1
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="per-instance power of the sign-off run (TSV)")
    parser.add_argument("netlist", help="netlist of the layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the power of every instance
    power = {}
    try:
        with open(arguments.instances) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
            if header != columns:
                fail(f"{arguments.instances} has columns {header}, not {columns}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{arguments.instances} line {number} has {len(fields)} fields")
                power[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.instances}: {error}")
    print(f"read {len(power)} instances from {arguments.instances}")

    cells = read_liberty(arguments.liberty)
    ports, instances = read_netlist(arguments.netlist)
    print(f"read {len(instances)} instances and {len(ports)} port bits from {arguments.netlist}")

    # Every powered instance must be in the netlist, with the same cell
    missing = [name for name in power if name not in instances]
    if missing:
        fail(f"{len(missing)} instances of the power report are missing from the netlist, such as {missing[0]}")
    differing = [name for name, (cell, _) in power.items() if instances[name][0] != cell]
    if differing:
        fail(f"{len(differing)} instances have another cell in the netlist, such as {differing[0]}")
    unpowered = [name for name in instances if name not in power]
    if unpowered:
        print(f"note: {len(unpowered)} netlist instances have no power figure and count as zero, such as {unpowered[0]}")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells and not physical(cell)})
    if unknown:
        fail(f"no liberty cell for {', '.join(unknown[:5])}")

    # Driver of every net
    drivers = {}
    for name, (cell, pins) in instances.items():
        outputs = cells.get(cell, {}).get("outputs", set())
        for pin, nets in pins.items():
            if pin in outputs:
                for net in nets:
                    if net:
                        drivers[net] = (name, pin)

    def family(cell):
        if "lgcp" in cell:
            return "gate"
        if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            return "buffer"
        if cell.startswith("sg13g2_mux2"):
            return "mux"
        if cells.get(cell, {}).get("storage"):
            return "register"
        return "other"

    # Clock networks, walked back from every clock pin of registers, gates and SRAMs
    tree = set()
    sinks = []
    for name, (cell, pins) in instances.items():
        for pin in cells.get(cell, {}).get("clocks", set()) & set(pins):
            if pins[pin][0]:
                sinks.append((name, pins[pin][0]))
    pending = [net for _, net in sinks]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver = drivers[net][0]
        cell, pins = instances[driver]
        kind = family(cell)
        if kind in ("buffer", "mux"):
            tree.add(driver)
            inputs = ["A"] if kind == "buffer" else ["A0", "A1"]
            pending.extend(pins[pin][0] for pin in inputs if pin in pins and pins[pin][0])
        elif kind == "gate":
            pending.append(pins["CLK"][0])

    # Root port of a net, through the tree, the lane mux on its functional input, gates and dividers
    roots = {}

    def root(net, depth=0):
        if net in roots:
            return roots[net]
        result = "not traced"
        if net in ports:
            result = net
        elif net in drivers and depth < 200:
            cell, pins = instances[drivers[net][0]]
            kind = family(cell)
            pin = {"buffer": "A", "mux": "A0", "gate": "CLK"}.get(kind)
            if kind == "register":
                pin = next(iter(cells[cell]["clocks"] & set(pins)), None)
            if pin and pins.get(pin, [None])[0]:
                result = root(pins[pin][0], depth + 1)
        roots[net] = result
        return result

    # Whether a register's clock passes a gate on its way back through buffers, inverters and lane muxes
    def gated(net):
        for _ in range(200):
            if net not in drivers:
                return False
            cell, pins = instances[drivers[net][0]]
            kind = family(cell)
            if kind == "gate":
                return True
            if kind not in ("buffer", "mux"):
                return False
            net = pins["A" if kind == "buffer" else "A0"][0]
        return False

    def clock_net(name):
        cell, pins = instances[name]
        for pin in sorted(cells.get(cell, {}).get("clocks", set()) & set(pins)):
            return pins[pin][0]
        return None

    # Class of every instance
    def cell_class(name):
        cell, pins = instances[name]
        if physical(cell):
            return CLASSES[8]
        if cell.startswith("RM_"):
            return CLASSES[4]
        kind = family(cell)
        if kind == "gate":
            return CLASSES[2]
        if kind == "register":
            return CLASSES[0] if gated(clock_net(name)) else CLASSES[1]
        if name in tree:
            return CLASSES[3]
        if re.match(r"sg13g2_tie(hi|lo)", cell):
            return CLASSES[7]
        if kind == "buffer":
            return CLASSES[5]
        return CLASSES[6]

    def unit(name):
        if "." in name:
            return name.split(".")[0]
        for pattern, label in FLOW_KINDS:
            if re.search(pattern, name):
                return label
        return re.sub(r"\d+", "N", name)

    # Sum by unit, class and clock
    by_unit, by_class, by_clock = (collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]) for _ in range(3))
    total = [0, 0.0, 0.0, 0.0, 0.0]

    def add(table, key, figures):
        row = table[key]
        row[0] += 1
        for index in range(4):
            row[index + 1] += figures[index]

    for name in instances:
        figures = power.get(name, (None, [0.0, 0.0, 0.0, 0.0]))[1]
        for index in range(4):
            total[index + 1] += figures[index]
        total[0] += 1
        add(by_unit, unit(name), figures)
        kind = cell_class(name)
        add(by_class, kind, figures)
        if kind in CLASSES[:4]:
            column = {CLASSES[2]: "clock gates", CLASSES[3]: "clock-tree cells"}.get(kind, "registers")
            clock = root(clock_net(name) if column != "clock-tree cells" else
                         instances[name][1].get("A0" if family(instances[name][0]) == "mux" else "A", [None])[0])
            add(by_clock, (clock, column), figures)

    reported = sum(figures[3] for _, figures in power.values())
    if abs(reported - total[4]) > 1e-9 * max(1.0, abs(reported)):
        fail(f"the tables sum to {total[4]:.6e} W, the power report to {reported:.6e} W")

    # Write the tables
    lines = ["Power by unit", "-------------", ""]
    flow = [key for key in by_unit if not key.startswith("u_")]
    order = sorted((key for key in by_unit if key.startswith("u_")), key=lambda key: -by_unit[key][4])
    order += sorted(flow, key=lambda key: -by_unit[key][4])
    lines += table("unit", [(key, by_unit[key]) for key in order], total)
    lines += ["", "Power by cell class", "-------------------", ""]
    lines += table("class", [(key, by_class[key]) for key in CLASSES if key in by_class], total)
    clock_names = sorted({clock for clock, _ in by_clock}, key=port_order)
    lines += ["", "Power by clock", "--------------", ""]
    lines += clock_table(clock_names, by_clock)
    lines += ["", "The SRAMs' clock pins are traced for the tree, but the SRAMs are counted in their class alone."]
    lines += ["", f"Total: {total[0]} instances, {total[4] * 1e3:.3f} mW, equal to the sum of the power report "
              f"({reported * 1e3:.3f} mW)."]
    report = "\n".join(lines) + "\n"
    print()
    print(report, end="")
    with open(arguments.out, "w") as stream:
        stream.write(report)
    print(f"written {arguments.out}")


def physical(cell):
    return bool(re.match(r"sg13g2_(fill|decap|antenna|tap)", cell))


def port_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (name.startswith("not"), match.group(1) if match else name, int(match.group(2)) if match else -1)


def milliwatts(value):
    return f"{round(value * 1e3, 3) + 0.0:.3f}"


def simple_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def render(row):
        cells = [str(value).ljust(width) if index == 0 else str(value).rjust(width) for index, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()
    return [rule, render(header), rule] + [render(row) for row in rows] + [rule]


def table(title, rows, total):
    header = [title, "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    body = [[key, row[0], milliwatts(row[1]), milliwatts(row[2]), milliwatts(row[3]), milliwatts(row[4]),
             f"{100.0 * row[4] / total[4]:.1f}"] for key, row in rows]
    body.append(["total", total[0], milliwatts(total[1]), milliwatts(total[2]), milliwatts(total[3]), milliwatts(total[4]), "100.0"])
    return simple_table(header, body)


def clock_table(clocks, by_clock):
    columns = ["registers", "clock gates", "clock-tree cells"]
    header = ["clock root"] + [f"{column} {what}" for column in columns for what in ("cells", "mW")] + ["total mW"]
    body = []
    sums = [0, 0.0, 0, 0.0, 0, 0.0, 0.0]
    for clock in clocks:
        row = [clock]
        overall = 0.0
        for index, column in enumerate(columns):
            count, _, _, _, watts = by_clock.get((clock, column), [0, 0.0, 0.0, 0.0, 0.0])
            row += [count, milliwatts(watts)]
            sums[2 * index] += count
            sums[2 * index + 1] += watts
            overall += watts
        sums[6] += overall
        body.append(row + [milliwatts(overall)])
    body.append(["total", sums[0], milliwatts(sums[1]), sums[2], milliwatts(sums[3]), sums[4], milliwatts(sums[5]), milliwatts(sums[6])])
    return simple_table(header, body)


if __name__ == "__main__":
    main()

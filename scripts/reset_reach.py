#!/usr/bin/env python3
# Reset reach into a clock domain

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time


class CheckError(Exception):
    pass


# Cells of the elaborated netlist by role
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
COMBINATIONAL = BITWISE | {
    "$neg", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_and", "$logic_or", "$logic_not",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$mux", "$pmux", "$bwmux", "$bmux", "$demux", "$slice", "$concat",
    "$lut", "$sop", "$tribuf", "$bweqx", "$alu", "$lcu", "$fa", "$macc", "$macc_v2", "$initstate",
}
SINKS = {"$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print", "$scopeinfo"}

# Pins of each register cell: clock, asynchronous for the whole word or per bit, synchronous
SEQUENTIAL = {
    "$dff": ("CLK", (), (), ()),
    "$dffe": ("CLK", (), (), ("EN",)),
    "$adff": ("CLK", ("ARST",), (), ()),
    "$adffe": ("CLK", ("ARST",), (), ("EN",)),
    "$sdff": ("CLK", (), (), ("SRST",)),
    "$sdffe": ("CLK", (), (), ("SRST", "EN")),
    "$sdffce": ("CLK", (), (), ("SRST", "EN")),
    "$dffsr": ("CLK", (), ("SET", "CLR"), ()),
    "$dffsre": ("CLK", (), ("SET", "CLR"), ("EN",)),
    "$aldff": ("CLK", ("ALOAD",), ("AD",), ()),
    "$aldffe": ("CLK", ("ALOAD",), ("AD",), ("EN",)),
    "$dlatch": ("EN", (), (), ()),
    "$adlatch": ("EN", ("ARST",), (), ()),
    "$dlatchsr": ("EN", (), ("SET", "CLR"), ()),
    "$sr": (None, (), ("SET", "CLR"), ()),
}


def progress(message):
    print("reset reach: " + message, flush=True)


def read_liberty(path):
    """Cell roles of a Liberty file: sequential or not, clock and clear pins."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read the Liberty file %s: %s" % (path, error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;\n]*)\s*;|(\})')
    cells = {}
    stack = []
    for match in token.finditer(text):
        group, argument, attribute, value, close = match.groups()
        if close:
            if stack:
                stack.pop()
            continue
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "cell" and len(stack) == 2:
                cells[stack[-1][1]] = {"sequential": False, "clock": set(), "clear": set()}
            elif len(stack) >= 3 and stack[1][0] == "cell" and group in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"):
                cells[stack[1][1]]["sequential"] = True
            continue
        if len(stack) < 2 or stack[1][0] != "cell":
            continue
        cell = cells[stack[1][1]]
        value = value.strip().strip('"').strip()
        if attribute == "clock_gating_integrated_cell":
            cell["sequential"] = True
        elif stack[-1][0] == "pin" and value.lower() == "true":
            pin = re.sub(r"\[.*", "", stack[-1][1])
            if attribute in ("clock", "clock_gate_clock_pin"):
                cell["clock"].add(pin)
                cell["sequential"] = True
        elif stack[-1][0] in ("ff", "latch") and attribute in ("clear", "preset"):
            cell["clear"].update(re.findall(r"[A-Za-z_]\w*", value))
    if not cells:
        raise CheckError("no cell in the Liberty file %s" % path)
    return cells


def elaborate(design_path, libraries, out_dir, yosys):
    """Elaborate the design flat with Yosys and return its netlist and top."""
    try:
        design = json.load(open(design_path))
    except (OSError, ValueError) as error:
        raise CheckError("cannot read the design description %s: %s" % (design_path, error))
    for key in ("top", "files", "inc"):
        if key not in design:
            raise CheckError("the design description %s has no \"%s\"" % (design_path, key))

    # Resolve sources beside the description, else from the working folder
    base = os.path.dirname(os.path.abspath(design_path))

    def resolve(name):
        for candidate in (os.path.join(base, name), os.path.abspath(name)):
            if os.path.exists(candidate):
                return candidate
        raise CheckError("%s, named in %s, is missing" % (name, design_path))

    files = [resolve(name) for name in design["files"]]
    includes = [resolve(name) for name in design["inc"]]
    netlist = os.path.join(out_dir, "netlist.json")
    script = os.path.join(out_dir, "elaborate.ys")
    log = os.path.join(out_dir, "yosys.log")

    # Write the elaboration script: kit cells and macros stay black boxes
    with open(script, "w") as handle:
        for library in libraries:
            handle.write("read_liberty -lib %s\n" % library)
        handle.write("read_verilog -sv %s %s\n" % (" ".join("-I" + path for path in includes), " ".join(files)))
        handle.write("hierarchy -check -top %s\n" % design["top"])
        handle.write("proc\nflatten\nopt_clean\n")
        handle.write("write_json %s\n" % netlist)

    progress("elaborating %d files of %s with Yosys (log %s)" % (len(files), design["top"], log))
    if os.path.exists(netlist):
        os.remove(netlist)
    try:
        result = subprocess.run([yosys, "-q", "-l", log, "-s", script], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=1800)
    except FileNotFoundError:
        raise CheckError("Yosys (%s) is not found" % yosys)
    except subprocess.TimeoutExpired:
        raise CheckError("Yosys did not finish in 30 minutes, see %s" % log)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-2000:])
        raise CheckError("Yosys failed (exit %d), see %s" % (result.returncode, log))
    try:
        modules = json.load(open(netlist))["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError("cannot read the elaborated netlist %s: %s" % (netlist, error))
    if design["top"] not in modules:
        raise CheckError("the elaborated netlist has no module %s" % design["top"])
    return modules[design["top"]], design["top"]


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    try:
        return int(value, 2)
    except ValueError:
        raise CheckError("cell %s has parameter %s = %r" % (cell["name"], name, value))


def extended(index, width, out_width, signed):
    """Output bits of a bitwise cell that input bit index reaches."""
    targets = [index] if index < out_width else []
    if signed and index == width - 1:
        targets += range(width, out_width)
    return targets


class Netlist:
    def __init__(self, module, libraries):
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.cells = module["cells"]
        self.libraries = libraries
        self.readers = collections.defaultdict(list)
        self.driver = {}
        self.port_bits = {}

        # Index drivers and readers of every bit
        for name, cell in self.cells.items():
            cell["name"] = name
            self.role(cell)
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError("cell %s (%s) has no direction for pin %s" % (name, cell["type"], pin))
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "input":
                        self.readers[bit].append((name, pin, index))
                    else:
                        self.driver[bit] = (name, pin, index)
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.port_bits[bit] = name

        # Name each bit by its shortest public net
        self.public = collections.defaultdict(list)
        for name, net in self.netnames.items():
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.public[bit].append(name)

    def role(self, cell):
        kind = cell["type"]
        if kind in SEQUENTIAL:
            cell["role"] = "register"
        elif kind in COMBINATIONAL:
            cell["role"] = "logic"
        elif kind in SINKS:
            cell["role"] = "sink"
        elif kind.startswith("$"):
            raise CheckError("cell %s has type %s, which the check has no rule for" % (cell["name"], kind))
        elif kind in self.libraries:
            cell["role"] = "box" if self.libraries[kind]["sequential"] else "logic"
        else:
            raise CheckError("cell %s has type %s, found in no Liberty file given" % (cell["name"], kind))

    def clock_pins(self, cell):
        if cell["role"] == "register":
            pin = SEQUENTIAL[cell["type"]][0]
            return [pin] if pin else []
        return sorted(self.libraries[cell["type"]]["clock"])

    def clocks(self, cell, cache):
        """Top ports that reach the clock pins of a register, back through logic and gates."""
        start = [bit for pin in self.clock_pins(cell) for bit in cell["connections"].get(pin, [])]
        key = tuple(bit for bit in start if isinstance(bit, int))
        if key in cache:
            return cache[key]
        found, seen, queue = set(), set(), list(key)
        while queue:
            bit = queue.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.port_bits:
                found.add(self.port_bits[bit])
                continue
            if bit not in self.driver:
                continue
            source = self.cells[self.driver[bit][0]]
            directions = source["port_directions"]
            if source["role"] == "logic":
                pins = [pin for pin in source["connections"] if directions[pin] == "input"]
            else:
                pins = self.clock_pins(source)
            for pin in pins:
                queue.extend(b for b in source["connections"].get(pin, []) if isinstance(b, int))
        cache[key] = found
        return found

    def outputs_of(self, cell, pin, index):
        """Output bits that one input bit of a logic cell reaches."""
        kind = cell["type"]
        connections = cell["connections"]
        outputs = [pin_name for pin_name in connections if cell["port_directions"][pin_name] == "output"]
        if kind.startswith("$") and outputs == ["Y"]:
            width = len(connections["Y"])
            if kind in BITWISE and pin in ("A", "B"):
                return [connections["Y"][i] for i in extended(index, len(connections[pin]), width, parameter(cell, pin + "_SIGNED"))]
            if kind in ("$mux", "$bwmux") and pin in ("A", "B"):
                return [connections["Y"][index]]
            if kind == "$bwmux" and pin == "S":
                return [connections["Y"][index]]
            if kind == "$pmux" and pin in ("A", "B"):
                return [connections["Y"][index % width]]
            if kind == "$slice" and pin == "A":
                offset = parameter(cell, "OFFSET")
                return [connections["Y"][index - offset]] if 0 <= index - offset < width else []
            if kind == "$concat":
                return [connections["Y"][index if pin == "A" else index + len(connections["A"])]]
        return [bit for name in outputs for bit in connections[name]]

    def name_of(self, cell):
        """Register name: the public net of its output within its own instance."""
        if cell["role"] == "box":
            return cell["name"].replace("\\", "")
        flat = cell["name"].replace("$flatten", "", 1).replace("\\", "")
        cut = flat.rfind(".$")
        prefix = flat[:cut + 1] if cut >= 0 else ""
        output = "Q" if "Q" in cell["connections"] else None
        bits = [bit for bit in cell["connections"].get(output, []) if isinstance(bit, int)]
        names = {name for bit in bits for name in self.public.get(bit, [])}
        if not names:
            return flat
        bitset = set(bits)

        def rank(name):
            inside = name.startswith(prefix)
            depth = name[len(prefix):].count(".") if inside else name.count(".") + 100
            exact = set(b for b in self.netnames[name]["bits"] if isinstance(b, int)) == bitset
            return (depth, not exact, len(name), name)

        return min(names, key=rank)


def reach(netlist, port):
    """Follow the reset from its port through logic and the registers it clears."""
    if port not in netlist.ports or netlist.ports[port]["direction"] != "input":
        raise CheckError("the design has no input port %s" % port)
    cleared = collections.defaultdict(set)
    touched = collections.defaultdict(lambda: collections.defaultdict(set))
    seen = set()
    queue = [bit for bit in netlist.ports[port]["bits"] if isinstance(bit, int)]
    while queue:
        bit = queue.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, pin, index in netlist.readers.get(bit, []):
            cell = netlist.cells[name]
            connections = cell["connections"]
            role = cell["role"]
            if role == "sink":
                continue
            if role == "logic":
                queue.extend(b for b in netlist.outputs_of(cell, pin, index) if isinstance(b, int))
                continue
            if role == "register":
                clock, whole, per_bit, _ = SEQUENTIAL[cell["type"]]
                width = len(connections["Q"])
                if pin in whole or pin in per_bit:
                    hit = range(width) if pin in whole else [index]
                    cleared[name].update(hit)
                    queue.extend(connections["Q"][i] for i in hit if isinstance(connections["Q"][i], int))
                else:
                    for i in ([index] if pin == "D" else range(width)):
                        touched[name][i].add(pin)
                continue

            # Black boxes of the kit: cleared, gated or clocked
            library = netlist.libraries[cell["type"]]
            outputs = [b for p, bits in connections.items() if cell["port_directions"][p] != "input" for b in bits]
            if pin in library["clear"]:
                cleared[name].update(range(len(outputs)))
                queue.extend(b for b in outputs if isinstance(b, int))
            else:
                touched[name][0].add(pin)
    reached_ports = sorted({netlist.port_bits[b] for b in seen if b in netlist.port_bits and netlist.ports[netlist.port_bits[b]]["direction"] == "output"})
    return cleared, touched, reached_ports


def read_allowed(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("cannot read the allowed list %s: %s" % (path, error))
    entries = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise CheckError("%s line %d: %s has no reason" % (path, number, fields[0]))
        pattern = re.compile("^" + re.escape(fields[0]).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        entries.append((fields[0], pattern, fields[1]))
    return entries


def main():
    parser = argparse.ArgumentParser(description="Registers of one clock that an asynchronous reset reaches without resetting them")
    parser.add_argument("design", help="design description (JSON with files, inc and top)")
    parser.add_argument("--reset", required=True, help="reset port")
    parser.add_argument("--clock", required=True, help="clock port of the registers listed")
    parser.add_argument("--allowed", required=True, help="allowed registers: a glob pattern and its reason a line")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file of black-box cells (repeat)")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()
    started = time.time()

    # Read the allowed list and the cells' roles
    allowed = read_allowed(args.allowed)
    libraries = {}
    for path in args.liberty:
        libraries.update(read_liberty(path))
    os.makedirs(args.out, exist_ok=True)

    # Elaborate and index the netlist
    module, top = elaborate(args.design, args.liberty, args.out, args.yosys)
    netlist = Netlist(module, libraries)
    if args.clock not in netlist.ports or netlist.ports[args.clock]["direction"] != "input":
        raise CheckError("%s has no input port %s" % (top, args.clock))
    progress("%s: %d cells, following %s" % (top, len(netlist.cells), args.reset))

    # Follow the reset and keep the registers it reaches but does not clear
    cleared, touched, reached_ports = reach(netlist, args.reset)
    cache = {}
    registers = collections.defaultdict(lambda: {"bits": 0, "width": 0, "pins": set(), "kind": ""})
    other_clocks = collections.Counter()
    for name, bits in touched.items():
        cell = netlist.cells[name]
        kept = {i: pins for i, pins in bits.items() if i not in cleared.get(name, ())}
        if not kept:
            continue
        clocks = netlist.clocks(cell, cache)
        if not clocks:
            raise CheckError("cannot find the clock of %s (%s)" % (netlist.name_of(cell), name))
        if args.clock not in clocks:
            other_clocks[",".join(sorted(clocks))] += 1
            continue
        entry = registers[netlist.name_of(cell)]
        entry["bits"] += len(kept)
        entry["width"] += len(cell["connections"]["Q"]) if "Q" in cell["connections"] else 1
        entry["pins"].update(pin for pins in kept.values() for pin in pins)
        entry["kind"] = cell["type"]

    # Match each register with the allowed list
    lines = []
    used = set()
    refused = []
    for name in sorted(registers):
        entry = registers[name]
        match = next((pattern for pattern, regex, _ in allowed if regex.match(name)), None)
        if match:
            used.add(match)
        else:
            refused.append(name)
        lines.append("%-8s %-52s %-16s %-9s %3d of %-3d %s" % (args.clock, name, entry["kind"], ",".join(sorted(entry["pins"])),
                                                              entry["bits"], entry["width"], "allowed " + match if match else "NOT ALLOWED"))
    bit_count = sum(entry["bits"] for entry in registers.values())
    lines.append("%s reaches %d registers of %s (%d bits) without resetting them, %d not allowed"
                 % (args.reset, len(registers), args.clock, bit_count, len(refused)))
    lines.append("%s clears %d registers, and reaches outputs: %s" % (args.reset, len(cleared), " ".join(reached_ports) or "none"))
    for clocks, count in sorted(other_clocks.items()):
        lines.append("%s reaches %d registers of %s, not checked" % (args.reset, count, clocks))
    for pattern, _, _ in allowed:
        if pattern not in used:
            lines.append("allowed entry %s matches no register" % pattern)
    if refused:
        lines.append("FAIL reset reach: %d registers of %s that %s reaches are not in %s: %s"
                     % (len(refused), args.clock, args.reset, args.allowed, " ".join(refused[:12]) + (" ..." if len(refused) > 12 else "")))
    else:
        lines.append("PASS reset reach: every register of %s that %s reaches is in %s" % (args.clock, args.reset, args.allowed))
    lines.append("run time %.0f s" % (time.time() - started))
    with open(os.path.join(args.out, "reach.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if refused else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print("FAIL reset reach: %s" % error)
        sys.exit(1)
    except Exception as error:
        print("FAIL reset reach: the check crashed: %r" % error)
        raise

#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

CHAINS = 16
PERIOD = 40
RISE = 20
FALL = 40
APPLY = 25
SAMPLE = 35
EXTRA_CYCLES = 256

# Output pins of the kit cells and the SRAM
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
BUFFERS = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATES = re.compile(r"sg13g2_(s?lgcp)_\w+$")
MUXES = re.compile(r"sg13g2_mux2_\w+$")


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("RM_IHPSG13") and pin.startswith("A_DOUT"))


# Read the flat netlist: instances with their pin nets, assigns and ports
def read_netlist(path):
    text = open(path).read()
    body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"no module in {path}")
    top, _, text = body.groups()
    net = r"(\\\S+\s|[\w$]+(?:\[\d+\])?|\d+'b[01])"
    instances = {}
    for master, name, pins in re.findall(r"^\s*([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        connected = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*" + net + r"\s*\)", pins):
            connected[pin] = value.strip()
        instances[name.strip()] = (master, connected)
    assigns = {left.strip(): right.strip() for left, right in re.findall(r"^\s*assign\s+" + net + r"\s*=\s*" + net + r"\s*;", text, re.M)}
    return top, instances, assigns


class Netlist:
    def __init__(self, path):
        self.top, self.instances, self.assigns = read_netlist(path)
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.assigns.items():
            self.loads.setdefault(right, []).append(("assign", left))

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    # Follow a net through buffers, inverters and assigns to the next scan input or scan output
    def next_scan_load(self, net, chain):
        start = net
        found = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            net, inverted = frontier.pop()
            if net == f"scan_out[{chain}]":
                found.append(("port", inverted))
            for name, pin in self.loads.get(net, []):
                onward = None
                if name == "assign":
                    onward = (pin, inverted)
                elif pin == "SCD":
                    found.append((name, inverted))
                elif pin == "A" and BUFFERS.match(self.master(name)):
                    onward = (self.pin(name, "X"), inverted)
                elif pin == "A" and INVERTERS.match(self.master(name)):
                    onward = (self.pin(name, "Y"), inverted ^ 1)
                if onward and onward[0] and onward[0] not in seen:
                    seen.add(onward[0])
                    frontier.append(onward)
        if len(found) > 1:
            return None, 0, f"net {start} feeds {len(found)} scan inputs or outputs"
        if not found:
            return None, 0, f"net {start} reaches no scan input and not scan_out[{chain}]"
        return found[0][0], found[0][1], ""

    # Trace a clock pin to its port, counting inversions, through buffers, gates and muxes in shift mode
    def clock_edge(self, name):
        net = self.pin(name, "CLK")
        inverted = 0
        for _ in range(200):
            if net is None:
                return None, 0
            if re.fullmatch(r"[\w]+(\[\d+\])?", net) and net in PORTS:
                return net, inverted
            if net not in self.driver:
                if net in REVERSE_ASSIGNS:
                    net = REVERSE_ASSIGNS[net]
                    continue
                return None, 0
            driver, _ = self.driver[net]
            master = self.master(driver)
            if BUFFERS.match(master):
                net = self.pin(driver, "A")
            elif INVERTERS.match(master):
                net = self.pin(driver, "A")
                inverted ^= 1
            elif CLOCK_GATES.match(master):
                net = self.pin(driver, "CLK")
            elif MUXES.match(master):
                # The lane clock mux selects A1 (clk_mem) when test_mode is 1
                net = self.pin(driver, "A1")
            else:
                return f"cell {master}", inverted
        return None, 0


PORTS = set()
REVERSE_ASSIGNS = {}


# Read the port list with directions and widths
def read_ports(path):
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", open(path).read(), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


# Count the shift cycles from a bit applied at scan_in to the same bit seen at scan_out.
# A chain whose edges change along it takes one cycle less than its flop count, because a
# falling-edge flop takes its input half a cycle after the rising edge that launched it.
def shift_cycles(edges):
    time = APPLY
    for edge in edges:
        phase = RISE if edge == "rise" else FALL
        time = phase + PERIOD * ((time - phase) // PERIOD + 1)
    cycle = 0
    while cycle * PERIOD + SAMPLE <= time:
        cycle += 1
    return cycle


# Read the chain report of the flow: "scan chain N: K flops"
def read_chain_report(path):
    counts = {}
    for chain, flops in re.findall(r"^scan chain (\d+): (\d+) flops", open(path).read(), re.M):
        counts[int(chain)] = int(flops)
    return counts


def write_bench(path, top, ports, cycles, patterns_path, observed_path, resets, probes, probes_path):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "    reg clock = 1'b0;", "    reg [15:0] scan_in = 16'h0;",
             "    wire [15:0] scan_out;", f"    reg [15:0] pattern [0:{cycles - 1}];", "    integer cycle;", "    integer observed;"]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("clk_core", "clk_mem", "pclk"):
            value = "clock"
        elif name == "test_mode" or name == "scan_en":
            value = "1'b1"
        elif name in ("core_rst_n", "mem_rst_n", "presetn"):
            value = resets
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input":
            bits = 1 if not width else int(re.match(r"\[(\d+):(\d+)\]", width).group(1)) - int(re.match(r"\[(\d+):(\d+)\]", width).group(2)) + 1
            value = f"{bits}'b0"
        else:
            value = ""
        connections.append(f"        .{name}({value})")
    lines.append(f"    {top} dut (\n" + ",\n".join(connections) + "\n    );")
    lines += [
        f"    always #{PERIOD // 2} clock = ~clock;",
        "    initial begin",
        f"        $readmemb(\"{patterns_path}\", pattern);",
        f"        observed = $fopen(\"{observed_path}\", \"w\");",
        f"        #{APPLY};",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            scan_in = pattern[cycle];",
        f"            #{SAMPLE - APPLY};",
        "            $fdisplay(observed, \"%b\", scan_out);",
        f"            if (cycle % 200 == 0) $display(\"shift cycle %0d of {cycles}\", cycle);",
        f"            #{PERIOD - SAMPLE + APPLY};",
        "        end",
        "        $fclose(observed);",
        f"        observed = $fopen(\"{probes_path}\", \"w\");",
    ] + [f"        $fdisplay(observed, \"%b\", dut.{name} .Q);" for name in probes] + [
        "        $fclose(observed);",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain-report")
    parser.add_argument("--resets", default="1'b0", help="value on the three reset ports during shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--library", required=True, help="simulator option that reads {file} as a cell library")
    arguments = parser.parse_args()

    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    # Take the SRAM model of the release, the 256x64 unless it names another
    sram_master = os.environ.get("SRAM_MASTER") or "RM_IHPSG13_1P_256x64_c2_bm_bist"
    models = [f"{cells}/sg13g2_udp.v", f"{sram}/{sram_master}.v", f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    library = f"{cells}/sg13g2_stdcell.v"
    for path in [arguments.netlist, library] + models + ([arguments.chain_report] if arguments.chain_report else []):
        if not os.path.exists(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.out, exist_ok=True)

    # Trace every chain
    print(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    ports = read_ports(arguments.netlist)
    PORTS.update(name for name, (direction, _) in ports.items() if direction == "input")
    for name, (direction, width) in ports.items():
        if width:
            high, low = map(int, re.match(r"\[(\d+):(\d+)\]", width).groups())
            PORTS.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    for left, right in netlist.assigns.items():
        REVERSE_ASSIGNS[left] = right
    print(f"{netlist.top}: {len(netlist.instances)} instances")
    report = read_chain_report(arguments.chain_report) if arguments.chain_report else {}
    if arguments.chain_report and len(report) != CHAINS:
        fail(f"the chain report {arguments.chain_report} lists {len(report)} chains, not {CHAINS}")
    if not arguments.chain_report:
        print("no chain report given: chain lengths come from the netlist alone")

    failures = []
    members = {}
    expected = {}
    polarity = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops, edges, roots = [], [], set()
        inverted = 0
        complete = False
        while True:
            load, flip, problem = netlist.next_scan_load(net, chain)
            inverted ^= flip
            if load is None:
                failures.append(f"chain {chain} breaks after {len(flops)} flops: {problem}")
                break
            if load == "port":
                complete = True
                break
            if load in flops:
                failures.append(f"chain {chain} loops at {load}")
                break
            flops.append(load)
            root, clock_inverted = netlist.clock_edge(load)
            if root not in ("clk_core", "clk_mem", "pclk"):
                failures.append(f"chain {chain}: {load} is clocked from {root} in shift mode")
            roots.add(root)
            edges.append("fall" if clock_inverted else "rise")
            net = netlist.pin(load, "Q") or netlist.pin(load, "Q_N")
            if netlist.pin(load, "Q") is None:
                inverted ^= 1
        members[chain] = flops
        falling = edges.count("fall")
        expected[chain] = shift_cycles(edges) if complete and flops else None
        polarity[chain] = inverted
        listed = report.get(chain)
        length = f"out after {expected[chain]} shift cycles" if expected[chain] else "length unknown"
        print(f"chain {chain}: {len(flops)} flops ({falling} on the falling edge), shift clocks {' '.join(sorted(str(root) for root in roots))}, "
              f"{length}" + (f", flow report {listed} flops" if listed is not None else ""))
        if complete and listed is not None and listed != len(flops):
            failures.append(f"chain {chain} has {len(flops)} flops in the netlist, the flow reports {listed}")
        if not flops:
            failures.append(f"chain {chain} holds no flop")

    # Write the patterns: pseudo-random bits on every chain in every cycle
    longest = max((value for value in expected.values() if value), default=0)
    longest = max([longest] + list(report.values()))
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    patterns = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    patterns_path = os.path.join(arguments.out, "patterns.txt")
    with open(patterns_path, "w") as stream:
        for row in patterns:
            stream.write("".join(str(row[chain]) for chain in reversed(range(CHAINS))) + "\n")

    # Build and run the bench on the kit's cell models
    observed_path = os.path.join(arguments.out, "observed.txt")
    bench = os.path.join(arguments.out, "scan_shift_tb.v")
    probes = [name if name.startswith("\\") else name for chain in range(CHAINS) for name in members[chain]]
    probes_path = os.path.join(arguments.out, "probes.txt")
    write_bench(bench, netlist.top, ports, cycles, os.path.abspath(patterns_path), os.path.abspath(observed_path), arguments.resets,
                [name + " " if name.startswith("\\") else name for name in probes], os.path.abspath(probes_path))
    print(f"simulating the netlist with the kit's cell models, {cycles} shift cycles")
    if os.path.exists(observed_path):
        os.remove(observed_path)
    files = " ".join(shlex.quote(path) for path in [bench, arguments.netlist] + models) + " " + arguments.library.format(file=shlex.quote(library))
    command = arguments.simulate.format(top="scan_shift_tb", files=files)
    run = subprocess.run(command, shell=True, capture_output=True, text=True)
    open(os.path.join(arguments.out, "simulate.log"), "w").write(command + "\n" + run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("shift cycle"):
            print(line)
    if run.returncode or not os.path.exists(observed_path):
        fail(f"the simulation did not finish (exit {run.returncode}), see {arguments.out}/simulate.log")
    observed = [line.strip() for line in open(observed_path) if line.strip()]
    if len(observed) != cycles:
        fail(f"the simulation wrote {len(observed)} of {cycles} cycles")

    # Read the flops' final state, to tell where an unknown enters a chain
    final = [line.strip() for line in open(probes_path)] if os.path.exists(probes_path) else []
    state = dict(zip(probes, final)) if len(final) == len(probes) else {}

    # Compare each chain's output with its input, delayed by the chain's length
    for chain in range(CHAINS):
        latency = expected[chain]
        stream = [row[CHAINS - 1 - chain] for row in observed]
        if latency is None:
            # Look for any delay that carries the pattern through a chain whose trace broke
            for delay in range(cycles - EXTRA_CYCLES // 2):
                if all(stream[cycle] in "01" and int(stream[cycle]) == patterns[cycle - delay][chain] ^ polarity[chain] for cycle in range(delay, cycles)):
                    failures.append(f"chain {chain}: the pattern comes out after {delay} shift cycles, but the chain could not be traced")
                    break
            else:
                failures.append(f"chain {chain}: no delay carries the pattern to scan_out[{chain}], bits wrong at every length")
            continue
        wrong = [cycle for cycle in range(latency, cycles)
                 if stream[cycle] not in "01" or int(stream[cycle]) != patterns[cycle - latency][chain] ^ polarity[chain]]
        if wrong:
            unknown = sum(stream[cycle] not in "01" for cycle in wrong)
            failures.append(f"chain {chain}: {len(wrong)} of {cycles - latency} bits wrong ({unknown} unknown), first at shift cycle {wrong[0]}")
            first = next((index for index, name in enumerate(members[chain]) if state.get(name, "0") not in "01"), None)
            if first is not None:
                name = members[chain][first]
                failures.append(f"chain {chain}: flop {first} of {len(members[chain])}, {name}, is unknown at the end, clocked by {netlist.pin(name, 'CLK')}")
        else:
            print(f"chain {chain}: {cycles - latency} bits out after {latency} shift cycles, all correct")

    for message in failures:
        print(f"FAIL {message}")
    summary = f"{CHAINS} chains, {sum(1 for chain in range(CHAINS) if expected[chain])} traced to their scan output, longest {longest} shift cycles"
    if failures:
        print(f"FAIL scan shift: {len(failures)} faults; {summary}")
        sys.exit(1)
    print(f"PASS scan shift: {summary}, every pattern bit out after exactly its chain's length")


if __name__ == "__main__":
    main()

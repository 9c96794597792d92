#!/usr/bin/env python3
"""RTL simulation of an own bench"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench")
    parser.add_argument("--name", required=True, help="check name on the verdict line")
    parser.add_argument("--top", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY, a bad input in place of an RTL file")
    parser.add_argument("--support", action="append", default=[], help="bench file compiled ahead of the bench")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--library", required=True, help="simulator option that reads {file} as a cell library")
    parser.add_argument("--progress", default=r"^(reset|start|checking|unknown|read|beat|latency|warmup|init|note|traffic)")
    arguments = parser.parse_args()

    def fail(message):
        print(f"FAIL {arguments.name}: {message}")
        sys.exit(1)

    # Collect the RTL, the bench and the kit models
    if not os.path.exists(arguments.design):
        fail(f"no {arguments.design}")
    design = json.load(open(arguments.design))
    files = list(design["files"])
    for replacement in arguments.replace:
        original, copy = replacement.split("=", 1)
        if original not in files:
            fail(f"{original} is not a design file")
        files[files.index(original)] = copy
        print(f"bad input: {copy} in place of {original}")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    # Take the SRAM model of the release, the 256x64 unless it names another
    sram = os.environ.get("SRAM_MASTER") or "RM_IHPSG13_1P_256x64_c2_bm_bist"
    models = [f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{kit}/sg13g2_sram/verilog/{sram}.v",
              f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    library = f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    missing = [path for path in arguments.support + files + [arguments.bench, library] + models if not os.path.exists(path)]
    if missing:
        fail(f"missing input {', '.join(missing)}")

    # Compile and run in one step
    sources = " ".join(shlex.quote(path) for path in arguments.support + [arguments.bench] + files + models)
    sources += " " + arguments.library.format(file=shlex.quote(library))
    sources += "".join(" " + shlex.quote("+" + plusarg) for plusarg in arguments.plusarg)
    command = arguments.simulate.format(top=arguments.top, files=sources)
    print(f"simulating {arguments.top} on the RTL of {design['top']}")
    os.makedirs(os.path.dirname(arguments.log) or ".", exist_ok=True)
    with open(arguments.log, "w") as log:
        log.write(command + "\n")
        log.flush()
        run = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        verdict = None
        for line in run.stdout:
            log.write(line)
            if re.match(arguments.progress, line):
                print(line.rstrip())
            if re.match(rf"^(PASS|FAIL) {re.escape(arguments.name)}", line):
                verdict = line.rstrip()
        status = run.wait()

    # Take the bench's verdict, and fail where it gave none
    if verdict:
        print(verdict)
    if status != 0 or not verdict or verdict.startswith("FAIL"):
        if not verdict:
            print(f"FAIL {arguments.name}: the simulation ended with exit {status} and no verdict, see {arguments.log}")
        sys.exit(1)


if __name__ == "__main__":
    main()

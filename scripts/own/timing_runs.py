#!/usr/bin/env python3
"""Timing sessions by mode and corner"""

import argparse
import os
import re
import subprocess
import sys

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


# Worst of each measure by clock, lanes taken together
def summarize(figures):
    worst = {}
    for figure in figures:
        words = figure.split()
        subject = re.sub(r"\d+$", "", words[2])
        for measure, value in zip(words[3::2], words[4::2]):
            key = f"{subject} {measure}"
            if measure.endswith("_low"):
                worst[key] = min(worst.get(key, float("inf")), float(value))
            else:
                worst[key] = max(worst.get(key, float("-inf")), float(value))
    return ", ".join(f"{key} {value:.3f} ns" for key, value in worst.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("script")
    parser.add_argument("--name", required=True, help="check name on the verdict line")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="command that runs a layout script")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast typical")
    parser.add_argument("--signoff-parasitics", default="", help="folder of the sign-off command's SPEF files")
    parser.add_argument("--extract", default="scripts/own/extract.tcl")
    arguments = parser.parse_args()

    def fail(message):
        print(f"FAIL {arguments.name}: {message}")
        sys.exit(1)

    for path in (arguments.script, arguments.layout):
        if not os.path.exists(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.out, exist_ok=True)

    # Take the sign-off parasitics of a corner where they are newer than the layout, else extract once
    own_spef = os.path.join(arguments.out, "nominal.spef")
    if os.path.exists(own_spef):
        os.remove(own_spef)

    def parasitics(corner):
        signoff = os.path.join(arguments.signoff_parasitics, f"{SIGNOFF_CORNERS[corner]}.spef") if arguments.signoff_parasitics else ""
        if signoff and os.path.exists(signoff) and os.path.getmtime(signoff) >= os.path.getmtime(arguments.layout):
            return signoff
        return own_spef

    # Extract in a session of its own, as the sign-off command does, when a corner needs it
    if any(parasitics(corner) == own_spef for corner in arguments.corners.split()):
        print(f"extracting the parasitics of {arguments.layout}")
        log_path = os.path.join(arguments.out, "extract.log")
        environment = dict(os.environ, OWN_LAYOUT=arguments.layout, OWN_SPEF=own_spef)
        with open(log_path, "w") as log:
            status = subprocess.run(f"{arguments.run} {arguments.extract}", shell=True, env=environment,
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        if status or not os.path.exists(own_spef):
            fail(f"extraction failed (exit {status}), see {log_path}")

    if any(parasitics(corner) == own_spef for corner in arguments.corners.split()):
        print("note: parasitics extracted at nominal RC serve every such corner, since no newer sign-off SPEF was found")

    faults, figures = [], []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            log_path = os.path.join(arguments.out, f"{mode}_{corner}.log")
            environment = dict(os.environ, OWN_MODE=mode, OWN_CORNER=corner, OWN_LAYOUT=arguments.layout, OWN_SPEF=parasitics(corner))
            print(f"timing {mode} at {corner}")
            with open(log_path, "w") as log:
                status = subprocess.run(f"{arguments.run} {arguments.script}", shell=True, env=environment,
                                        stdout=log, stderr=subprocess.STDOUT).returncode
            text = open(log_path).read()
            for line in text.splitlines():
                if re.match(r"^(clock|lane|window|slew|parasitics|note|FAIL|  )", line):
                    print(f"  {line}")
                if line.startswith("FAIL"):
                    faults.append(line)
                if line.startswith("figure "):
                    figures.append(line.split(maxsplit=1)[1])
            errors = re.findall(r"^(?:Error|\[ERROR[^\]]*\]).*$", text, re.M)
            if status or errors:
                faults.append(f"FAIL {mode} {corner}: the session ended with exit {status}: {errors[0] if errors else 'see ' + log_path}")

    open(os.path.join(arguments.out, "figures.txt"), "w").write("\n".join(figures) + "\n")
    summary = summarize(figures) or f"{len(figures)} figures"
    summary += f" over modes {arguments.modes} and corners {arguments.corners}"
    if faults:
        for line in faults:
            if line not in faults[:faults.index(line)]:
                print(line)
        print(f"FAIL {arguments.name}: {len(faults)} faults; {summary}")
        sys.exit(1)
    print(f"PASS {arguments.name}: {summary}")


if __name__ == "__main__":
    main()

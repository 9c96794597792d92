#!/usr/bin/env python3
"""Abstract with one pin moved by a track, a larger outline or a statement the comparison does not know"""

import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--move-pin", metavar="PIN")
fault.add_argument("--grow-size", metavar="MICRONS", type=Decimal)
fault.add_argument("--unknown-statement", metavar="PIN")
parser.add_argument("--tech-lef", help="kit's technology LEF, for the pitch of the moved pin's layer")
arguments = parser.parse_args()

text = open(arguments.source).read()


def pin_span(name):
    start = text.find(f"  PIN {name}\n")
    if start < 0:
        sys.exit(f"no pin {name} in {arguments.source}")
    return start, text.find(f"  END {name}\n", start)


def layer_track(path, layer):
    section = re.search(rf"^LAYER {re.escape(layer)}\s*\n(.*?)^END {re.escape(layer)}", open(path).read(), re.M | re.S)
    if not section:
        sys.exit(f"no layer {layer} in {path}")
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", section.group(1), re.M).group(1)
    pitch = Decimal(re.search(r"^\s*PITCH\s+([\d.]+)", section.group(1), re.M).group(1))
    return direction, pitch


# Move every shape of one pin to the next track of its layer
if arguments.move_pin:
    if not arguments.tech_lef:
        sys.exit("--move-pin needs --tech-lef")
    start, end = pin_span(arguments.move_pin)
    block = text[start:end]
    layers = set(re.findall(r"LAYER (\S+) ;", block.split("PORT", 1)[-1]))
    if len(layers) != 1:
        sys.exit(f"pin {arguments.move_pin} is on layers {' '.join(sorted(layers)) or 'none'}, one expected")
    layer = layers.pop()
    direction, pitch = layer_track(arguments.tech_lef, layer)
    shift_x, shift_y = (Decimal(0), pitch) if direction == "HORIZONTAL" else (pitch, Decimal(0))

    def move(match):
        x0, y0, x1, y1 = (Decimal(value) for value in match.group(1).split())
        return f"RECT  {x0 + shift_x} {y0 + shift_y} {x1 + shift_x} {y1 + shift_y} ;"

    moved, count = re.subn(r"RECT\s+([-\d. ]+?)\s*;", move, block)
    if not count:
        sys.exit(f"pin {arguments.move_pin} has no shapes")
    text = text[:start] + moved + text[end:]
    print(f"{arguments.target}: {count} shapes of {arguments.move_pin} moved by {shift_x} {shift_y} um, one {layer} pitch")

# Widen and heighten the outline
if arguments.grow_size is not None:
    match = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
    if not match:
        sys.exit(f"no SIZE in {arguments.source}")
    width, height = (Decimal(value) + arguments.grow_size for value in match.groups())
    text = text[:match.start()] + f"  SIZE {width} BY {height} ;" + text[match.end():]
    print(f"{arguments.target}: SIZE {match.group(1)} BY {match.group(2)} changed to {width} BY {height}")

# Give one pin a statement that the comparison does not read
if arguments.unknown_statement:
    start, end = pin_span(arguments.unknown_statement)
    use = text.find("    USE ", start, end)
    if use < 0:
        sys.exit(f"pin {arguments.unknown_statement} has no USE")
    text = text[:use] + "    TAPERRULE wide_taper ;\n" + text[use:]
    print(f"{arguments.target}: TAPERRULE added to pin {arguments.unknown_statement}")

open(arguments.target, "w").write(text)

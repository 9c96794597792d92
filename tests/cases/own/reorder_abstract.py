#!/usr/bin/env python3
"""Abstract with two pins swapped, one pin on the opposite edge, or a scaled outline"""

import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--swap-pins", nargs=2, metavar="PIN")
fault.add_argument("--flip-pin", metavar="PIN")
fault.add_argument("--scale", metavar="FACTOR", type=Decimal)
arguments = parser.parse_args()

text = open(arguments.source).read()
RECT = re.compile(r"RECT\s+([-\d. ]+?)\s*;")


def pin_span(name):
    start = text.find(f"  PIN {name}\n")
    if start < 0:
        sys.exit(f"no pin {name} in {arguments.source}")
    return start, text.find(f"  END {name}\n", start)


def ports(name):
    start, end = pin_span(name)
    first = text.find("    PORT", start, end)
    if first < 0:
        sys.exit(f"pin {name} has no PORT")
    return first, end


def size():
    match = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
    if not match:
        sys.exit(f"no SIZE in {arguments.source}")
    return match, Decimal(match.group(1)), Decimal(match.group(2))


# Exchange the port shapes of two pins, which keeps every position taken but swaps their order
if arguments.swap_pins:
    first, second = arguments.swap_pins
    spans = sorted([ports(first) + (first,), ports(second) + (second,)])
    (start_a, end_a, name_a), (start_b, end_b, name_b) = spans
    block_a, block_b = text[start_a:end_a], text[start_b:end_b]
    text = text[:start_a] + block_b + text[end_a:start_b] + block_a + text[end_b:]
    print(f"{arguments.target}: shapes of {name_a} and {name_b} exchanged")

# Mirror one pin's shapes about the middle of the outline, onto the opposite edge
if arguments.flip_pin:
    _, width, height = size()
    start, end = ports(arguments.flip_pin)
    block = text[start:end]
    values = [Decimal(value) for match in RECT.finditer(block) for value in match.group(1).split()]
    if not values:
        sys.exit(f"pin {arguments.flip_pin} has no shapes")
    horizontal_edge = min(values[1::2]) <= 0 or max(values[1::2]) >= height

    def flip(match):
        x0, y0, x1, y1 = (Decimal(value) for value in match.group(1).split())
        if horizontal_edge:
            y0, y1 = height - y1, height - y0
        else:
            x0, x1 = width - x1, width - x0
        return f"RECT  {x0} {y0} {x1} {y1} ;"

    text = text[:start] + RECT.sub(flip, block) + text[end:]
    print(f"{arguments.target}: pin {arguments.flip_pin} mirrored onto the opposite edge")

# Scale the outline and every shape, which keeps each pin on its edge and in its order
if arguments.scale is not None:
    match, width, height = size()
    factor = arguments.scale
    text = text[:match.start()] + f"  SIZE {width * factor} BY {height * factor} ;" + text[match.end():]
    text = RECT.sub(lambda found: "RECT  " + " ".join(str(Decimal(value) * factor) for value in found.group(1).split()) + " ;", text)
    print(f"{arguments.target}: outline and shapes scaled by {factor}")

open(arguments.target, "w").write(text)

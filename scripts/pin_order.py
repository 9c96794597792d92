#!/usr/bin/env python3
"""Pin order and supply straps of the abstract"""

import argparse
import hashlib
import re
import sys

# Pins of DRAM lane i: data bits 8i to 8i+7 and the lane's own strobe, mask and enables
LANE_DATA = re.compile(r"dram_dq_(?:out|in)\[(\d+)\]$")
LANE_OWN = re.compile(r"dram_(?:dm_out|dqs_wr|dqs_rd|dq_oe|dqs_oe)\[(\d+)\]$")
BUS_BIT = re.compile(r"(.+)\[(\d+)\]$")

EDGES = {
    "top": "Top edge, left to right",
    "bottom": "Bottom edge, left to right",
    "left": "Left edge, bottom to top",
    "right": "Right edge, bottom to top",
}
TOLERANCE = 0.001


def fail(message):
    print(f"FAIL pin order: {message}")
    sys.exit(1)


def statement(tokens, index):
    """Index just past the ';' that ends the statement at index."""
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


def parse_port(tokens, index, shapes):
    layer = None
    while index < len(tokens) and tokens[index] != "END":
        word = tokens[index]
        if word == "LAYER":
            layer = tokens[index + 1]
        elif word in ("RECT", "POLYGON"):
            end = statement(tokens, index)
            values = [token for token in tokens[index + 1:end - 1] if token != "ITERATE"]
            if values and values[0] == "MASK":
                values = values[2:]
            numbers = [float(value) for value in values]
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            index = end
            continue
        index = statement(tokens, index)
    return index + 1


def parse_pin(tokens, index, name):
    pin = {"name": name, "use": "SIGNAL", "shapes": []}
    while index + 1 < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1] == name:
            return pin, index + 2
        if word == "PORT":
            index = parse_port(tokens, index + 1, pin["shapes"])
            continue
        if word == "USE":
            pin["use"] = tokens[index + 1]
        index = statement(tokens, index)
    fail(f"pin {name} has no END")


def parse_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the abstract {path}: {error.strerror}")
    tokens = re.sub(r"#[^\n]*", "", text).split()
    try:
        macro = parse_macro(tokens)
    except (ValueError, IndexError):
        fail(f"cannot parse the abstract {path}")
    if macro["name"] is None:
        fail(f"no MACRO in {path}")
    if macro["size"] is None:
        fail(f"macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        fail(f"macro {macro['name']} in {path} has no PIN")
    for pin in macro["pins"]:
        if not pin["shapes"]:
            fail(f"pin {pin['name']} has no shape")
    return macro


def parse_macro(tokens):
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "pins": []}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO" and macro["name"] is None:
            macro["name"] = tokens[index + 1]
            index += 2
        elif macro["name"] is None:
            index += 1
        elif word == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index = statement(tokens, index)
        elif word == "ORIGIN":
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
            index = statement(tokens, index)
        elif word == "PIN":
            pin, index = parse_pin(tokens, index + 2, tokens[index + 1])
            macro["pins"].append(pin)
        elif word == "OBS":
            index += 1
            while index < len(tokens) and tokens[index] != "END":
                index = statement(tokens, index)
            index += 1
        elif word == "END" and tokens[index + 1:index + 2] == [macro["name"]]:
            break
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
            index = statement(tokens, index)
        else:
            index += 1
    return macro


def place_pin(pin, width, height):
    """Edge, position of the centre along it, and layer of a signal pin."""
    layers = sorted({shape[0] for shape in pin["shapes"]})
    x0 = min(shape[1] for shape in pin["shapes"])
    y0 = min(shape[2] for shape in pin["shapes"])
    x1 = max(shape[3] for shape in pin["shapes"])
    y1 = max(shape[4] for shape in pin["shapes"])
    touching = []
    if abs(x0) < TOLERANCE:
        touching.append((x1 - x0, "left", (y0 + y1) / 2))
    if abs(x1 - width) < TOLERANCE:
        touching.append((x1 - x0, "right", (y0 + y1) / 2))
    if abs(y0) < TOLERANCE:
        touching.append((y1 - y0, "bottom", (x0 + x1) / 2))
    if abs(y1 - height) < TOLERANCE:
        touching.append((y1 - y0, "top", (x0 + x1) / 2))
    if not touching:
        fail(f"pin {pin['name']} does not reach the outline")

    # A corner pin belongs to the edge that it reaches deepest from
    _, edge, position = max(touching)
    return edge, position, "/".join(layers)


def group_key(name):
    match = LANE_DATA.match(name)
    if match:
        return f"lane {int(match.group(1)) // 8}"
    match = LANE_OWN.match(name)
    if match:
        return f"lane {match.group(1)}"
    match = BUS_BIT.match(name)
    if match:
        return match.group(1)
    return ""


def bit(name):
    match = BUS_BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def run_length(names, start, width):
    """Pins from start that step through width buses bit by bit, all on the same bit at a time."""
    first = [bit(name) for name in names[start:start + width]]
    if len(first) < width or any(index is None for _, index in first):
        return 0
    bases = [base for base, _ in first]
    if len(set(bases)) != width or len({index for _, index in first}) != 1:
        return 0
    if start + 2 * width > len(names):
        return 0
    following = bit(names[start + width])[1]
    step = 0 if following is None else following - first[0][1]
    if step not in (1, -1):
        return 0
    length = 0
    while start + length < len(names):
        base, index = bit(names[start + length])
        cycle, column = divmod(length, width)
        if base != bases[column] or index != first[0][1] + cycle * step:
            break
        length += 1
    return length - length % width


def describe(names):
    """Pins in order, with runs of a bus and interleaved buses written as ranges."""
    parts = []
    start = 0
    while start < len(names):
        taken = False
        for width in (2, 1):
            length = run_length(names, start, width)
            if length >= 2 * width:
                runs = names[start:start + length]
                ranges = []
                for column in range(width):
                    base, high = bit(runs[column])
                    low = bit(runs[length - width + column])[1]
                    ranges.append(f"``{base}[{high}:{low}]``")
                if width == 1:
                    parts.append(ranges[0])
                else:
                    order = ", ".join(f"``{name}``" for name in runs[:2 * width])
                    parts.append(f"{' interleaved with '.join(ranges)} ({order}, ...)")
                start += length
                taken = True
                break
        if not taken:
            parts.append(f"``{names[start]}``")
            start += 1
    return ", ".join(parts)


def number(value):
    return f"{value:.2f}"


def spacing(positions):
    steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
    if not steps:
        return ""
    if max(steps) - min(steps) < 0.01:
        return number(steps[0])
    return f"{number(min(steps))} to {number(max(steps))}"


def edge_groups(pins):
    """Runs of consecutive pins of one lane, one bus or loose single pins."""
    steps = [b[1] - a[1] for a, b in zip(pins, pins[1:])]
    pitch = min(steps) if steps else 0.0
    groups = []
    for pin in pins:
        key = group_key(pin[0])
        if groups:
            last = groups[-1]
            close = pin[1] - last["pins"][-1][1] <= 3 * pitch + TOLERANCE
            if key == last["key"] and (key or close):
                last["pins"].append(pin)
                continue
        groups.append({"key": key, "pins": [pin]})
    return groups


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.extend((("   * - " if column == 0 else "     - ") + text).rstrip() for column, text in enumerate(row))
    return lines + [""]


def strap_rows(net, shapes):
    """Straps of one supply pin, as series of equal width, extent and spacing."""
    straps = {}
    for layer, x0, y0, x1, y1 in shapes:
        vertical = y1 - y0 >= x1 - x0
        width = round(x1 - x0 if vertical else y1 - y0, 3)
        centre = round((x0 + x1) / 2 if vertical else (y0 + y1) / 2, 3)
        extent = (y0, y1) if vertical else (x0, x1)
        straps.setdefault((layer, vertical, width, centre), []).append(extent)
    series = {}
    for (layer, vertical, width, centre), extents in straps.items():
        key = (layer, vertical, width, tuple(sorted(extents)))
        series.setdefault(key, []).append(centre)
    rows = []
    for (layer, vertical, width, extents), centres in sorted(series.items(), key=lambda item: (item[0][0], -len(item[1]))):
        centres.sort()
        axis = "x" if vertical else "y"
        if len(centres) == 1:
            place = f"{axis} = {number(centres[0])}"
        else:
            place = f"{axis} = {number(centres[0])} to {number(centres[-1])}"
        reach = " and ".join(f"{number(low)} to {number(high)}" for low, high in extents)
        rows.append([f"``{net}``", layer, "vertical" if vertical else "horizontal", str(len(centres)), place,
                     spacing(centres), number(width), reach])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("output")
    parser.add_argument("--note", action="append", default=[], help="further line of the opening comment")
    arguments = parser.parse_args()

    print(f"pin order: reading {arguments.abstract}")
    macro = parse_lef(arguments.abstract)
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    for pin in macro["pins"]:
        pin["shapes"] = [(layer, x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y)
                         for layer, x0, y0, x1, y1 in pin["shapes"]]

    # Sort the signal pins onto their edges
    edges = {edge: [] for edge in EDGES}
    supplies = []
    for pin in macro["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        edge, position, layer = place_pin(pin, width, height)
        edges[edge].append((pin["name"], position, layer))
    if not supplies:
        fail(f"macro {macro['name']} has no supply pin")
    signal_count = sum(len(pins) for pins in edges.values())

    digest = hashlib.sha256(open(arguments.abstract, "rb").read()).hexdigest()
    lines = [f".. Generated by scripts/pin_order.py from {arguments.abstract}, sha256 {digest}."]
    lines.extend(f"   {note}" for note in arguments.note)
    lines.extend(["", f"The abstract of ``{macro['name']}`` is {number(width)} x {number(height)} um, with "
                  f"{signal_count} signal pins: "
                  + ", ".join(f"{len(edges[edge])} on the {edge} edge" for edge in EDGES) + ". "
                  "A range such as ``[7:0]`` lists the bits in the order placed, bit 7 first.", ""])

    # One table per edge, one row per group
    header = ["pins in order", "count", "layer", "first (um)", "last (um)", "pitch (um)"]
    for edge, title in EDGES.items():
        pins = sorted(edges[edge], key=lambda pin: pin[1])
        if not pins:
            continue
        rows = []
        for group in edge_groups(pins):
            names = [pin[0] for pin in group["pins"]]
            positions = [pin[1] for pin in group["pins"]]
            layers = "/".join(sorted({pin[2] for pin in group["pins"]}))
            label = f"{group['key']}: " if group["key"].startswith("lane ") else ""
            rows.append([label + describe(names), str(len(names)), layers, number(positions[0]),
                         number(positions[-1]), spacing(positions)])
        lines.extend(table(f"{title}, pin centres along the edge", header, rows))
        print(f"pin order: {edge} edge, {len(pins)} pins in {len(rows)} groups")

    # Supply straps
    rows = []
    for pin in supplies:
        rows.extend(strap_rows(pin["name"], pin["shapes"]))
    lines.extend(table("Supply pins, strap centres", ["net", "layer", "direction", "straps", "centre (um)", "pitch (um)",
                                                      "width (um)", "extent (um)"], rows))
    print(f"pin order: {len(supplies)} supply pins in {len(rows)} strap series")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"pin order written to {arguments.output}")


if __name__ == "__main__":
    main()

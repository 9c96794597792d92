#!/usr/bin/env python3
"""Abstract of the block against a released abstract"""

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

ANTENNA_KEYWORDS = {
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
    "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
}
HEADER_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_KEYWORDS = ["CLASS", "FOREIGN", "ORIGIN", "SIZE", "SITE", "SYMMETRY"]


class ParseError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as source:
            for number, line in enumerate(source, 1):
                for word in line.split():
                    if word.startswith("#"):
                        break
                    self.items.append((word, number))
        self.position = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0
        raise ParseError(f"{self.path} line {line}: {message}")

    def next(self, context):
        if self.position >= len(self.items):
            self.fail(f"file ends inside {context}")
        word, line = self.items[self.position]
        self.position += 1
        return word, line

    def statement(self, keyword, line, context):
        words = []
        while True:
            word, _ = self.next(f"{keyword} of {context}")
            if word == ";":
                return words
            if word.endswith(";"):
                self.fail(f"{keyword} of {context}: semicolon without a space before it", line)
            words.append(word)

    def done(self):
        return self.position >= len(self.items)


def numbers(words, tokens, line, what):
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        tokens.fail(f"{what}: not a number in {' '.join(words)}", line)


def read_shape(tokens, keyword, line, context):
    words = tokens.statement(keyword, line, context)
    mask = None
    if words[:1] == ["MASK"]:
        if len(words) < 2:
            tokens.fail(f"{keyword} of {context}: MASK without a number", line)
        mask = words[1]
        words = words[2:]
    if keyword == "RECT" and len(words) != 4:
        tokens.fail(f"RECT of {context} has {len(words)} values, 4 expected", line)
    if keyword == "POLYGON" and (len(words) < 6 or len(words) % 2):
        tokens.fail(f"POLYGON of {context} has {len(words)} values, an even number of at least 6 expected", line)
    values = numbers(words, tokens, line, f"{keyword} of {context}")
    return (keyword, mask, values, " ".join(words))


def read_geometry(tokens, context, allow_class):
    """Read LAYER and shape statements up to END, as a list of (layer, shape)"""
    shapes = []
    port_class = None
    layer = None
    while True:
        word, line = tokens.next(context)
        if word == "END":
            return shapes, port_class
        if word == "LAYER":
            words = tokens.statement(word, line, context)
            if len(words) != 1:
                tokens.fail(f"LAYER of {context} with {' '.join(words[1:])} is not handled", line)
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail(f"{word} of {context} before any LAYER", line)
            shapes.append((layer,) + read_shape(tokens, word, line, context))
        elif word == "CLASS" and allow_class:
            port_class = " ".join(tokens.statement(word, line, context))
        else:
            tokens.fail(f"statement {word} in {context} is not handled")


def close_block(tokens, name, context):
    """Read the name after END and fail unless it closes the block that is open"""
    end_name, end_line = tokens.next(context)
    if end_name != name:
        tokens.fail(f"{context} closed by END {end_name}", end_line)


def read_pin(tokens, name, line):
    context = f"PIN {name}"
    pin = {"line": line, "DIRECTION": None, "USE": None, "SHAPE": None, "ports": [], "antenna": 0}
    while True:
        word, line = tokens.next(context)
        if word == "END":
            close_block(tokens, name, context)
            return pin
        if word in ("DIRECTION", "USE", "SHAPE"):
            if pin[word] is not None:
                tokens.fail(f"{context} has a second {word}", line)
            pin[word] = " ".join(tokens.statement(word, line, context))
        elif word in ANTENNA_KEYWORDS:
            tokens.statement(word, line, context)
            pin["antenna"] += 1
        elif word == "PORT":
            shapes, port_class = read_geometry(tokens, f"PORT of {context}", True)
            if not shapes:
                tokens.fail(f"a PORT of {context} has no shapes", line)
            pin["ports"].append((port_class, shapes))
        else:
            tokens.fail(f"statement {word} in {context} is not handled")


def read_macro(tokens, name):
    macro = {"name": name, "pins": {}, "obstructions": [], "values": {}}
    context = f"MACRO {name}"
    while True:
        word, line = tokens.next(context)
        if word == "END":
            close_block(tokens, name, context)
            return macro
        if word in MACRO_KEYWORDS:
            if word in macro:
                tokens.fail(f"{context} has a second {word}", line)
            words = tokens.statement(word, line, context)
            if word == "ORIGIN" and len(words) != 2:
                tokens.fail(f"ORIGIN of {context} has {len(words)} values, 2 expected", line)
            if word == "SIZE" and (len(words) != 3 or words[1] != "BY"):
                tokens.fail(f"SIZE of {context} is not in the form width BY height", line)
            macro[word] = words
            if word == "ORIGIN":
                macro["values"][word] = numbers(words, tokens, line, "ORIGIN")
            elif word == "SIZE":
                macro["values"][word] = numbers(words[0::2], tokens, line, "SIZE")
            else:
                macro["values"][word] = tuple(words)
        elif word == "PIN":
            pin_name, _ = tokens.next(context)
            if pin_name in macro["pins"]:
                tokens.fail(f"pin {pin_name} is defined twice", line)
            macro["pins"][pin_name] = read_pin(tokens, pin_name, line)
        elif word == "OBS":
            shapes, _ = read_geometry(tokens, f"OBS of {context}", False)
            macro["obstructions"].extend(shapes)
        else:
            tokens.fail(f"statement {word} in {context} is not handled")


def read_abstract(path, macro_name):
    tokens = Tokens(path)
    units = None
    macros = {}
    closed = False
    while not tokens.done():
        word, line = tokens.next("the library")
        if closed:
            tokens.fail(f"{word} after END LIBRARY", line)
        if word in HEADER_KEYWORDS:
            tokens.statement(word, line, "the library")
        elif word == "UNITS":
            while True:
                unit, unit_line = tokens.next("UNITS")
                if unit == "END":
                    if tokens.next("UNITS")[0] != "UNITS":
                        tokens.fail("UNITS not closed by END UNITS", unit_line)
                    break
                words = tokens.statement(unit, unit_line, "UNITS")
                if unit != "DATABASE" or len(words) != 2 or words[0] != "MICRONS":
                    tokens.fail(f"statement {unit} in UNITS is not handled", unit_line)
                units = words[1]
        elif word == "MACRO":
            name, _ = tokens.next("MACRO")
            if name in macros:
                tokens.fail(f"macro {name} is defined twice", line)
            macros[name] = read_macro(tokens, name)
        elif word == "END":
            if tokens.next("END")[0] != "LIBRARY":
                tokens.fail("END outside a macro that does not close the library", line)
            closed = True
        else:
            tokens.fail(f"statement {word} in the library is not handled", line)
    if not closed:
        raise ParseError(f"{path}: no END LIBRARY, the file may be cut short")
    if macro_name not in macros:
        raise ParseError(f"{path}: no macro {macro_name}, macros: {' '.join(sorted(macros)) or 'none'}")
    macro = macros[macro_name]
    macro["units"] = units
    if "SIZE" not in macro:
        raise ParseError(f"{path}: macro {macro_name} has no SIZE")
    if not macro["pins"]:
        raise ParseError(f"{path}: macro {macro_name} has no pins")
    return macro


def shape_key(shape):
    layer, keyword, mask, values, _ = shape
    return (layer, keyword, mask, values)


def shape_text(shape):
    layer, keyword, mask, _, written = shape
    return f"{layer} {keyword}{f' MASK {mask}' if mask else ''} {written}"


def compare_pin(name, current, reference, differences):
    for field in ("DIRECTION", "USE", "SHAPE"):
        if current[field] != reference[field]:
            before, now = (pin[field] or "absent" for pin in (reference, current))
            differences.append(f"pin {name}: {field} {before} in the reference, {now} now")

    current_shapes = [shape for _, shapes in current["ports"] for shape in shapes]
    reference_shapes = [shape for _, shapes in reference["ports"] for shape in shapes]
    current_layers = sorted({shape[0] for shape in current_shapes})
    reference_layers = sorted({shape[0] for shape in reference_shapes})
    if current_layers != reference_layers:
        differences.append(f"pin {name}: layers {' '.join(reference_layers)} in the reference, {' '.join(current_layers)} now")

    # Compare the shapes as a multiset, since their order within a pin carries no meaning
    current_count = Counter(shape_key(shape) for shape in current_shapes)
    reference_count = Counter(shape_key(shape) for shape in reference_shapes)
    written = {shape_key(shape): shape_text(shape) for shape in current_shapes + reference_shapes}
    for key in sorted(reference_count - current_count, key=str):
        differences.append(f"pin {name}: shape missing now: {written[key]}")
    for key in sorted(current_count - reference_count, key=str):
        differences.append(f"pin {name}: shape added: {written[key]}")

    # Same shapes in other ports changes which shapes the top must join
    if current_count == reference_count:
        def grouping(pin):
            return sorted((str(port_class), sorted(map(str, map(shape_key, shapes)))) for port_class, shapes in pin["ports"])
        if grouping(current) != grouping(reference):
            differences.append(f"pin {name}: the same shapes in {len(current['ports'])} ports now, "
                               f"{len(reference['ports'])} in the reference, or grouped otherwise")
    return len(reference_shapes)


def pin_edge(pin, macro):
    """Edge of the outline that a pin's shapes reach, and the centre of the pin along it"""
    width, height = macro["values"]["SIZE"]
    origin_x, origin_y = macro["values"].get("ORIGIN", (Decimal(0), Decimal(0)))
    xs, ys = [], []
    for _, shapes in pin["ports"]:
        for shape in shapes:
            values = shape[3]
            xs.extend(value + origin_x for value in values[0::2])
            ys.extend(value + origin_y for value in values[1::2])
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    reached = []
    if x0 <= 0:
        reached.append((x1 - x0, "left", (y0 + y1) / 2))
    if x1 >= width:
        reached.append((x1 - x0, "right", (y0 + y1) / 2))
    if y0 <= 0:
        reached.append((y1 - y0, "bottom", (x0 + x1) / 2))
    if y1 >= height:
        reached.append((y1 - y0, "top", (x0 + x1) / 2))
    if not reached:
        return None, None

    # A corner pin belongs to the edge that it reaches deepest from
    _, edge, position = max(reached)
    return edge, position


def compare_order(current, reference, names, differences):
    """Edges and order along each edge of the signal pins that both abstracts hold"""
    edges = {}
    for role, macro in (("current", current), ("reference", reference)):
        edges[role] = {}
        for name in names:
            pin = macro["pins"][name]
            if pin["USE"] in ("POWER", "GROUND"):
                continue
            edge, position = pin_edge(pin, macro)
            if edge is None:
                differences.append(f"pin {name}: reaches no edge of the {role} outline")
                continue
            edges[role][name] = (edge, position)
    counts = Counter()
    for name in sorted(set(edges["current"]) & set(edges["reference"])):
        before, now = edges["reference"][name][0], edges["current"][name][0]
        if before != now:
            differences.append(f"pin {name}: edge {before} in the reference, {now} now")
        else:
            counts[now] += 1

    # Compare each edge's sequence of the pins that stay on it
    for edge in ("bottom", "top", "left", "right"):
        staying = {name for name in edges["current"] if edges["current"][name][0] == edge
                   and edges["reference"].get(name, (None,))[0] == edge}
        sequences = {role: [name for name, _ in sorted(((name, edges[role][name][1]) for name in staying),
                                                        key=lambda item: (item[1], item[0]))] for role in edges}
        for index, (before, now) in enumerate(zip(sequences["reference"], sequences["current"])):
            if before != now:
                differences.append(f"order on the {edge} edge: place {index + 1} holds {before} in the reference, {now} now")
                break
    return counts


def compare_pin_kind(name, current, reference, differences):
    """Direction, use, shape class and layers of a pin, wherever its shapes lie"""
    for field in ("DIRECTION", "USE", "SHAPE"):
        if current[field] != reference[field]:
            before, now = (pin[field] or "absent" for pin in (reference, current))
            differences.append(f"pin {name}: {field} {before} in the reference, {now} now")
    layers = [sorted({shape[0] for _, shapes in pin["ports"] for shape in shapes}) for pin in (current, reference)]
    if layers[0] != layers[1]:
        differences.append(f"pin {name}: layers {' '.join(layers[1])} in the reference, {' '.join(layers[0])} now")


def obstruction_summary(macro):
    counts = Counter(shape[0] for shape in macro["obstructions"])
    return ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())) or "none"


def supply_summary(macro):
    supplies = [(name, pin) for name, pin in sorted(macro["pins"].items()) if pin["USE"] in ("POWER", "GROUND")]
    return supplies, ", ".join(f"{name} {pin['USE']} {sum(len(shapes) for _, shapes in pin['ports'])} shapes" for name, pin in supplies)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("current")
    parser.add_argument("reference")
    parser.add_argument("--macro", default="hornblende_dmc")
    parser.add_argument("--pin-order", action="store_true",
                        help="compare pin names, directions, uses, layers, edges and the order along each edge, "
                             "but not the outline's size or the pins' positions")
    arguments = parser.parse_args()

    # Read both abstracts, failing on anything that is not understood
    sides = {}
    for role, path in (("current", arguments.current), ("reference", arguments.reference)):
        try:
            sides[role] = read_abstract(path, arguments.macro)
        except (ParseError, OSError) as error:
            print(f"FAIL abstract: cannot read the {role} abstract: {error}")
            return 1
        macro = sides[role]
        shapes = sum(len(shapes) for pin in macro["pins"].values() for _, shapes in pin["ports"])
        print(f"{role}: {path}, {len(macro['pins'])} pins with {shapes} shapes, SIZE {' '.join(macro['SIZE'])}")
    current, reference = sides["current"], sides["reference"]
    differences = []

    # Outline and class of the macro
    if current["units"] != reference["units"]:
        differences.append(f"database units {reference['units']} per micron in the reference, {current['units']} now")
    for keyword in MACRO_KEYWORDS:
        if arguments.pin_order and keyword == "SIZE":
            continue
        if current["values"].get(keyword) != reference["values"].get(keyword):
            label = "outline" if keyword in ("ORIGIN", "SIZE") else "macro"
            written_now = " ".join(current[keyword]) if keyword in current else "absent"
            written_before = " ".join(reference[keyword]) if keyword in reference else "absent"
            differences.append(f"{label}: {keyword} {written_before} in the reference, {written_now} now")

    # Supply pins must be present on both sides
    for role, macro in sides.items():
        supplies, text = supply_summary(macro)
        print(f"supply pins, {role}: {text or 'none'}")
        uses = {pin["USE"] for _, pin in supplies}
        for use in ("POWER", "GROUND"):
            if use not in uses:
                differences.append(f"the {role} abstract has no pin of USE {use}")

    # Pins by name
    for name in sorted(set(reference["pins"]) - set(current["pins"])):
        differences.append(f"pin {name}: missing now")
    for name in sorted(set(current["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name}: added")
    common = sorted(set(current["pins"]) & set(reference["pins"]))
    shapes_compared = 0
    if arguments.pin_order:
        edge_counts = compare_order(current, reference, common, differences)
        for name in common:
            compare_pin_kind(name, current["pins"][name], reference["pins"][name], differences)
    else:
        for name in common:
            shapes_compared += compare_pin(name, current["pins"][name], reference["pins"][name], differences)

    # Obstructions and antenna figures follow the cells beneath, so they are reported only
    for role, macro in sides.items():
        antenna = sum(pin["antenna"] for pin in macro["pins"].values())
        print(f"obstructions, {role} (not compared): {len(macro['obstructions'])} shapes, by layer {obstruction_summary(macro)}; "
              f"antenna statements {antenna}")

    if arguments.pin_order:
        print(f"pins compared: {len(common)} (reference {len(reference['pins'])}, current {len(current['pins'])}); "
              f"signal pins on their edges: {', '.join(f'{edge} {count}' for edge, count in sorted(edge_counts.items()))}; "
              f"positions and SIZE not compared")
    else:
        print(f"pins compared: {len(common)} (reference {len(reference['pins'])}, current {len(current['pins'])}); "
              f"shapes compared: {shapes_compared}")
    for difference in differences:
        print(f"difference: {difference}")
    if differences:
        print(f"FAIL abstract: {len(differences)} differences between {arguments.current} and {arguments.reference}")
        return 1
    if arguments.pin_order:
        print(f"PASS abstract: {len(common)} pins of {arguments.current} have the names, directions, uses, layers, edges "
              f"and order of {arguments.reference}, SIZE {' '.join(current['SIZE'])} against {' '.join(reference['SIZE'])}")
        return 0
    print(f"PASS abstract: {len(common)} pins and {shapes_compared} pin shapes, SIZE {' '.join(current['SIZE'])} "
          f"and supply pins of {arguments.current} equal {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

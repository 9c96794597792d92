# Floorplan picture

import collections
import os
import re
import time

import pya

start = time.time()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
cell_lef = os.path.join(platform, "lef", "sg13g2_stdcell.lef")

# SRAM macro: the 256x64 unless a release names another
sram_master = os.environ.get("SRAM_MASTER") or "RM_IHPSG13_1P_256x64_c2_bm_bist"
sram_lef = os.path.join(platform, "lef", sram_master + ".lef")

# Units by top-level instance name, without the trailing digits
units = [
    ("clients", "clients and queues", 0x9dbce0, ["u_client"]),
    ("planner", "planner, scrubber", 0xd6a9cc, ["u_planner", "u_scrubber"]),
    ("registers", "APB registers, resets", 0xc49f84,
     ["u_apb_regs", "u_reset_core", "u_reset_core_cross", "u_reset_mem", "u_reset_apb"]),
    ("crossings", "clock crossings", 0x9fd8d3, ["u_cmd_fifo", "u_wdata_fifo", "u_link", "u_rd_align"]),
    ("command", "command generator", 0xf8b672, ["u_cmd_gen"]),
    ("datapath", "ECC and merge datapath", 0x98cf8e, ["u_rdata_path", "u_wdata_path", "u_rmw"]),
    ("lanes", "byte lanes", 0xf3dc7c, ["u_rd_lane", "u_wr_lane"]),
    ("other", "SRAM ties, other", 0xc8c0bb, ["u_sram_client", "u_sram_merge", "u_sram_old"]),
]
unit_of_prefix = {prefix: name for name, _, _, prefixes in units for prefix in prefixes}

# Clocks with their trunk and leaf colours and their ports
clocks = [
    ("clk_core", "clk_core tree", 0x101010, 0xb4b4b4, ["clk_core"]),
    ("clk_mem", "clk_mem tree", 0xd62728, 0xf0a0a0, ["clk_mem"]),
    ("strobes", "dram_dqs_rd trees", 0xe0109a, 0xf2a0d2, ["dram_dqs_rd[%d]" % lane for lane in range(9)]),
    ("pclk", "pclk tree", 0x1f3fd0, 0x9aa8f0, ["pclk"]),
]

sram_names = {
    "u_sram_client0": "client 0", "u_sram_client1": "client 1",
    "u_sram_client2": "client 2", "u_sram_client3": "client 3",
    "u_sram_merge": "merge", "u_sram_old": "old burst",
}
skipped_masters = re.compile(r"sg13g2_(fill|decap|antenna)")

# Cells drawn over the units with a mark of their own, each shown only where the DEF has such cells:
# the spare clusters (spare_<cluster>_<kind>) and the cells that a functional ECO adds
marks = [
    ("spare", "spare cells", 0x5e2ca5, "spare_"),
    ("eco", "ECO cells", 0x007a33, "eco_"),
]

# Spares that a metal-only ECO used, from the list that its stage writes, when one is given
used_names = set()
if globals().get("used_spares"):
    with open(used_spares) as table:
        used_names = {line.split(",")[0] for line in table.read().splitlines()[1:] if line}
    marks.insert(1, ("used", "spares used in metal", 0xff6a00, None))


def read_lef(path):
    sizes = {}
    outputs = collections.defaultdict(set)
    signal_pins = collections.defaultdict(list)
    macro = pin = None
    pin_is_signal = True
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
            pin_is_signal = True
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[macro].add(pin)
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            pin_is_signal = False
        elif words[0] == "RECT" and pin and pin_is_signal:
            signal_pins[macro].append([float(value) for value in words[1:5]])
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
    return sizes, outputs, signal_pins


def def_section(text, name):
    begin = text.index("\n%s " % name)
    end = text.index("\nEND %s" % name, begin)
    return text[begin:end].split(";")[1:]


# Read the kit's abstracts
sizes, outputs, signal_pins = {}, {}, {}
for path in (cell_lef, sram_lef):
    path_sizes, path_outputs, path_pins = read_lef(path)
    sizes.update(path_sizes)
    outputs.update(path_outputs)
    signal_pins.update(path_pins)
print("read %d cell abstracts" % len(sizes))

# Read the design
text = open(design_def).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
design_name = re.search(r"^DESIGN (\S+)", text, re.M).group(1)

placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
components = {}
for statement in def_section(text, "COMPONENTS"):
    found = placement.match(statement)
    if found:
        name, master, x, y, orient = found.groups()
        components[name] = (master, int(x), int(y), orient)

regions = {}
for statement in def_section(text, "REGIONS"):
    found = re.match(r"\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if found:
        regions[found.group(1)] = [int(value) for value in found.groups()[1:]]

pins = []
for statement in def_section(text, "PINS"):
    found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if found:
        pins.append((int(found.group(1)), int(found.group(2))))

connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
net_pins = {}
net_use = {}
net_routing = {}
for statement in def_section(text, "NETS"):
    statement = statement.strip()
    if not statement.startswith("-"):
        continue
    header, _, attributes = statement.partition("+")
    name = header.split()[1]
    net_pins[name] = connection.findall(header)
    use = re.search(r"\+\s*USE\s+(\w+)", statement)
    net_use[name] = use.group(1) if use else "SIGNAL"
    if net_use[name] == "CLOCK":
        net_routing[name] = "+" + attributes
del text
print("read %s: %d components, %d regions, %d pins, %d nets" % (design_def, len(components), len(regions), len(pins), len(net_pins)))
if not regions:
    raise RuntimeError("no fence regions in %s" % design_def)

instance_nets = collections.defaultdict(list)
for net, connections in net_pins.items():
    for instance, pin in connections:
        if instance != "PIN":
            instance_nets[instance].append((net, pin))

# Trace each clock from its ports through the cells that drive clock nets
clock_of_net = {}
clock_drivers = {}
children = collections.defaultdict(set)
sinks = collections.Counter()
roots = []
for clock, _, _, _, ports in clocks:
    queue = [net for net, connections in net_pins.items()
             if any(instance == "PIN" and pin in ports for instance, pin in connections)]
    if len(queue) != len(ports):
        raise RuntimeError("clock %s: found %d of %d port nets" % (clock, len(queue), len(ports)))
    roots.extend(queue)
    reached = set(queue)
    while queue:
        net = queue.pop()
        for instance, pin in net_pins[net]:
            if instance == "PIN" or pin in outputs.get(components[instance][0], ()):
                continue
            passed = [next_net for next_net, next_pin in instance_nets[instance]
                      if next_pin in outputs.get(components[instance][0], ()) and net_use.get(next_net) == "CLOCK"]
            if not passed:
                sinks[net] += 1
            for next_net in passed:
                children[net].add(next_net)
                if next_net not in reached:
                    reached.add(next_net)
                    queue.append(next_net)
    # Give the nets after each lane's test clock mux to the strobe, which also reaches them from clk_mem
    for net in reached:
        if clock_of_net.get(net) in (None, "clk_mem"):
            clock_of_net[net] = clock
    print("clock %s: %d nets" % (clock, len(reached)))
for net, clock in clock_of_net.items():
    for instance, pin in net_pins[net]:
        if instance != "PIN" and pin in outputs.get(components[instance][0], ()):
            clock_drivers[instance] = clock
untraced = [net for net, use in net_use.items() if use == "CLOCK" and net not in clock_of_net]
if untraced:
    print("clock nets not reached from a clock port: %d, e.g. %s" % (len(untraced), untraced[0]))

# Count the clock pins below each clock net
below = {}


def count_below(net):
    if net not in below:
        below[net] = sinks[net] + sum(count_below(child) for child in children[net])
    return below[net]


root_of = {}
for root in roots:
    count_below(root)
    queue = [root]
    while queue:
        net = queue.pop()
        if net not in root_of and clock_of_net[net] == clock_of_net[root]:
            root_of[net] = root
            queue.extend(children[net])

# Name each standard cell's unit, first from its instance name
unit_of = {}
unknown = collections.Counter()
drawn = []
marked = {}
for name, (master, x, y, orient) in components.items():
    if skipped_masters.match(master):
        continue
    if master not in sizes:
        raise RuntimeError("no abstract of %s (%s) in the kit's LEF files" % (master, name))
    if name.split(".")[0] in sram_names and master.startswith("RM_"):
        continue
    mark = "used" if name in used_names else next((mark for mark, _, _, prefix in marks if prefix and name.startswith(prefix)), None)
    if mark:
        marked.setdefault(mark, []).append(name)
        continue
    drawn.append(name)
    if name in clock_drivers:
        continue
    top = re.split(r"[./]", name)[0]
    if top.startswith("u_"):
        prefix = top.rstrip("0123456789")
        # Cells that the flow adds beside a unit's register carry its flattened name (u_wr_lane0_...)
        flattened = re.match(r"(u_[a-z_]+?)\d+_", top)
        if prefix not in unit_of_prefix and flattened:
            prefix = flattened.group(1)
        if prefix not in unit_of_prefix:
            unknown[prefix] += 1
        else:
            unit_of[name] = unit_of_prefix[prefix]
if unknown:
    raise RuntimeError("instances of no unit in the legend: %s" % ", ".join("%s (%d)" % item for item in unknown.most_common()))
named = len(unit_of)

# Give each unnamed cell the unit that most of its signal neighbours have
# Nets of more than 32 pins (resets, enables, scan) do not vote, because they join every unit.
order = {name: index for index, (name, _, _, _) in enumerate(units)}
votes_from = {net: [instance for instance, _ in connections if instance != "PIN"]
              for net, connections in net_pins.items()
              if net_use[net] == "SIGNAL" and len(connections) <= 32}
open_cells = [name for name in drawn if name not in unit_of and name not in clock_drivers]
for round_number in range(1, 30):
    found = {}
    for name in open_cells:
        votes = collections.Counter()
        for net, _ in instance_nets[name]:
            for other in votes_from.get(net, ()):
                if other in unit_of:
                    votes[unit_of[other]] += 1
        if votes:
            found[name] = min(votes, key=lambda unit: (-votes[unit], order[unit]))
    if not found:
        break
    unit_of.update(found)
    open_cells = [name for name in open_cells if name not in found]
for name in open_cells:
    unit_of[name] = "other"
print("cells: %d named, %d by their neighbours in %d rounds, %d left to other, %d clock tree"
      % (named, len(unit_of) - named - len(open_cells), round_number, len(open_cells), len(clock_drivers)))
per_unit = collections.Counter(unit_of.values())
print("cells per unit: " + ", ".join("%s %d" % (name, per_unit[name]) for name, _, _, _ in units))
if marked:
    print("marked cells: " + ", ".join("%s %d" % (mark, len(names)) for mark, names in marked.items()))

# Build a layout with one layer per class
layout = pya.Layout()
layout.dbu = 1.0 / scale
top_cell = layout.create_cell(design_name)
micron = scale


def layer(number):
    return layout.layer(number, 0)


unit_layers = {name: layer(1 + index) for index, (name, _, _, _) in enumerate(units)}
clock_layers = {clock[0]: layer(30 + index) for index, clock in enumerate(clocks)}
leaf_layers = {clock[0]: layer(40 + index) for index, clock in enumerate(clocks)}
sram_layer = layer(20)
sram_pin_layer = layer(21)
region_layer = layer(22)
die_layer = layer(23)
io_layer = layer(24)
shapes = top_cell.shapes


def oriented_box(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + round(width * micron), y + round(height * micron))


# Draw the cells of each unit and the clock tree buffers
for name in drawn:
    master, x, y, orient = components[name]
    box = oriented_box(master, x, y, orient)
    if name in clock_drivers:
        shapes(leaf_layers[clock_drivers[name]]).insert(box)
    else:
        shapes(unit_layers[unit_of[name]]).insert(box)

# Draw the marked cells, and a frame around each spare cluster and each ECO cell, large enough
# to be seen at the picture's scale
mark_layers = {mark: layer(50 + index) for index, (mark, _, _, _) in enumerate(marks) if mark in marked}
frame_layers = {mark: layer(60 + index) for index, (mark, _, _, _) in enumerate(marks) if mark in marked}
groups = collections.defaultdict(list)
for mark, names in marked.items():
    for name in names:
        master, x, y, orient = components[name]
        box = oriented_box(master, x, y, orient)
        shapes(mark_layers[mark]).insert(box)
        key = name.split("_")[1] if mark in ("spare", "used") else name
        groups[(mark, key)].append(box)
least = round(12 * micron)
for (mark, _), boxes in groups.items():
    outline = pya.Box()
    for box in boxes:
        outline += box
    centre = outline.center()
    half_width = max(outline.width() // 2 + round(4 * micron), least)
    half_height = max(outline.height() // 2 + round(4 * micron), least)
    frame = pya.Box(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)
    shapes(frame_layers[mark]).insert(pya.Polygon(frame))
clusters = collections.Counter(mark for mark, _ in groups)

# Draw the SRAMs with their pin edge
labels = []
for name, (master, x, y, orient) in components.items():
    top = name.split(".")[0]
    if top not in sram_names or not master.startswith("RM_"):
        continue
    box = oriented_box(master, x, y, orient)
    shapes(sram_layer).insert(box)
    pin_y = [value for rect in signal_pins[master] for value in (rect[1], rect[3])]
    height = sizes[master][1]
    pins_below = (min(pin_y) + max(pin_y)) / 2 < height / 2
    if orient in ("FS", "S"):
        pins_below = not pins_below
    strip = round(10 * micron)
    if pins_below:
        shapes(sram_pin_layer).insert(pya.Box(box.left, box.bottom, box.right, box.bottom + strip))
    else:
        shapes(sram_pin_layer).insert(pya.Box(box.left, box.top - strip, box.right, box.top))
    labels.append((sram_names[top] + " SRAM", box.center().x, box.center().y, 22, False))

# Draw the fences and regions. Those on the bottom edge, the lanes and the command fence, are
# labelled below the die, each under its pins; any other is labelled inside its top edge, so that
# its label stays clear of theirs.
for name, (left, bottom, right, top) in regions.items():
    box = pya.Box(left, bottom, right, top)
    shapes(region_layer).insert(pya.Polygon(box))
    label = name.replace("lane", "lane ").replace("_", " ")
    if bottom - die[1] < round(20 * micron):
        labels.append((label, box.center().x, None, 18, False))
    else:
        labels.append((label, box.center().x, top - round(12 * micron), 16, True))

# Draw the die and the I/O pins as ticks outside it
die_box = pya.Box(*die)
shapes(die_layer).insert(die_box)
tick = 10 * micron
half = round(1.5 * micron)
for x, y in pins:
    if y <= die_box.bottom + tick:
        shapes(io_layer).insert(pya.Box(x - half, die_box.bottom - tick, x + half, die_box.bottom))
    elif y >= die_box.top - tick:
        shapes(io_layer).insert(pya.Box(x - half, die_box.top, x + half, die_box.top + tick))
    elif x <= die_box.left + tick:
        shapes(io_layer).insert(pya.Box(die_box.left - tick, y - half, die_box.left, y + half))
    else:
        shapes(io_layer).insert(pya.Box(die_box.right, y - half, die_box.right + tick, y + half))

# Draw the routed clock wires, dark and wide where a net feeds a sixteenth of its tree
point = re.compile(r"(VIRTUAL)|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
segments = 0
for net, routing in net_routing.items():
    clock = clock_of_net.get(net)
    if clock is None:
        continue
    if below[net] >= max(32, below[root_of[net]] / 16):
        target, width = clock_layers[clock], 5 * micron
    else:
        target, width = leaf_layers[clock], micron
    for piece in re.split(r"\+\s*ROUTED|\bNEW\b", routing)[1:]:
        piece = re.sub(r"RECT\s*\([^)]*\)", "", piece)
        previous = None
        virtual = False
        for jump, x, y in point.findall(piece):
            if jump:
                virtual = True
                continue
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous and previous != (x, y) and not virtual:
                shapes(target).insert(pya.Path([pya.Point(*previous), pya.Point(x, y)], width, width // 2, width // 2))
                segments += 1
            previous = (x, y)
            virtual = False
print("clock wires: %d segments" % segments)

# Style each layer; each is drawn over the ones before it
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def style(target, fill, frame=None, width=1, hollow=False):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % layout.get_info(target).layer
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for name, _, _, colour, _ in clocks:
    style(leaf_layers[name], colour)
for name, _, colour, _ in units:
    style(unit_layers[name], colour)
style(sram_layer, 0xeeeeee, frame=0x404040, width=1)
style(sram_pin_layer, 0x303030)
style(io_layer, 0x505050)
style(die_layer, 0x000000, width=2, hollow=True)
style(region_layer, 0x000000, width=2, hollow=True)
for name, _, colour, _, _ in clocks:
    style(clock_layers[name], colour)
for mark, _, colour, _ in marks:
    if mark in marked:
        style(mark_layers[mark], colour)
        style(frame_layers[mark], colour, width=2, hollow=True)

# Render the die with room for the title above and the legend below
width = 1600
pixel = (die_box.width() / micron + 40) / width
title_band, legend_band = 52, 200 if not marked else 232
window = pya.DBox(die_box.left / micron - 20, die_box.bottom / micron - legend_band * pixel,
                  die_box.right / micron + 20, die_box.top / micron + title_band * pixel)
height = round(window.height() / pixel)
image = view.get_image_with_options(width, height, 0, 2, 0, window, False)


def to_pixels(x, y):
    return (round((x / micron - window.left) / pixel), round((window.top - y / micron) / pixel))


painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setRenderHint(pya.QPainter.TextAntialiasing)


def write(label, x, y, size, bold=False, centre=False, backdrop=False):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(size)
    font.setBold(bold)
    painter.setFont(font)
    painter.setPen(pya.QColor(0, 0, 0))
    width = pya.QFontMetrics(font).width(label)
    if centre:
        x -= width // 2
    # Keep the label inside the picture
    x = max(4, min(x, image.width() - width - 4))
    if backdrop:
        painter.fillRect(x - 3, y - size, width + 6, size + size // 3, pya.QColor(255, 255, 255))
    painter.drawText(x, y, label)


# Label the SRAMs and the upper regions in place, and the bottom fences below the die
_, die_bottom = to_pixels(0, die_box.bottom)
for label, x, y, size, backdrop in labels:
    if y is None:
        write(label, to_pixels(x, 0)[0], die_bottom + 34, size, centre=True)
    else:
        x, y = to_pixels(x, y)
        write(label, x, y + size // 3, size, centre=True, backdrop=backdrop)

# Write the title and the legend
write("%s, %.0f x %.0f um: SRAMs, fence regions, cells by unit and the clock trees"
      % (design_name, die_box.width() / micron, die_box.height() / micron), 20, 34, 26, bold=True)
swatches = [[(colour, None, label, False) for _, label, colour, _ in units[:4]],
            [(colour, None, label, False) for _, label, colour, _ in units[4:]],
            [(0xeeeeee, None, "SRAM, pins on the dark edge", True), (0xffffff, None, "fence region", True),
             (0x505050, None, "I/O pins", False), (None, None, "clock trunks dark, leaf nets light", False)],
            [(leaf, trunk, label, False) for _, label, trunk, leaf, _ in clocks]]
for column, (mark, label, colour, _) in enumerate(mark for mark in marks if mark[0] in marked):
    if mark in ("spare", "used"):
        label = "%s, %d in %d clusters" % (label, len(marked[mark]), clusters[mark])
    else:
        label = "%s, %d" % (label, len(marked[mark]))
    swatches[column].append((colour, None, label, True))
for column, entries in enumerate(swatches):
    for row, (colour, trunk, label, framed) in enumerate(entries):
        x = 20 + column * (width - 40) // 4
        y = die_bottom + 58 + row * 32
        if colour is None:
            write(label, x, y + 17, 19)
            continue
        painter.fillRect(x, y, 30, 20, pya.QColor(colour))
        if trunk is not None:
            painter.fillRect(x, y + 7, 30, 6, pya.QColor(trunk))
        if framed:
            painter.setPen(pya.QColor(0, 0, 0))
            painter.drawRect(x, y, 30, 20)
        write(label, x + 40, y + 17, 19)
painter.end()
if not image.save(png_out, "PNG"):
    raise RuntimeError("could not write %s" % png_out)
print("picture written to %s (%d x %d px) in %.0f s" % (png_out, width, height, time.time() - start))

# Kerava-SRT layout pictures

import argparse
import colorsys
import glob
import math
import os
import re
import time

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--units", help="PNG with the cells coloured by unit")
parser.add_argument("--clock", help="PNG with the clock nets over a faint layout")
parser.add_argument("--eco", help="PNG with the ECO's delay cells marked over a faint layout")
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
parser.add_argument("--lef", nargs="*", help="LEF files, by default every LEF of the ASAP7 platform")
arguments = parser.parse_args()
start = time.time()


def progress(message):
    print(f"pictures: {message} ({time.time() - start:.1f} s)", flush=True)


# Read the cell library
lef_files = arguments.lef or sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")))
masters = {}
for lef_file in lef_files:
    macro = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = None if words[1] in masters else words[1]
                if macro:
                    masters[macro] = {"class": "", "size": (0.0, 0.0), "outputs": set()}
            elif not macro:
                continue
            elif words[0] == "CLASS" and not masters[macro]["class"]:
                masters[macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"]:
                masters[macro]["outputs"].add(pin)
            elif words[0] == "END" and words[1:2] == [macro]:
                macro = None
progress(f"{len(masters)} cells read from {len(lef_files)} LEF files")
unknown = {"class": "CORE", "size": (0.0, 0.0), "outputs": set()}


def statements(lines):
    text = []
    for line in lines:
        if line.startswith("END "):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def location(words):
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            index = words.index(status)
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


# Read the DEF
units = 1000
die = None
core = kdb.Box()
components = []
pins = []
clock_nets = {}
with open(arguments.def_file) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        keyword = words[0]

        if keyword == "UNITS":
            units = int(words[3])

        elif keyword == "DIEAREA":
            points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = kdb.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

        elif keyword == "ROW":
            site_width, site_height = masters.get(words[2], unknown)["size"]
            x, y = int(words[3]), int(words[4])
            columns, rows = int(words[7]), int(words[9])
            step = int(words[11]) if len(words) > 11 else round(site_width * units)
            core += kdb.Box(x, y, x + columns * step, y + rows * round(site_height * units))

        elif keyword == "COMPONENTS":
            for statement in statements(design):
                words = statement.split()
                placement = location(words)
                if placement:
                    components.append((words[1], words[2]) + placement)

        elif keyword == "PINS":
            for statement in statements(design):
                words = statement.split()
                placement = location(words)
                if placement and "POWER" not in words and "GROUND" not in words:
                    pins.append(kdb.Point(placement[0], placement[1]))

        # Keep the clock nets only
        elif keyword == "NETS":
            text = None
            deciding = False
            for line in design:
                if line.startswith("END NETS"):
                    break
                if line.lstrip().startswith("- "):
                    text = [line]
                    deciding = True
                elif text is not None:
                    text.append(line)
                if deciding and (" + " in line or line.rstrip().endswith(";")):
                    deciding = False
                    if "USE CLOCK" in "".join(text):
                        clock_nets[text[0].split()[1]] = text
                    else:
                        text = None
progress(f"{len(components)} components, {len(pins)} pins and {len(clock_nets)} clock nets in {arguments.def_file}")
if core.empty():
    core = die


# Split clock nets into terminals and wires
terminals = {}
wires = {}
for name, text in clock_nets.items():
    header, _, routes = "".join(text).partition(" + ")
    terminals[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
    wires[name] = []
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\sNEW\s", routes)[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        index = 1
        while index < len(words) and words[index] not in ("+", ";"):
            if words[index] == "(":
                x = points[-1][0] if words[index + 1] == "*" else int(words[index + 1])
                y = points[-1][1] if words[index + 2] == "*" else int(words[index + 2])
                points.append((x, y))
            if words[index] in ("(", "RECT", "VIRTUAL"):
                index = words.index(")", index)
            index += 1
        if len(points) > 1:
            wires[name].append(points)

# Find clock drivers and sink nets
master_of = {name: master for name, master, *_ in components}
driven_nets = {}
for name, terms in terminals.items():
    for instance, terminal in terms:
        if terminal in masters.get(master_of.get(instance), unknown)["outputs"]:
            driven_nets.setdefault(instance, []).append(name)
sink_nets = {name for name, terms in terminals.items() if any(instance not in driven_nets and instance != "PIN" for instance, _ in terms)}

# Trace each clock from its pin
clock_of_net = {}
depth = {}
queue = []
for name, terms in sorted(terminals.items()):
    for instance, terminal in terms:
        if instance == "PIN" and name not in depth:
            clock_of_net[name] = terminal
            depth[name] = 0
            queue.append(name)
for name in queue:
    for instance, _ in terminals[name]:
        for net in driven_nets.get(instance, []):
            if net not in depth:
                clock_of_net[net] = clock_of_net[name]
                depth[net] = depth[name] + 1
                queue.append(net)
for name in terminals:
    clock_of_net.setdefault(name, "other clock")
    depth.setdefault(name, 0)
clocks = sorted(set(clock_of_net.values()))
clock_cells = {instance: clock_of_net[nets[0]] for instance, nets in driven_nets.items()}
progress(f"clocks {', '.join(clocks) or 'none'} with {len(clock_cells)} buffers and gates")


# Sort components into macros and units
# Taps, fillers and decaps are left out, since they only fill the rows. Cells that the flow adds
# at the top level are named for their purpose, so hold and repair buffers are found by name.
macro_functions = [
    (r"store", "symbol store"),
    (r"rebuf", "RE buffer"),
    (r"idft.*sine", "IDFT sine"),
    (r"sine", "ingress sine"),
    (r"bank", "phasor bank"),
    (r"profile", "profile"),
]
macros = []
cells = []
for name, master, x, y, orientation in components:
    kind = masters.get(master, unknown)
    width, height = (round(size * units) for size in kind["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = kdb.Box(x, y, x + width, y + height)
    if kind["class"].startswith("BLOCK"):
        function = next((label for pattern, label in macro_functions if re.search(pattern, name)), master)
        indexes = [number for pair in re.findall(r"\[(\d+)\\?\]|_(\d+)(?=\\?[./])", name) for number in pair if number]
        macros.append((function, " ".join([function] + indexes), box))
        continue
    if kind["class"] in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL") or kind["class"].startswith("ENDCAP"):
        continue
    parts = re.split(r"(?<!\\)[./]", name)
    if len(parts) > 1:
        lane = re.match(r"g_lane\\?\[(\d+)", parts[1])
        unit = f"{parts[0]} lane {lane.group(1)}" if lane else parts[0]
    elif name in clock_cells:
        unit = "clock tree"
    elif name.startswith("hold"):
        unit = "hold buffers"
    elif re.match(r"(BUF|INV)", master) and not name.startswith("_"):
        unit = "repair buffers"
    else:
        unit = "top level"
    cells.append((name, unit, box))
progress(f"{len(macros)} macros and {len(cells)} cells")


class Picture:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.pixel = die.width() / (arguments.width - 24)
        self.frame = die.enlarged(self.pixels(12), self.pixels(12))
        self.font = kdb.TextGenerator.default_generator()
        self.text_height = self.pixels(19)
        self.paper = self.style(0xFFFFFF)

    def pixels(self, count):
        return round(count * self.pixel)

    # Add a layer, drawn above the earlier ones
    def style(self, fill, frame=None, width=1):
        layer = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((layer, fill, frame or fill, width))
        return layer

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def glyphs(self, line, height):
        height_um = height * self.layout.dbu
        return self.font.text(line, self.layout.dbu, height_um / 0.7, False, 0.025 * height_um)

    def text(self, layer, lines, center, height, turn=False):
        block = kdb.Region()
        for row, line in enumerate(lines):
            shape = self.glyphs(line, height)
            middle = shape.bbox().center()
            block += shape.moved(-middle.x, round(((len(lines) - 1) / 2 - row) * 1.4 * height) - middle.y)
        self.top.shapes(layer).insert(block.transformed(kdb.ICplxTrans(1.0, 90 if turn else 0, False, center.x, center.y)))

    # Fit a label into a box
    def label(self, layer, label, box):
        words = label.split()
        best = (0, [label], False)
        for cut in range(len(words)):
            lines = [label] if cut == 0 else [" ".join(words[:cut]), " ".join(words[cut:])]
            widest = max(self.glyphs(line, 1000).bbox().width() for line in lines) / 1000
            for turn in (False, True):
                length, stack = (box.height(), box.width()) if turn else (box.width(), box.height())
                height = min(0.9 * length / widest, 0.8 * stack / (1.4 * len(lines) - 0.4), self.text_height)
                if height > 1.05 * best[0]:
                    best = (height, lines, turn)
        self.text(layer, best[1], box.center(), round(best[0]), best[2])

    # Draw the legend below the die
    def legend(self, entries, text_layer):
        height = self.text_height
        swatch = round(1.4 * height)
        column = max(self.glyphs(label, height).bbox().width() for label, _ in entries) + 2.5 * swatch
        columns = max(1, int(self.frame.width() // column))
        rows = math.ceil(len(entries) / columns)
        pitch = round(1.9 * height)
        for index, (label, layer) in enumerate(entries):
            x = round(self.frame.left + height + (index // rows) * column)
            y = die.bottom - (1 + index % rows) * pitch
            self.box(layer, kdb.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
            self.text(text_layer, [label], kdb.Point(x + round(1.5 * swatch) + self.glyphs(label, height).bbox().width() // 2, y), height)
        self.frame.bottom = die.bottom - rows * pitch - pitch // 2

    def save(self, path):
        self.box(self.paper, self.frame)
        view = klay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, fill, frame, width in self.styles:
            properties = klay.LayerProperties()
            info = self.layout.get_info(layer)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(arguments.width * self.frame.height() / self.frame.width())
        view.save_image_with_options(path, arguments.width, height, 0, 1, 0, self.frame.to_dtype(self.layout.dbu), False)
        progress(f"wrote {path}, {arguments.width} x {height} px")


# Draw the cells by unit
if arguments.units:
    picture = Picture()
    outline = picture.style(0xFFFFFF, 0x404040, 2)
    rows = picture.style(0xF0F0F0)
    picture.box(outline, die)
    picture.box(rows, core)

    # Colour the units
    # Colours go by sorted unit name, so the placed and the final picture agree. The lanes of one
    # unit get shades of one colour.
    unit_colours = [
        0x1F77B4, 0xFF7F0E, 0xD62728, 0x76B7B2, 0x2CA02C, 0xEDC948, 0x9467BD, 0xE377C2,
        0x8C564B, 0x17BECF, 0xBCBD22, 0x393B79, 0x7B4173, 0xF1A340, 0x637939, 0x9C9EDE,
    ]
    special_colours = {"clock tree": 0x000000, "hold buffers": 0x505050, "repair buffers": 0x8C8C8C, "top level": 0xC8C8C8}
    names = sorted({unit for _, unit, _ in cells})
    plain = [unit for unit in names if unit not in special_colours]
    groups = sorted({re.sub(r" \d+$", "", unit) for unit in plain})
    layers = {}
    for unit in plain:
        group = re.sub(r" \d+$", "", unit)
        members = [other for other in plain if re.sub(r" \d+$", "", other) == group]
        colour = unit_colours[groups.index(group) % len(unit_colours)]
        hue, lightness, saturation = colorsys.rgb_to_hls(*(((colour >> shift) & 255) / 255 for shift in (16, 8, 0)))
        if len(members) > 1:
            lightness = 0.36 + 0.42 * members.index(unit) / (len(members) - 1)
        red, green, blue = (round(255 * value) for value in colorsys.hls_to_rgb(hue, lightness, saturation))
        layers[unit] = picture.style((red << 16) + (green << 8) + blue)
    for unit in special_colours:
        if unit in names:
            layers[unit] = picture.style(special_colours[unit])
    for name, unit, box in cells:
        picture.box(layers[unit], box)

    # Draw the macros by function
    macro_colours = [0xFDE2C4, 0xD6E6F5, 0xDDF0D5, 0xF6D8E4, 0xE6DCF3, 0xFFF6D0, 0xE6E6E6]
    functions = sorted({function for function, _, _ in macros})
    macro_layers = {function: picture.style(macro_colours[index % len(macro_colours)], 0x202020, 2) for index, function in enumerate(functions)}
    labels = picture.style(0x202020)
    for function, label, box in macros:
        picture.box(macro_layers[function], box)
        picture.label(labels, label, box)

    # Mark the pins
    pin_layer = picture.style(0xB00020)
    for point in pins:
        picture.box(pin_layer, kdb.Box(point, point).enlarged(picture.pixels(3), picture.pixels(3)))

    picture.legend([(unit, layers[unit]) for unit in layers], labels)
    picture.save(arguments.units)

# Draw the clock nets over a faint layout
if arguments.clock:
    picture = Picture()
    outline = picture.style(0xFFFFFF, 0x404040, 2)
    rows = picture.style(0xF4F4F4)
    faint = picture.style(0xDCDCDC)
    picture.box(outline, die)
    picture.box(rows, core)
    for name, unit, box in cells:
        if name not in clock_cells:
            picture.box(faint, box)

    # Outline the macros
    macro_layer = picture.style(0xFAFAFA, 0x808080, 2)
    faint_labels = picture.style(0x9A9A9A)
    for function, label, box in macros:
        picture.box(macro_layer, box)
        picture.label(faint_labels, function, box)

    # Draw the clock wires by tree level
    # Nets in the upper half of the tree's depth are drawn wide, and nets that reach flops or macros
    # thin and pale.
    tiers = [
        ("leaf nets", 1, [0xF4BCBC, 0xBCD4EE, 0xC4E6C4]),
        ("branches", 1.5, [0xE25A5A, 0x4A90D0, 0x5CB860]),
        ("top levels", 5, [0x7A0C0C, 0x0B3C78, 0x1B5E20]),
        ("buffers and gates", 2, [0x300000, 0x021A3A, 0x0A2A0A]),
    ]
    styles = {}
    widths = {}
    for tier, width, colours in tiers:
        widths[tier] = picture.pixels(width)
        for index, clock in enumerate(clocks):
            styles[clock, tier] = picture.style(colours[index % len(colours)])
    deepest = {}
    for name in wires:
        deepest[clock_of_net[name]] = max(deepest.get(clock_of_net[name], 0), depth[name])
    for name, paths in wires.items():
        clock = clock_of_net[name]
        tier = "leaf nets" if name in sink_nets else "top levels" if 2 * depth[name] < deepest[clock] else "branches"
        for points in paths:
            path = kdb.Path([kdb.Point(x, y) for x, y in points], widths[tier])
            picture.top.shapes(styles[clock, tier]).insert(path)

    # Mark buffers and gates
    size = widths["buffers and gates"]
    for name, master, x, y, orientation in components:
        if name in clock_cells:
            origin = kdb.Point(x, y)
            picture.box(styles[clock_cells[name], "buffers and gates"], kdb.Box(origin, origin).enlarged(size, size))

    entries = []
    for clock in clocks:
        for tier in ("top levels", "branches", "leaf nets", "buffers and gates"):
            entries.append((f"{clock} {tier}", styles[clock, tier]))
    picture.legend(entries, picture.style(0x202020))
    picture.save(arguments.clock)

# Mark the ECO's delay cells over a faint layout
if arguments.eco:
    picture = Picture()
    outline = picture.style(0xFFFFFF, 0x404040, 2)
    rows = picture.style(0xF4F4F4)
    faint = picture.style(0xDCDCDC)
    picture.box(outline, die)
    picture.box(rows, core)
    eco_cells = [(name, box) for name, unit, box in cells if re.fullmatch(r"eco_hold\d+", name)]
    for name, unit, box in cells:
        if not re.fullmatch(r"eco_hold\d+", name):
            picture.box(faint, box)
    macro_layer = picture.style(0xFAFAFA, 0x808080, 2)
    faint_labels = picture.style(0x9A9A9A)
    for function, label, box in macros:
        picture.box(macro_layer, box)
        picture.label(faint_labels, function, box)

    # Ring each delay cell so that it shows at the picture's scale
    marker = picture.style(0xFFFFFF, 0xC00000, 3)
    core_cell = picture.style(0xC00000)
    for name, box in eco_cells:
        picture.box(marker, box.enlarged(picture.pixels(9), picture.pixels(9)))
        picture.box(core_cell, box.enlarged(picture.pixels(2), picture.pixels(2)))
    picture.legend([(f"ECO delay cells ({len(eco_cells)})", core_cell)], picture.style(0x202020))
    picture.save(arguments.eco)

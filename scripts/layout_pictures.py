import re
import sys
from collections import Counter, defaultdict

import pya

# inputs come as -rd name=value
def_file = globals()["def_file"]
lef_files = globals()["lef_files"].split()
out_dir = globals()["out_dir"]
revision = globals().get("revision", "a0")
picture_width = int(globals().get("width", "3000"))
threads = int(globals().get("threads", "2"))

# units by the RTL path that register names keep, the longest matching prefix winning
units = [
    ("u_enqueue_input", ["u_enqueue_input."], 0x1f77b4),
    ("u_replicator", ["u_replicator."], 0xff7f0e),
    ("u_queue_manager (own logic)", ["u_queue_manager."], 0x2ca02c),
    ("u_queue_manager.u_queue_file", ["u_queue_manager.u_queue_file."], 0xef9a9a),
    ("u_queue_manager.u_admission", ["u_queue_manager.u_admission."], 0x9467bd),
    ("u_queue_manager.u_allocator", ["u_queue_manager.u_allocator."], 0x8c564b),
    ("u_queue_manager.u_dequeue", ["u_queue_manager.u_dequeue."], 0xe377c2),
    ("u_queue_manager.u_copy_count", ["u_queue_manager.u_copy_count."], 0x17becf),
    ("u_queue_manager.u_free_fifo", ["u_queue_manager.u_free_fifo."], 0xbcbd22),
    ("u_register_file", ["u_register_file."], 0x1a237e),
    ("u_axi_slave", ["u_axi_slave."], 0xffd600),
    ("u_core_reset, u_axi_reset with their reset trees", ["u_core_reset.", "u_axi_reset."], 0xd50000),
]
clock_prefixes = ("clkbuf_", "clkload", "axi_clk_delay_")
spare_pattern = re.compile(r"spare_(\d+)_")
clock_color = 0x616161
untraced_color = 0xbdbdbd
spare_color = 0x000000

# pin groups by port name, from the interface's tables
pin_groups = [
    ("enqueue", r"enq_", 0x1565c0),
    ("handle return", r"free_", 0x6a1b9a),
    ("events", r"event_", 0xc62828),
    ("dequeue requests", r"deq_req_", 0x2e7d32),
    ("dequeue responses", r"deq_rsp_", 0xef6c00),
    ("register port", r"s_axi_", 0x00838f),
    ("scan", r"(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$", 0x4e342e),
    ("clocks and resets", r"(clk|axi_clk|rst_n|axi_rst_n)$", 0xad1457),
]

# the propagation skips clock, scan and reset pins, which tie units together,
# and nets wider than this, which are trees or enables
skipped_pins = re.compile(r"(.*CLK|SCD|SCE|RESET_B)$")
widest_net = 40

routing_layers = [
    ("Metal1", 0x1e88e5),
    ("Metal2", 0xe53935),
    ("Metal3", 0x43a047),
    ("Metal4", 0xfb8c00),
    ("Metal5", 0x8e24aa),
]


def fail(message):
    print("pictures: FAIL, %s" % message)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# cell sizes
masters = {}
site_height = None
for lef in lef_files:
    macro = None
    site = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                if macro is not None:
                    masters[macro] = (float(words[1]), float(words[3]))
                elif site == "CoreSite":
                    site_height = float(words[3])
            elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                macro = None
                site = None
if site_height is None:
    fail("no CoreSite in %s" % " ".join(lef_files))

# placement, pins, regions and connections of the DEF
dbu = 1000.0
die = None
rows = []
regions = []
components = {}
pins = []
net_pins = {}
declared = {}
section = None
current = None
connecting = False
with open(def_file) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / dbu for word in words if re.match(r"-?\d+$", word)]
                die = pya.DBox(*numbers[:4])
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append(pya.DBox(x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + site_height))
            elif words[0] in ("REGIONS", "COMPONENTS", "PINS", "NETS"):
                section = words[0]
                declared[section] = int(words[1])
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            current = None
            continue

        if section == "REGIONS" and words[0] == "-":
            numbers = [float(word) / dbu for word in words if re.match(r"-?\d+$", word)]
            boxes = [pya.DBox(*numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]
            regions.append((words[1], boxes))

        elif section == "COMPONENTS":
            if words[0] == "-":
                current = [unescape(words[1]), words[2]]
            match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if match and current is not None:
                components[current[0]] = (current[1], int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4))
            if words[-1] == ";":
                current = None

        elif section == "PINS":
            if words[0] == "-":
                current = {"name": unescape(words[1]), "use": "SIGNAL"}
                pins.append(current)
            match = re.search(r"\+\s*USE\s+(\w+)", line)
            if match:
                current["use"] = match.group(1)
            match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                current["at"] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)

        elif section == "NETS":
            if words[0] == "-":
                current = []
                net_pins[unescape(words[1])] = current
                connecting = True
                line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
            if connecting:
                head = re.split(r"[+;]", line, maxsplit=1)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                    if inst != "PIN":
                        current.append((unescape(inst), pin))
                if len(head) > 1:
                    connecting = False

if die is None or not rows:
    fail("%s has no die area or rows" % def_file)
for section, found in (("COMPONENTS", len(components)), ("PINS", len(pins)), ("NETS", len(net_pins))):
    if declared.get(section) != found:
        fail("%s declares %s %s but %d were read" % (def_file, declared.get(section), section, found))
core = pya.DBox()
for row in rows:
    core += row

print("pictures: %s, %d components, %d pins, %d nets" % (def_file, len(components), len(pins), len(net_pins)))


def placed_box(name):
    master, x, y, orient = components[name]
    width, height = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


unknown = sorted(set(master for master, x, y, orient in components.values() if master not in masters))
if unknown:
    fail("no LEF size for %s" % ", ".join(unknown))

# macros
macros = sorted(name for name, (master, x, y, orient) in components.items() if master.startswith("RM_"))
if not macros:
    fail("no SRAM macro in %s" % def_file)


def unit_of(name):
    best = None
    for index, (label, prefixes, color) in enumerate(units):
        for prefix in prefixes:
            if name.startswith(prefix) and (best is None or len(prefix) > best[1]):
                best = (index, len(prefix))
    return None if best is None else best[0]


# registers and macros keep their RTL path; everything else of the logic
# takes the unit that most of its nearest named neighbours in the netlist have
physical = re.compile(r"sg13g2_(fill|decap)")
unit = {}
spares = defaultdict(list)
clock_cells = []
logic = []
for name, (master, x, y, orient) in components.items():
    if physical.match(master):
        continue
    spare = spare_pattern.match(name)
    if spare:
        spares[spare.group(1)].append(name)
    elif name.startswith(clock_prefixes):
        clock_cells.append(name)
    elif name.startswith("u_"):
        index = unit_of(name)
        if index is None:
            fail("%s is in no unit of the picture" % name)
        unit[name] = index
        logic.append(name)
    else:
        logic.append(name)

named = Counter(unit.values())
for index, (label, prefixes, color) in enumerate(units):
    if named[index] == 0:
        fail("unit %s has no named cell" % label)
if not spares:
    fail("no spare cell (spare_<cluster>_...) in %s" % def_file)

graph_cells = set(logic)
cell_nets = defaultdict(list)
nets = []
for net, connections in net_pins.items():
    members = sorted(set(inst for inst, pin in connections if inst in graph_cells and not skipped_pins.match(pin)))
    if 1 < len(members) <= widest_net:
        for inst in members:
            cell_nets[inst].append(len(nets))
        nets.append(members)

frontier = sorted(unit)
while frontier:
    reached = set()
    for cell in frontier:
        for net in cell_nets[cell]:
            reached.update(other for other in nets[net] if other not in unit)
    assigned = []
    for cell in sorted(reached):
        votes = Counter()
        for net in cell_nets[cell]:
            votes.update(unit[other] for other in nets[net] if other in unit)
        assigned.append((cell, max(votes.items(), key=lambda vote: (vote[1], -vote[0]))[0]))
    for cell, index in assigned:
        unit[cell] = index
    frontier = [cell for cell, index in assigned]

untraced = [name for name in logic if name not in unit]
unit_cells = Counter(unit.values())
spare_cells = sum(len(members) for members in spares.values())
for index, (label, prefixes, color) in enumerate(units):
    print("pictures: unit %s, %d cells (%d named)" % (label, unit_cells[index], named[index]))
print("pictures: clock tree %d cells, not traced %d cells, spares %d cells in %d clusters" % (
    len(clock_cells), len(untraced), spare_cells, len(spares)))

# pins by interface
signal_pins = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
grouped = defaultdict(list)
for pin in signal_pins:
    if "at" not in pin:
        fail("pin %s is not placed" % pin["name"])
    matches = [index for index, (label, pattern, color) in enumerate(pin_groups) if re.match(pattern, pin["name"])]
    if len(matches) != 1:
        fail("pin %s is in %d pin groups" % (pin["name"], len(matches)))
    grouped[matches[0]].append(pin)
for index, (label, pattern, color) in enumerate(pin_groups):
    if not grouped[index]:
        fail("pin group %s has no pin" % label)


def side_of(point):
    x, y = point
    distances = {"south": y - die.bottom, "north": die.top - y, "west": x - die.left, "east": die.right - x}
    return min(distances, key=distances.get)


# drawing
# overlay layers are numbered from 1000, clear of the DEF's own
styles = {}


def style(number, color):
    styles[number] = color
    return number


die_layer = style(1000, 0x000000)
core_layer = style(1001, 0x424242)
region_layer = style(1002, 0xd7ecf5)
macro_layer = style(1003, 0xe0e0e0)
macro_frame_layer = style(1004, 0x424242)
text_layer = style(1005, 0x000000)
clock_layer = style(1090, clock_color)
untraced_layer = style(1091, untraced_color)
spare_layer = style(1092, spare_color)
marker_layer = style(1093, spare_color)
unit_layers = [style(1100 + index, color) for index, (label, prefixes, color) in enumerate(units)]
pin_layers = [style(1200 + index, color) for index, (label, pattern, color) in enumerate(pin_groups)]

# the stroke font's advance and line pitch, as parts of its size
text_size = 26.0
char_width = 0.9
line_pitch = 1.6
um_per_pixel = 1.3


class Sheet:
    def __init__(self, layout, cell):
        self.layout = layout
        self.cell = cell
        self.text_boxes = []

    def shapes(self, number):
        return self.cell.shapes(self.layout.layer(number, 0))

    def frame(self, number, box, width):
        outer = pya.Region(box.enlarged(width / 2, width / 2).to_itype(self.layout.dbu))
        inner = pya.Region(box.enlarged(-width / 2, -width / 2).to_itype(self.layout.dbu))
        self.shapes(number).insert(outer - inner)

    def text(self, string, x, y, size=text_size, rotation=0, halign="left", valign="bottom"):
        lines = string.split("\n")
        width = char_width * size * max(len(line) for line in lines)
        height = line_pitch * size * len(lines)
        left = {"left": 0.0, "center": -width / 2, "right": -width}[halign]
        bottom = {"bottom": 0.0, "center": -height / 2, "top": -height}[valign]
        box = pya.DBox(left, bottom, left + width, bottom + height)
        self.text_boxes.append(box.transformed(pya.DCplxTrans(1.0, 90.0 * rotation, False, x, y)))
        # offset copies thicken the stroke font, whose line is one pixel wide
        for dx, dy in ((0, 0), (um_per_pixel * 0.6, 0), (0, um_per_pixel * 0.6)):
            item = pya.DText(string, pya.DTrans(rotation, False, x + dx, y + dy), size, 2)
            item.halign = {"left": pya.HAlign.HAlignLeft, "center": pya.HAlign.HAlignCenter, "right": pya.HAlign.HAlignRight}[halign]
            item.valign = {"bottom": pya.VAlign.VAlignBottom, "center": pya.VAlign.VAlignCenter, "top": pya.VAlign.VAlignTop}[valign]
            self.shapes(text_layer).insert(item)

    def extent(self):
        box = pya.DBox()
        for number in styles:
            box += self.cell.dbbox_per_layer(self.layout.layer(number, 0))
        for text_box in self.text_boxes:
            box += text_box
        return box


def draw_outline(sheet, channels):
    sheet.frame(die_layer, die, 4.0)
    sheet.frame(core_layer, core, 1.5)
    if channels:
        for name, boxes in regions:
            for box in boxes:
                sheet.shapes(region_layer).insert(box)


def macro_lines(name, longest):
    parts = [part + "." for part in name.split(".")]
    parts[-1] = parts[-1][:-1]
    lines = [parts[0]]
    for part in parts[1:]:
        if len(lines[-1]) + len(part) <= longest:
            lines[-1] += part
        else:
            lines.append(part)
    return lines


# one label size for every macro, the largest that fits them all
longest = max(len(part) + 1 for name in macros for part in name.split("."))
label_size = None
for name in macros:
    box = placed_box(name)
    along, across = max(box.width(), box.height()), min(box.width(), box.height())
    fit = min(0.9 * along / (char_width * longest), 0.85 * across / (line_pitch * len(macro_lines(name, longest))))
    label_size = fit if label_size is None else min(label_size, fit)


def draw_macros(sheet):
    for name in macros:
        box = placed_box(name)
        sheet.shapes(macro_layer).insert(box)
        sheet.frame(macro_frame_layer, box, 2.5)
        rotation = 1 if box.height() > box.width() else 0
        sheet.text("\n".join(macro_lines(name, longest)), box.center().x, box.center().y, label_size, rotation,
                   "center", "center")


def draw_pins(sheet):
    tick, gap, bracket = 28.0, 10.0, 3.0
    placed = defaultdict(list)
    for index, (label, pattern, color) in enumerate(pin_groups):
        by_side = defaultdict(list)
        for pin in grouped[index]:
            by_side[side_of(pin["at"])].append(pin["at"])
        for side, points in sorted(by_side.items()):
            shapes = sheet.shapes(pin_layers[index])
            along = [x if side in ("south", "north") else y for x, y in points]
            low, high = min(along) - 2.0, max(along) + 2.0
            outward = -1 if side in ("south", "west") else 1
            edge = {"south": die.bottom, "north": die.top, "west": die.left, "east": die.right}[side]
            level = edge + outward * (tick + gap)
            marks = [(position - 1.0, position + 1.0, edge, edge + outward * tick) for position in along]
            marks.append((low, high, level, level + outward * bracket))
            for start, end, inner, outer in marks:
                inner, outer = sorted([inner, outer])
                if side in ("south", "north"):
                    shapes.insert(pya.DBox(start, inner, end, outer))
                else:
                    shapes.insert(pya.DBox(inner, start, outer, end))

            caption = "%s (%d)" % (label, len(points))
            length = char_width * text_size * len(caption)
            centre = (low + high) / 2
            if side in ("south", "north"):
                # a label that would overlap another drops a row, on a leader
                row = 0
                while any(centre + length / 2 + 20 > left and centre - length / 2 - 20 < right
                          for left, right in placed[(side, row)]):
                    row += 1
                placed[(side, row)].append((centre - length / 2, centre + length / 2))
                base = level + outward * (bracket + 8.0 + row * line_pitch * text_size)
                if row:
                    leader = sorted([level, base])
                    shapes.insert(pya.DBox(centre - 1.0, leader[0], centre + 1.0, leader[1]))
                sheet.text(caption, centre, base, halign="center", valign="top" if outward < 0 else "bottom")
            else:
                base = level + outward * (bracket + 12.0)
                sheet.text(caption, base, centre, halign="right" if outward < 0 else "left", valign="center")


def draw_legend(sheet, title, entries, columns):
    extent = sheet.extent()
    x, y = extent.left, extent.bottom - 50.0
    sheet.text(title, x, y, size=text_size * 1.2, valign="top")
    y -= line_pitch * text_size * 1.2 * len(title.split("\n")) + 10.0
    rows = (len(entries) + columns - 1) // columns
    for column in range(columns):
        widest = 0.0
        for row, (number, caption, kind) in enumerate(entries[column * rows:(column + 1) * rows]):
            top = y - row * line_pitch * text_size
            swatch = pya.DBox(x, top - text_size, x + 1.6 * text_size, top)
            if kind == "frame":
                sheet.frame(number, swatch.enlarged(-4.0, -4.0), 5.0)
            elif kind == "ticks":
                for step in range(5):
                    left = swatch.left + step * swatch.width() / 4.5
                    sheet.shapes(number).insert(pya.DBox(left, swatch.bottom, left + 2.0, swatch.top))
            else:
                sheet.shapes(number).insert(swatch)
            sheet.text(caption, x + 2.2 * text_size, top - text_size / 2, valign="center")
            widest = max(widest, char_width * text_size * len(caption))
        x += 2.2 * text_size + widest + 80.0


def render(sheet, order, path, canvas):
    view = pya.LayoutView()
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-lazy-rendering", "false"), ("apply-text-trans", "true"),
                       ("drawing-workers", str(threads))]:
        view.set_config(key, value)
    view.show_layout(sheet.layout, False)
    for source, color in order:
        properties = pya.LayerPropertiesNode()
        properties.source = "%s@1" % source
        properties.fill_color = color | 0xff000000
        properties.frame_color = color | 0xff000000
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = int(round(picture_width * canvas.height() / canvas.width()))
    view.save_image_with_options(path, picture_width, height, 0, 1, 0, canvas, False)
    print("pictures: %s, %d x %d px" % (path, picture_width, height))


def overlay(numbers):
    return [("%d/0" % number, styles[number]) for number in numbers]


# floorplan: cells by unit, spares marked, no wires
floorplan_layout = pya.Layout()
floorplan_layout.dbu = 1.0 / dbu
floorplan = Sheet(floorplan_layout, floorplan_layout.create_cell("floorplan"))
for name, index in unit.items():
    floorplan.shapes(unit_layers[index]).insert(placed_box(name))
for name in clock_cells:
    floorplan.shapes(clock_layer).insert(placed_box(name))
for name in untraced:
    floorplan.shapes(untraced_layer).insert(placed_box(name))
for cluster, members in sorted(spares.items()):
    extent = pya.DBox()
    for name in members:
        floorplan.shapes(spare_layer).insert(placed_box(name))
        extent += placed_box(name)
    floorplan.frame(marker_layer, pya.DBox(extent.center(), extent.center()).enlarged(18.0, 18.0), 5.0)
draw_outline(floorplan, True)
draw_macros(floorplan)
draw_pins(floorplan)

entries = []
for index, (label, prefixes, color) in enumerate(units):
    entries.append((unit_layers[index], "%s: %d (%d named)" % (label, unit_cells[index], named[index]), "fill"))
entries += [
    (clock_layer, "clock tree: %d cells" % len(clock_cells), "fill"),
    (untraced_layer, "no unit, mostly scan enable buffers: %d" % len(untraced), "fill"),
    (marker_layer, "spare clusters: %d, their %d cells black" % (len(spares), spare_cells), "frame"),
    (macro_layer, "SRAM macro: %d" % len(macros), "fill"),
    (region_layer, "channel fence region: %d" % len(regions), "fill"),
    (pin_layers[0], "pins: %d in %d groups" % (len(signal_pins), len(pin_groups)), "ticks"),
]
draw_legend(floorplan, "IOWA-MQM %s floorplan from %s\nstandard cells by RTL unit, registers by their name and "
            "other logic by the named cells next to it in the netlist" % (revision.upper(), def_file), entries, 3)

canvas = floorplan.extent().enlarged(40.0, 40.0)
um_per_pixel = canvas.width() / picture_width
floorplan_order = [region_layer, clock_layer, untraced_layer] + unit_layers + [spare_layer, core_layer, die_layer,
                                                               macro_layer, macro_frame_layer, marker_layer] + pin_layers + [text_layer]
render(floorplan, overlay(floorplan_order), "%s/%s_floorplan.png" % (out_dir, revision), canvas)

# routing: the DEF's signal wires on the same canvas
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
for switch in ("produce_special_routing", "produce_pins", "produce_labels", "produce_lef_pins", "produce_obstructions",
               "produce_blockages", "produce_placement_blockages", "produce_regions", "produce_cell_outlines",
               "produce_fills", "produce_via_geometry"):
    setattr(config, switch, False)
routing_layout = pya.Layout()
routing_layout.read(def_file, options)
routing_top = routing_layout.top_cell()
routing_top.prune_subcells()
wires = {}
for index in routing_layout.layer_indexes():
    info = routing_layout.get_info(index)
    if info.name in dict(routing_layers) and not routing_top.shapes(index).is_empty():
        wires[info.name] = info
missing = [name for name, color in routing_layers if name not in wires]
if missing:
    fail("no signal wires on %s in %s" % (", ".join(missing), def_file))
routing = Sheet(routing_layout, routing_top)
draw_outline(routing, False)
draw_macros(routing)
draw_pins(routing)
wire_order = []
entries = []
for name, color in routing_layers:
    info = wires[name]
    source = "%d/%d" % (info.layer, info.datatype) if info.layer >= 0 else info.name
    wire_order.append((source, color))
    entries.append((style(1300 + len(entries), color), name, "fill"))
entries += [
    (macro_layer, "SRAM macro: %d" % len(macros), "fill"),
    (pin_layers[0], "pins: %d in %d groups" % (len(signal_pins), len(pin_groups)), "ticks"),
]
draw_legend(routing, "IOWA-MQM %s signal routing from %s\nMetal1 to Metal5 of every signal and clock net, "
            "without the power grid" % (revision.upper(), def_file), entries, 3)
render(routing, overlay([macro_layer]) + wire_order + overlay([macro_frame_layer, core_layer, die_layer] + pin_layers +
                                                              [number for number in styles if number >= 1300] + [text_layer]),
       "%s/%s_routing.png" % (out_dir, revision), canvas)

#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tkinter
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]

# sign-off's capacitance factors on the kit's nominal extraction
CAPACITANCE_SCALE = {"slow": 1.12, "typical": 1.0, "fast": 0.88}

# positions in um, budgets in ns
POSITION_TOLERANCE = 0.0005

PLAN_TOLERANCE = 0.01


class CannotRead(Exception):
    pass


failures = []


def result(name, ok, detail):
    print(f"check {name}: {'pass' if ok else 'FAIL'}, {detail}")
    if not ok:
        failures.append(name)


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotRead(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def shorten(items, count=5):
    items = sorted(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(items[:count]) + more


# def

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise CannotRead(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units[1])
    die = [int(value) / scale for value in die.groups()]
    pins = {}
    for entry in re.split(r"^\s*- ", section[2], flags=re.M)[1:]:
        name = unescape(entry.split()[0])
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise CannotRead(f"{path}: pin {name} is not placed")
            x0, y0, orient = int(place[1]), int(place[2]), place[3]
            for layer, *box in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [ORIENT[orient](int(box[0]), int(box[1])), ORIENT[orient](int(box[2]), int(box[3]))]
                xs = sorted(x0 + corner[0] for corner in corners)
                ys = sorted(y0 + corner[1] for corner in corners)
                shapes.append((layer, xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
        if not direction or not shapes:
            raise CannotRead(f"{path}: pin {name} has no direction or no shape")
        pins[name] = {"direction": direction[1], "use": use[1] if use else "SIGNAL", "shapes": shapes}
    if len(pins) != int(section[1]):
        raise CannotRead(f"{path} declares {section[1]} pins and holds {len(pins)}")
    return die, pins


# lef

def read_lef(path, design):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}", text, re.M | re.S)
    if not macro:
        raise CannotRead(f"{path} has no macro {design}")
    body = macro[1]
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    origin = (float(origin[1]), float(origin[2])) if origin else (0.0, 0.0)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION (\w+) ;", pin, re.M)
        use = re.search(r"^\s*USE (\w+) ;", pin, re.M)
        shapes = []
        for port in re.findall(r"^\s*PORT\n(.*?)^\s*END\s*$", pin, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    box = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", line.split("RECT", 1)[1])][-4:]
                    if len(box) != 4:
                        raise CannotRead(f"{path}: pin {name} has a rectangle that is not read: {line.strip()}")
                    shapes.append((layer, box[0] - origin[0], box[1] - origin[1], box[2] - origin[0], box[3] - origin[1]))
                elif words and words[0] not in ("END",):
                    raise CannotRead(f"{path}: pin {name} has a port line that is not read: {line.strip()}")
        if not direction or not shapes:
            raise CannotRead(f"{path}: pin {name} has no direction or no shape")
        pins[unescape(name)] = {"direction": direction[1], "use": use[1] if use else "SIGNAL", "shapes": shapes}
    return size, pins


def same_shapes(first, second, offset):
    moved = sorted((layer, x0 + offset[0], y0 + offset[1], x1 + offset[0], y1 + offset[1]) for layer, x0, y0, x1, y1 in first)
    second = sorted(second)
    return len(moved) == len(second) and all(
        a[0] == b[0] and all(abs(p - q) <= POSITION_TOLERANCE for p, q in zip(a[1:], b[1:])) for a, b in zip(moved, second))


def check_lef(views, design, die, def_pins):
    size, lef_pins = read_lef(views / f"{design}.lef", design)
    width, height = die[2] - die[0], die[3] - die[1]
    result("lef_size", bool(size) and abs(float(size[1]) - width) <= POSITION_TOLERANCE
           and abs(float(size[2]) - height) <= POSITION_TOLERANCE,
           f"{size[1]} x {size[2]} um against the die's {width:g} x {height:g} um" if size else "no SIZE")
    missing = set(def_pins) - set(lef_pins)
    extra = set(lef_pins) - set(def_pins)
    wrong_direction = [name for name in set(def_pins) & set(lef_pins)
                       if (lef_pins[name]["direction"], lef_pins[name]["use"]) != (def_pins[name]["direction"], def_pins[name]["use"])]
    moved = [name for name in set(def_pins) & set(lef_pins)
             if not same_shapes(lef_pins[name]["shapes"], def_pins[name]["shapes"], die[:2])]
    problems = []
    if missing:
        problems.append(f"missing {shorten(missing)}")
    if extra:
        problems.append(f"not in the DEF {shorten(extra)}")
    if wrong_direction:
        problems.append(f"direction or use differs on {shorten(wrong_direction)}")
    for name in sorted(moved)[:5]:
        lef_shape = sorted(lef_pins[name]["shapes"])[0]
        def_shape = sorted(def_pins[name]["shapes"])[0]
        problems.append(f"{name} at {lef_shape[0]} ({lef_shape[1]:.3f}, {lef_shape[2]:.3f}), "
                        f"the DEF has {def_shape[0]} ({def_shape[1]:.3f}, {def_shape[2]:.3f})")
    if len(moved) > 5:
        problems.append(f"{len(moved) - 5} more pins moved")
    supplies = sum(pin["use"] in ("POWER", "GROUND") for pin in def_pins.values())
    result("lef_pins", not problems,
           "; ".join(problems) if problems else
           f"{len(def_pins)} pins ({supplies} supply) on the DEF's layers, positions and directions")


def check_pin_order(views, design, die, def_pins):
    lines = read_text(views / f"{design}.pins").splitlines()
    if not lines or lines[0].split() != ["pin", "edge", "layer", "offset_um", "x_um", "y_um"]:
        raise CannotRead(f"{views / design}.pins has no column line")
    rows = []
    for line in lines[1:]:
        words = line.split()
        if len(words) != 6:
            raise CannotRead(f"{design}.pins: line not read: {line}")
        rows.append((words[0], words[1], words[2], *map(float, words[3:])))
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    listed = [row[0] for row in rows]
    if sorted(listed) != sorted(signals):
        problems.append(f"lists {len(listed)} pins, the DEF has {len(signals)} signal pins")
    for name, edge, layer, offset, x, y in rows:
        if name not in signals:
            continue
        shape = signals[name]["shapes"][0]
        centre = ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
        gaps = {"south": centre[1] - die[1], "west": centre[0] - die[0], "north": die[3] - centre[1], "east": die[2] - centre[0]}
        if (edge != min(gaps, key=gaps.get) or layer != shape[0]
                or abs(x - centre[0]) > POSITION_TOLERANCE or abs(y - centre[1]) > POSITION_TOLERANCE):
            problems.append(f"{name} listed on {edge} {layer} ({x:.3f}, {y:.3f}), the DEF has {shape[0]} ({centre[0]:.3f}, {centre[1]:.3f})")
    for edge in ("south", "west", "north", "east"):
        offsets = [row[3] for row in rows if row[1] == edge]
        if offsets != sorted(offsets):
            problems.append(f"the {edge} edge is not listed in order")
    counts = ", ".join(f"{sum(row[1] == edge for row in rows)} {edge}" for edge in ("south", "west", "north", "east"))
    result("pin_order", not problems, "; ".join(problems[:6]) if problems else f"{len(rows)} pins as placed: {counts}")


# verilog

def read_netlist(path, design):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(design)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise CannotRead(f"{path} has no module {design}")
    body = module[2]
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = unescape(name)
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    buses = {}
    for bus, names in re.findall(r"^\s*(?:input|output|inout|wire)\s+(?:wire\s+)?(\[\d+:\d+\])\s*([^;]+);", body, re.M):
        for name in names.split(","):
            buses[unescape(name)] = bus
    connections = {}
    aliases = []
    instances = 0
    statements = re.split(r";", body)
    for statement in statements:
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.fullmatch(r"assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\[\d+\])?|\d+'b[01])", statement)
            if not match:
                raise CannotRead(f"{path}: assignment not read: {statement[:80]}")
            nets = [unescape(net) for net in match.groups() if not re.match(r"\d+'b", net)]
            for net in nets:
                connections[net] = connections.get(net, 0) + 1
            if len(nets) == 2:
                aliases.append(nets)
            continue
        instance = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise CannotRead(f"{path}: statement not read: {statement[:80]}")
        instances += 1
        for pin, net in re.findall(r"\.([\w$]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", instance[3]):
            if not net or re.match(r"\d+'b", net):
                continue
            if net.startswith("{"):
                raise CannotRead(f"{path}: concatenation not read on {instance[2]}")
            net = unescape(net)
            if net in buses:
                raise CannotRead(f"{path}: whole bus {net} on {instance[2]}, not read")
            connections[net] = connections.get(net, 0) + 1
    for port in ports:
        connections[port] = connections.get(port, 0) + 1
    return ports, connections, instances, aliases


# liberty

class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def value_list():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group_body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                args = value_list()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = args
                    if tokens[position] == ";":
                        position += 1
            else:
                raise CannotRead(f"{path}: unexpected '{tokens[position]}' after {name}")
        position += 1

    try:
        if tokens[0] != "library" or tokens[1] != "(":
            raise CannotRead(f"{path} is not a Liberty library")
        position = 1
        library = Group("library", value_list())
        if tokens[position] != "{":
            raise CannotRead(f"{path}: no library body")
        position += 1
        group_body(library)
    except IndexError:
        raise CannotRead(f"{path} ends inside a group")
    return library


def liberty_ports(library, design):
    cells = [cell for cell in library.find("cell") if cell.args == [design]]
    if len(cells) != 1:
        raise CannotRead(f"the library {library.args} has no single cell {design}")
    cell = cells[0]
    types = {group.args[0]: group.attributes for group in library.find("type")}
    ports = {}
    for pin in cell.find("pin"):
        ports[pin.args[0]] = pin
    for bus in cell.find("bus"):
        kind = types.get(bus.attributes.get("bus_type"))
        if not kind:
            raise CannotRead(f"bus {bus.args[0]} has no type")
        low, high = sorted((int(kind["bit_from"]), int(kind["bit_to"])))
        bits = {pin.args[0]: pin for pin in bus.find("pin")}
        for bit in range(low, high + 1):
            name = f"{bus.args[0]}[{bit}]"
            if name not in bits:
                raise CannotRead(f"bus {bus.args[0]} gives no pin for bit {bit}")
            pin = bits[name]
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            ports[name] = pin
    return cell, ports


def table_value(library, table, at):
    template = {group.args[0]: group for group in library.find("lu_table_template")}.get(table.args[0] if table.args else "scalar")
    values = [[float(value) for value in row.split(",")] for row in table.attributes["values"]]
    if template is None:
        return values[0][0]
    axes = []
    for number in ("1", "2"):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        axes.append((variable, [float(value) for value in index[0].split(",")]))

    def along(points, row, value):
        if len(points) == 1:
            return row[0]
        for step in range(len(points) - 1):
            if value <= points[step + 1] or step == len(points) - 2:
                share = (value - points[step]) / (points[step + 1] - points[step])
                return row[step] + share * (row[step + 1] - row[step])

    if len(axes) == 1:
        return along(axes[0][1], values[0], at(axes[0][0]))
    first = [along(axes[1][1], row, at(axes[1][0])) for row in values]
    return along(axes[0][1], first, at(axes[0][0]))


# sdc, read in a Tcl interpreter with the commands that set port budgets

SDC_COMMANDS = r"""
proc unknown {args} { error "command not read: [lindex $args 0]" }
set clocks {}
set uncertainty {}
set delays {}
set loads {}
set held {}
proc match_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set hits [lsearch -all -inline -exact $::all_ports $pattern]
    if {![llength $hits]} {
      set hits [lsearch -all -inline -glob $::all_ports [string map {[ \[ ] \]} $pattern]]
    }
    if {![llength $hits]} { error "no port matches $pattern" }
    lappend found {*}$hits
  }
  return $found
}
proc get_ports {args} { match_ports [concat {*}$args] }
proc get_clocks {args} { concat {*}$args }
proc all_inputs {} { return $::input_ports }
proc all_outputs {} { return $::output_ports }
proc all_clocks {} { dict keys $::clocks }
proc current_design {args} {}
proc source {file} {}
proc at_mean_arrival {clock} { list -clock $clock }
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  dict set ::clocks $name [lindex $args [expr {[lsearch $args -period] + 1}]]
}
proc set_clock_uncertainty {args} {
  if {[lsearch $args -setup] >= 0 || [lsearch $args -hold] < 0} {
    foreach clock [lindex $args end] { dict set ::uncertainty $clock [lindex $args end-1] }
  }
}
proc port_delay {kind args} {
  set clock [lindex $args [expr {[lsearch $args -clock] + 1}]]
  set side [expr {[lsearch $args -max] >= 0 ? "max" : [lsearch $args -min] >= 0 ? "min" : "both"}]
  set value [lindex $args end-1]
  foreach port [lindex $args end] { lappend ::delays [list $kind $port $clock $side $value] }
}
proc set_input_delay {args} { port_delay input {*}$args }
proc set_output_delay {args} { port_delay output {*}$args }
proc set_load {value ports} { foreach port $ports { dict set ::loads $port $value } }
proc set_case_analysis {value ports} { lappend ::held {*}$ports }
foreach command {set_driving_cell set_timing_derate set_max_fanout set_max_delay set_false_path set_propagated_clock} {
  proc $command {args} {}
}
"""


def read_sdc(path, ports):
    interpreter = tkinter.Tcl()
    # the models hold the test pins low, as the functional mode does
    interpreter.eval("unset -nocomplain ::env(TEST_PINS_FREE)")
    interpreter.eval(SDC_COMMANDS)
    interpreter.call("set", "all_ports", tuple(ports))
    interpreter.call("set", "input_ports", tuple(name for name, way in ports.items() if way == "input"))
    interpreter.call("set", "output_ports", tuple(name for name, way in ports.items() if way == "output"))
    try:
        interpreter.eval(f"set file [open {{{path}}}]; set text [read $file]; close $file; eval $text")
    except tkinter.TclError as error:
        raise CannotRead(f"{path}: {error}")

    def dictionary(name):
        words = interpreter.splitlist(interpreter.eval(f"set ::{name}"))
        return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}

    delays = [interpreter.splitlist(entry) for entry in interpreter.splitlist(interpreter.eval("set ::delays"))]
    held = set(interpreter.splitlist(interpreter.eval("set ::held")))
    return dictionary("clocks"), dictionary("uncertainty"), dictionary("loads"), delays, held


def read_plan_budgets(path):
    text = read_text(path)
    section = re.search(r"^Ports\n-+\n(.*?)^\S[^\n]*\n-+\n", text, re.M | re.S)
    if not section:
        raise CannotRead(f"{path} has no Ports section")
    rows = re.findall(r"^\s*\* - (.*?)(?=^\s*\* - |\Z)", section[1], re.M | re.S)
    budgets = []
    for row in rows[1:]:
        row = re.split(r"\n[ \t]*\n(?=\S)", row)[0]
        cells = [cell.strip() for cell in re.split(r"^[ \t]*-(?:[ \t]|$)", "- " + row, flags=re.M)[1:]]
        if len(cells) != 5:
            raise CannotRead(f"{path}: Ports row not read: {row[:60]}")
        prefix = re.findall(r"``([\w]+)``", cells[0])
        for value, sides in re.findall(r"([\d.]+) ns (in and out|in|out)", cells[4]):
            kinds = {"in": ["input"], "out": ["output"], "in and out": ["input", "output"]}[sides]
            budgets.extend((prefix, kind, float(value)) for kind in kinds)
    if not budgets:
        raise CannotRead(f"{path}: no budget in the Ports section")
    return budgets


def check_port_timing(views, design, plan, sdc_path, netlist_ports, connections):
    clocks, uncertainty, loads, delays, held = read_sdc(sdc_path, netlist_ports)
    budget = {}
    for kind, port, clock, side, value in delays:
        if side in ("max", "both"):
            if clock not in clocks:
                raise CannotRead(f"{sdc_path}: {port} refers to clock {clock}, which is not created")
            budget[(kind, port)] = (clock, clocks[clock] - float(value) - uncertainty.get(clock, 0.0))

    # budgets of the plan against the constraints
    problems = []
    covered = 0
    for prefixes, side, value in read_plan_budgets(plan):
        names = [port for (kind, port) in budget if kind == side and any(port.startswith(prefix) for prefix in prefixes)]
        if not names:
            problems.append(f"no {side} of {'/'.join(prefixes)} is constrained")
        for port in names:
            covered += 1
            if abs(budget[(side, port)][1] - value) > PLAN_TOLERANCE:
                problems.append(f"{port} {side}: {budget[(side, port)][1]:.3f} ns in the constraints, {value} ns in the plan")
    result("budgets", not problems, "; ".join(problems[:6]) if problems else
           f"{covered} port budgets of the plan equal the constraints' period less delay and uncertainty")

    # the slow model against the budgets, from the mean register clock
    library = parse_liberty(views / f"{design}_slow.lib")
    cell, ports = liberty_ports(library, design)
    arrival = {}
    for line in read_text(views / f"{design}_slow.clocks").splitlines():
        words = line.split()
        if len(words) != 2:
            raise CannotRead(f"{design}_slow.clocks: line not read: {line}")
        arrival[words[0]] = float(words[1])
    problems = []
    worst = {}
    unread = []
    for (kind, port), (clock, allowed) in sorted(budget.items()):
        if port in held:
            continue
        if connections.get(port, 0) < 2:
            unread.append(port)
            continue
        if clock not in arrival:
            raise CannotRead(f"no mean arrival for {clock} in {design}_slow.clocks")
        pin = ports.get(port)
        if pin is None:
            problems.append(f"{port} is not in the model")
            continue
        wanted = ("setup_rising",) if kind == "input" else ("rising_edge",)
        tables = ("rise_constraint", "fall_constraint") if kind == "input" else ("cell_rise", "cell_fall")
        # the load axis counts the port's own wire, which the model gives as
        # the pin's capacitance, beside the load outside
        load = float(pin.attributes.get("capacitance", 0.0)) + loads.get(port, 0.0)
        values = [table_value(library, table, lambda variable: load if "capacitance" in variable else 0.0)
                  for timing in pin.find("timing")
                  if timing.attributes.get("timing_type") in wanted and timing.attributes.get("related_pin") == clock
                  for table in timing.groups if table.kind in tables]
        if not values:
            problems.append(f"{port} has no {wanted[0]} arc to {clock}")
            continue
        used = max(values) + arrival[clock] if kind == "input" else max(values) - arrival[clock]
        margin = allowed - used
        if margin < 0:
            problems.append(f"{port} {kind} takes {used:.3f} ns of {allowed:.3f} ns")
        if kind not in worst or margin < worst[kind][0]:
            worst[kind] = (margin, port, used, allowed)
    detail = "; ".join(f"least {kind} margin {margin:.3f} ns at {port} ({used:.3f} of {allowed:.3f} ns)"
                       for kind, (margin, port, used, allowed) in sorted(worst.items()))
    if unread:
        detail += f"; {len(unread)} inputs reach nothing ({shorten(unread)})"
    result("port_timing", not problems and bool(worst),
           "; ".join(problems[:6]) + (f" ({len(problems)} ports)" if len(problems) > 6 else "") if problems else
           f"slow model from the mean register clock ({', '.join(f'{clock} {time:.3f} ns' for clock, time in sorted(arrival.items()))}): {detail}")


def check_models(views, design, netlist_ports, lef_supplies):
    for corner in CORNERS:
        library = parse_liberty(views / f"{design}_{corner}.lib")
        cell, ports = liberty_ports(library, design)
        problems = []
        missing = set(netlist_ports) - set(ports)
        extra = set(ports) - set(netlist_ports)
        if missing:
            problems.append(f"missing {shorten(missing)}")
        if extra:
            problems.append(f"not in the netlist {shorten(extra)}")
        wrong = [name for name in set(ports) & set(netlist_ports) if ports[name].attributes.get("direction") != netlist_ports[name]]
        if wrong:
            problems.append(f"direction differs on {shorten(wrong)}")
        supplies = sorted(group.args[0] for group in cell.find("pg_pin"))
        if supplies != sorted(lef_supplies):
            problems.append(f"supply pins {supplies}, the LEF has {sorted(lef_supplies)}")
        result(f"liberty_ports_{corner}", not problems, "; ".join(problems) if problems else
               f"{len(ports)} ports with the netlist's directions, supplies {', '.join(supplies)}")


def check_power_netlist(views, design, netlist_ports, instances, lef_supplies):
    ports, connections, power_instances, _ = read_netlist(views / f"{design}_power.v", design)
    signal_ports = {name: way for name, way in ports.items() if name not in lef_supplies}
    problems = []
    if signal_ports != netlist_ports:
        problems.append(f"signal ports differ: {shorten(set(signal_ports) ^ set(netlist_ports))}")
    if sorted(set(ports) - set(signal_ports)) != sorted(lef_supplies):
        problems.append(f"supply ports {sorted(set(ports) - set(signal_ports))}, the LEF has {sorted(lef_supplies)}")
    if power_instances != instances:
        problems.append(f"{power_instances} instances, the netlist without supplies has {instances}")
    unfed = [supply for supply in lef_supplies if connections.get(supply, 0) < 2]
    if unfed:
        problems.append(f"nothing on {', '.join(unfed)}")
    result("netlist_power", not problems, "; ".join(problems) if problems else
           f"{power_instances} instances, the same signal ports, supply ports {', '.join(sorted(lef_supplies))}")


def check_spef(views, design, connections, aliases):
    wanted = {net for net, count in connections.items() if count >= 2}
    for corner in CORNERS:
        path = views / f"{design}_{corner}.spef"
        names = {}
        annotated = set()
        unit = None
        section = None
        try:
            with open(path, errors="replace") as spef:
                for line in spef:
                    if line.startswith("*C_UNIT"):
                        words = line.split()
                        unit = (float(words[1]), words[2])
                    elif line.startswith("*NAME_MAP"):
                        section = "map"
                    elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                        section = None
                    if section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                        key, name = line.split(None, 1)
                        names[key] = unescape(name)
                    if line.startswith("*D_NET"):
                        key = line.split()[1]
                        annotated.add(names.get(key, unescape(key)))
        except OSError as error:
            raise CannotRead(f"cannot read {path}: {error.strerror}")
        problems = []
        if unit is None or unit[1] != "PF" or abs(unit[0] - CAPACITANCE_SCALE[corner]) > 1e-9:
            problems.append(f"C_UNIT {unit} where sign-off's {corner} corner takes {CAPACITANCE_SCALE[corner]} PF")
        # an assignment joins two names on one extracted net
        for first, second in aliases:
            if first in annotated or second in annotated:
                annotated |= {first, second}
        missing = wanted - annotated
        if missing:
            problems.append(f"{len(missing)} of {len(wanted)} nets missing, {shorten(missing)}")
        if not annotated:
            problems.append("no net")
        result(f"spef_{corner}", not problems, "; ".join(problems) if problems else
               f"{len(annotated)} nets, every one of the netlist's {len(wanted)} connected nets, C_UNIT {unit[0]:g} PF")


def check_gds(views, design, die):
    try:
        import klayout.db
    except ImportError:
        raise CannotRead("the klayout module is missing, the GDS is not read")
    layout = klayout.db.Layout()
    try:
        layout.read(str(views / f"{design}.gds"))
    except RuntimeError as error:
        raise CannotRead(f"{design}.gds: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    # the merge brings the kit's whole cell library, and its unused cells
    # stand as top cells of their own
    spare_tops = [name for name in tops if name != design]
    foreign = [name for name in spare_tops if not re.match(r"sg13g2_|RM_IHPSG13_", name)]
    problems = []
    if design not in tops:
        problems.append(f"no top cell {design}, tops {shorten(tops)}")
    elif foreign:
        problems.append(f"top cells other than the design and the kit's: {shorten(foreign)}")
    else:
        box = layout.cell(design).dbbox()
        if box.left > die[0] + POSITION_TOLERANCE or box.bottom > die[1] + POSITION_TOLERANCE \
                or box.right < die[2] - POSITION_TOLERANCE or box.top < die[3] - POSITION_TOLERANCE:
            problems.append(f"the drawing ({box.left}, {box.bottom}, {box.right}, {box.top}) does not cover the die")
    result("gds", not problems, "; ".join(problems) if problems else
           f"top cell {design} over the die, and {len(spare_tops)} unused kit cells as tops of their own")


# timing reports of scripts/view_timing.tcl

MODES = ["func", "shift"]
COMPARED_CORNERS = ["slow", "fast"]
SLACK_TOLERANCE = 1e-6
MACHINE_TEXT = re.compile(r"^\s*source\b|/opt/|/var/|/work/|/home/|/tmp/|\bbuild/|::env|at_mean_arrival|mean_clock_arrival", re.M)


def read_timing(path):
    text = read_text(path)
    lines = text.splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRead(f"{path} has no end line, the timing session did not finish")
    report = {"worst": {}, "ports": {"derated": {}, "plain": {}}, "reference": {}}
    for line in lines[:-1]:
        words = line.split()
        if words[:1] in (["corner"], ["sdc"]):
            report[words[0]] = words[1]
        elif words[:2] == ["worst", "setup"] and len(words) == 5:
            report["worst"]["derated"] = (float(words[2]), float(words[4]))
        elif words[:3] == ["plain", "worst", "setup"] and len(words) == 6:
            report["worst"]["plain"] = (float(words[3]), float(words[5]))
        elif words[:1] == ["reference"] and len(words) == 4:
            report["reference"][words[1]] = (words[2], float(words[3]))
        elif words[:1] in (["derated"], ["plain"]) and len(words) == 7:
            values = [None if value in ("none", "Inf", "-Inf", "inf", "-inf") else float(value) for value in words[3:]]
            report["ports"][words[0]][words[1]] = (words[2], values)
        else:
            raise CannotRead(f"{path}: line not read: {line}")
    if not report["ports"]["derated"] or "derated" not in report["worst"]:
        raise CannotRead(f"{path} has no port slacks")
    return report


def check_standalone_sdc(sdc_dir, design, timing, netlist_ports):
    for mode in MODES:
        for corner in CORNERS:
            path = sdc_dir / f"{design}_{mode}_{corner}.sdc"
            text = read_text(path)
            found = sorted(set(match.group(0).strip() for match in MACHINE_TEXT.finditer(text)))
            result(f"sdc_text_{mode}_{corner}", not found,
                   f"{path.name} names {', '.join(found)}" if found else
                   f"{path.name} sources nothing and names no path of the build machine")
        for corner in COMPARED_CORNERS:
            project = read_timing(timing / f"project_{mode}_{corner}.txt")
            alone = read_timing(timing / f"standalone_{mode}_{corner}.txt")
            problems = []
            if project.get("corner") != corner or alone.get("corner") != corner:
                problems.append(f"reports of corners {project.get('corner')} and {alone.get('corner')}")
            expected = {name for name in netlist_ports if name not in ("clk", "axi_clk")}
            for label, report in (("project", project), ("standalone", alone)):
                missing = expected - set(report["ports"]["derated"])
                if missing:
                    problems.append(f"{label} report lacks {shorten(missing)}")
            largest = 0.0
            differing = []
            for port, (direction, values) in project["ports"]["derated"].items():
                other = alone["ports"]["derated"].get(port)
                if other is None:
                    continue
                for first, second in zip(values, other[1]):
                    if (first is None) != (second is None):
                        differing.append(port)
                    elif first is not None:
                        gap = abs(first - second)
                        largest = max(largest, gap)
                        if gap > SLACK_TOLERANCE:
                            differing.append(port)
            worst_gap = max(abs(a - b) for a, b in zip(project["worst"]["derated"], alone["worst"]["derated"]))
            if worst_gap > SLACK_TOLERANCE:
                problems.append(f"whole-design slack differs by {worst_gap:.6f} ns")
            if differing:
                problems.append(f"port slack differs at {shorten(set(differing))} (up to {largest:.6f} ns)")
            setup, hold = alone["worst"]["derated"]
            result(f"standalone_sdc_{mode}_{corner}", not problems, "; ".join(problems) if problems else
                   f"{len(project['ports']['derated'])} ports, setup and hold slack of each equal with the project's "
                   f"constraints and with {design}_{mode}_{corner}.sdc (largest gap {largest:.6f} ns; "
                   f"design setup {setup:.3f} ns, hold {hold:.3f} ns)")


# the models against flat timing, at the models' conditions: zero port
# delays from the clock edge at the port, no driving cells, 10 fF loads

PESSIMISM_BOUND = 0.010
TOP_DERATE = {"max": 1.05, "min": 0.95}

# the timer keeps times in single precision, 2^-24 of a time near the
# 15.625 ns period being 1e-6 ns, and a path of a few tens of arcs adds a
# few tens of such steps; the reports print slack to 1e-6 ns
TIMER_STEPS = 2e-5


def rounding(value):
    # the writer prints six significant digits
    if value == 0:
        return 5e-7 + TIMER_STEPS
    return 0.5 * 10 ** (math.floor(math.log10(abs(value))) - 5) + TIMER_STEPS


def load_axis_error(library, table, load):
    """Linear interpolation error along the load axis at the clock's zero slew: h^2/8 |f''|."""
    template = {group.args[0]: group for group in library.find("lu_table_template")}.get(table.args[0])
    if template is None:
        return 0.0
    loads = None
    position = None
    for number, key in (("1", 0), ("2", 1)):
        if "capacitance" in template.attributes.get(f"variable_{number}", ""):
            index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            loads = [float(value) for value in index[0].split(",")]
            position = key
    if loads is None or len(loads) < 3:
        return 0.0
    rows = [[float(value) for value in row.split(",")] for row in table.attributes["values"]]
    curve = rows[0] if position == 1 else [row[0] for row in rows]
    step = next((i for i in range(len(loads) - 1) if load <= loads[i + 1]), len(loads) - 2)
    middle = min(max(step, 1), len(loads) - 2)
    slopes = [(curve[i + 1] - curve[i]) / (loads[i + 1] - loads[i]) for i in (middle - 1, middle)]
    curvature = abs(slopes[1] - slopes[0]) / ((loads[middle + 1] - loads[middle - 1]) / 2)
    width = loads[step + 1] - loads[step]
    return width * width / 8 * curvature


def compare_arcs(views, design, corner, report, bounded, periods, loads):
    library = parse_liberty(views / f"{design}_{corner}.lib")
    cell, ports = liberty_ports(library, design)
    flat = report["ports"]["derated"]
    rows = {}
    for name, pin in ports.items():
        if name not in flat or name in bounded:
            continue
        values = flat[name][1]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if clock not in periods:
                continue
            for table in timing.groups:
                if table.kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                edge = 0 if "rise" in table.kind else 1
                load = float(pin.attributes.get("capacitance", 0.0)) + loads.get(name, 0.0)
                model = table_value(library, table, lambda variable: load if "capacitance" in variable else 0.0)
                if kind == "setup_rising" and values[edge] is not None:
                    arcs = [("setup", model, periods[clock] - values[edge], rounding(model))]
                elif kind == "hold_rising" and values[2 + edge] is not None:
                    arcs = [("hold", model, -values[2 + edge], rounding(model))]
                elif kind == "rising_edge":
                    # the early arcs are the groups with an sdf_cond, and the
                    # chip's derates apply to both, as to any cell's arcs
                    error = rounding(model) + load_axis_error(library, table, load)
                    arcs = []
                    if "sdf_cond" in timing.attributes:
                        if values[2 + edge] is not None:
                            arcs.append(("clock_to_output_min", TOP_DERATE["min"] * model, values[2 + edge],
                                         TOP_DERATE["min"] * error))
                    elif values[edge] is not None:
                        arcs.append(("clock_to_output_max", TOP_DERATE["max"] * model, periods[clock] - values[edge],
                                     TOP_DERATE["max"] * error))
                else:
                    continue
                for arc, figure, flat_figure, bound in arcs:
                    # positive differences are pessimistic in the model
                    gap = figure - flat_figure if arc != "clock_to_output_min" else flat_figure - figure
                    rows.setdefault(arc, []).append((gap, bound, f"{name} {table.kind}"))
    return rows


def check_model_arcs(views, design, timing, sdc_path, netlist_ports):
    clocks, uncertainty, loads, delays, held = read_sdc(sdc_path, netlist_ports)
    bounded = set(re.findall(r"^set_max_delay .*-from \[get_ports (\w+)\]", read_text(sdc_path), re.M))
    for corner in COMPARED_CORNERS:
        report = read_timing(timing / f"arcs_{corner}.txt")
        if report.get("corner") != corner:
            raise CannotRead(f"arcs_{corner}.txt is a report of corner {report.get('corner')}")
        rows = compare_arcs(views, design, corner, report, bounded, clocks, loads)
        problems = []
        summary = []
        for arc in ("setup", "hold", "clock_to_output_max", "clock_to_output_min"):
            found = rows.get(arc, [])
            if not found:
                problems.append(f"no {arc} arc compared")
                continue
            gaps = [gap for gap, bound, label in found]
            optimistic = [(gap, bound, label) for gap, bound, label in found if gap < -bound]
            pessimistic = [(gap, bound, label) for gap, bound, label in found if gap > bound + PESSIMISM_BOUND]
            for gap, bound, label in optimistic[:3]:
                problems.append(f"{arc} {label} optimistic by {-gap * 1000:.2f} ps, bound {bound * 1000:.3f} ps")
            for gap, bound, label in pessimistic[:3]:
                problems.append(f"{arc} {label} pessimistic by {gap * 1000:.2f} ps")
            largest = max(found, key=lambda row: abs(row[0]))
            summary.append(f"{arc} {len(found)} arcs, mean {sum(gaps) / len(gaps) * 1000:+.2f} ps, "
                           f"worst {largest[0] * 1000:+.2f} ps at {largest[2]}, "
                           f"bounds {max(bound for gap, bound, label in found) * 1000:.3f} ps optimistic and "
                           f"{(max(bound for gap, bound, label in found) + PESSIMISM_BOUND) * 1000:.3f} ps pessimistic")
        result(f"model_arcs_{corner}", not problems, "; ".join(problems) if problems else
               "model less flat timing, positive where the model is pessimistic: " + "; ".join(summary) +
               (f"; not compared, bounded by set_max_delay: {', '.join(sorted(bounded))}" if bounded else ""))

        # informative: the same arcs against sign-off's timer
        other = timing / f"arcs_{corner}_openroad.txt"
        if other.is_file():
            rows = compare_arcs(views, design, corner, read_timing(other), bounded, clocks, loads)
            print(f"note model_arcs_{corner} against OpenROAD's timer: " + "; ".join(
                f"{arc} mean {sum(g for g, b, l in found) / len(found) * 1000:+.2f} ps, "
                f"from {min(g for g, b, l in found) * 1000:+.2f} to {max(g for g, b, l in found) * 1000:+.2f} ps"
                for arc, found in sorted(rows.items())))


def check_clock_latency(views, design):
    for corner in CORNERS:
        library = parse_liberty(views / f"{design}_{corner}.lib")
        cell, ports = liberty_ports(library, design)
        arrival = {}
        for line in read_text(views / f"{design}_{corner}.clocks").splitlines():
            words = line.split()
            if len(words) != 2:
                raise CannotRead(f"{design}_{corner}.clocks: line not read: {line}")
            arrival[words[0]] = float(words[1])
        problems = []
        details = []
        for clock in ("clk", "axi_clk"):
            pin = ports.get(clock)
            if pin is None or clock not in arrival:
                problems.append(f"no {clock} pin or mean arrival")
                continue
            latency = {}
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type", "")
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    for table in timing.groups:
                        if table.kind == "cell_rise":
                            latency[kind[:3]] = table_value(library, table, lambda variable: 0.0)
            if set(latency) != {"min", "max"}:
                problems.append(f"{clock} has no rising clock tree path in the model")
                continue
            mean = arrival[clock]
            if not latency["min"] <= mean <= latency["max"]:
                problems.append(f"{clock} mean arrival {mean:.3f} ns outside the model's {latency['min']:.3f} to {latency['max']:.3f} ns")
            details.append(f"{clock} model {latency['min']:.3f} to {latency['max']:.3f} ns, mean register arrival {mean:.3f} ns "
                           f"(max path {1000 * (latency['max'] - mean):+.0f} ps from it)")
        result(f"clock_latency_{corner}", not problems, "; ".join(problems) if problems else "; ".join(details))


def attempt(name, action, *needs):
    if any(need is None for need in needs):
        result(name, False, "not checked, an earlier step could not read its input")
        return None
    try:
        return action()
    except CannotRead as error:
        result(name, False, str(error))
    except Exception as error:
        result(name, False, f"stopped: {type(error).__name__}: {error}")
    return None


def check_files(views, design):
    names = [f"{design}{suffix}" for suffix in (".gds", ".lef", ".v", "_power.v", ".pins")] + [f"{design}_{mode}_{corner}.sdc" for mode in ("func", "shift") for corner in CORNERS]
    names += [f"{design}_{corner}{suffix}" for corner in CORNERS for suffix in (".lib", ".spef", ".clocks")]
    empty = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
    result("files", not empty, f"missing or empty: {', '.join(empty)}" if empty else f"{len(names)} views in {views}")


def main():
    parser = argparse.ArgumentParser(description="Check a revision's hand-off views against its layout, netlist and port budgets.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--timing", required=True, type=Path)
    parser.add_argument("--sdc-dir", type=Path, help="the standalone constraints, by default those of the views")
    args = parser.parse_args()
    views, design = args.views, args.design

    check_files(views, design)

    layout = attempt("def", lambda: read_def(args.def_file))
    die, def_pins = layout or (None, None)
    supplies = sorted(name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")) if layout else None
    attempt("lef_pins", lambda: check_lef(views, design, die, def_pins), layout)
    attempt("pin_order", lambda: check_pin_order(views, design, die, def_pins), layout)

    netlist = attempt("netlist", lambda: read_netlist(views / f"{design}.v", design))
    ports, connections, instances, aliases = netlist or (None, None, None, None)
    attempt("netlist_power", lambda: check_power_netlist(views, design, ports, instances, supplies), netlist, layout)
    attempt("liberty_ports", lambda: check_models(views, design, ports, supplies), netlist, layout)
    attempt("port_timing", lambda: check_port_timing(views, design, args.plan, args.sdc, ports, connections), netlist)
    attempt("spef", lambda: check_spef(views, design, connections, aliases), netlist)
    attempt("gds", lambda: check_gds(views, design, die), layout)
    attempt("standalone_sdc", lambda: check_standalone_sdc(args.sdc_dir or views, design, args.timing, ports), netlist)
    attempt("model_arcs", lambda: check_model_arcs(views, design, args.timing, args.sdc, ports), netlist)
    attempt("clock_latency", lambda: check_clock_latency(views, design))

    if failures:
        print(f"check views: FAIL, {len(failures)} checks failed on {views}")
        return 1
    print(f"check views: pass on {views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

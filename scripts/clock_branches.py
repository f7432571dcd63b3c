import argparse
import collections
import csv
import sys
from pathlib import Path


class CannotRead(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise CannotRead(f"{path} is missing")
    with path.open() as file:
        reader = csv.DictReader(file, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise CannotRead(f"{path} has no column {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        raise CannotRead(f"{path} has no rows")
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except (TypeError, ValueError):
        raise CannotRead(f"{path}: {column} of {row.get('instance') or row.get('pin')} reads {row[column]!r}")


def short(name):
    name = name.replace("\\", "")
    for part in ("u_queue_manager.", "u_queue_file.", ".u_clock_gate.u_cell"):
        name = name.replace(part, "")
    return name


def spread(values):
    low, high = min(values), max(values)
    return len(values), low, sum(values) / len(values), high, high - low


def stats_line(label, values):
    if not values:
        return f"{label:<34} {0:>6}"
    count, low, mean, high, width = spread(values)
    return f"{label:<34} {count:>6} {low:8.3f} {mean:8.3f} {high:8.3f} {width:8.3f}"


class Tree:
    def __init__(self, folder):
        self.folder = folder
        tree_path = folder / "clock_tree.tsv"
        sink_path = folder / "clock_sinks.tsv"
        self.cells = {}
        for row in read_table(tree_path, ["instance", "master", "kind", "clock", "level", "parent", "gate", "channel",
                                          "x_um", "y_um", "arrival_ns", "fanout", "wire_um", "wire_pf", "pin_pf",
                                          "register_pf", "tree_pf", "sram_pf", "other_pf"]):
            for column in ["fanout", "wire_um", "wire_pf", "pin_pf", "register_pf", "tree_pf", "sram_pf", "other_pf"]:
                row[column] = number(row, column, tree_path)
            row["level"] = int(row["level"])
            if row["kind"] != "port":
                row["x_um"] = number(row, "x_um", tree_path)
                row["y_um"] = number(row, "y_um", tree_path)
                row["arrival_ns"] = number(row, "arrival_ns", tree_path)
            self.cells[row["instance"]] = row
        self.sinks = read_table(sink_path, ["pin", "master", "kind", "clock", "level", "leaf", "gate", "channel",
                                            "x_um", "y_um", "arrival_ns"])
        for row in self.sinks:
            for column in ["x_um", "y_um", "arrival_ns"]:
                row[column] = number(row, column, sink_path)
            row["instance"] = row["pin"].rsplit("/", 1)[0]
            if row["leaf"] not in self.cells:
                raise CannotRead(f"{sink_path}: {row['pin']} hangs from {row['leaf']}, which the tree table lacks")

        # sinks below every cell, deepest first
        self.below = collections.defaultdict(list)
        for row in self.sinks:
            self.below[row["leaf"]].append(row)
        for cell in sorted(self.cells.values(), key=lambda cell: -cell["level"]):
            if cell["parent"] in self.cells:
                self.below[cell["parent"]].extend(self.below[cell["instance"]])
        for cell in self.cells.values():
            cell["part"] = self.part_of(cell)

    # one part of the tree for every cell, by what it drives
    def part_of(self, cell):
        if cell["kind"] == "port":
            return "port"
        if cell["clock"] != "clk":
            return "axi_clk tree"
        if cell["kind"] == "gate":
            return "clock gates"
        if cell["gate"] != "-":
            return "gated subtrees"
        sinks = self.below[cell["instance"]]
        if self.gates_below(cell):
            return "trunk"
        registers = [sink for sink in sinks if sink["kind"] == "register"]
        if sinks and all(sink["channel"] != "-" for sink in registers) and \
                (registers or all(sink["kind"] == "sram" for sink in sinks)):
            return "channel and SRAM branches"
        if registers and all(sink["channel"] == "-" and sink["gate"] == "-" for sink in sinks):
            return "free branches, logic area"
        return "trunk"

    def gates_below(self, cell):
        return {sink["gate"] for sink in self.below[cell["instance"]] if sink["gate"] != "-"}

    def chain(self, name):
        cells = []
        while name in self.cells and self.cells[name]["kind"] != "port":
            cells.append(self.cells[name])
            name = self.cells[name]["parent"]
        return cells[::-1]


def branch_tables(tree):
    lines = []
    registers = [sink for sink in tree.sinks if sink["kind"] == "register" and sink["clock"] == "clk"]
    if not registers:
        raise CannotRead("no clk register in the sink table")
    arrival = lambda rows: [row["arrival_ns"] for row in rows]
    gated = [sink for sink in registers if sink["gate"] != "-"]
    free = [sink for sink in registers if sink["gate"] == "-"]
    channel = [sink for sink in registers if sink["channel"] != "-"]
    logic = [sink for sink in registers if sink["channel"] == "-"]
    srams = [sink for sink in tree.sinks if sink["kind"] == "sram"]
    gates = [cell for cell in tree.cells.values() if cell["kind"] == "gate"]
    axi = [sink for sink in tree.sinks if sink["kind"] == "register" and sink["clock"] == "axi_clk"]

    header = f"{'branch group':<34} {'sinks':>6} {'min':>8} {'mean':>8} {'max':>8} {'spread':>8}"
    lines += ["Clock arrivals at slow in ns, without derates (the mean of the early and late times).", "", header]
    lines.append(stats_line("clk registers, all", arrival(registers)))
    lines.append(stats_line("behind a gate", arrival(gated)))
    lines.append(stats_line("free branches", arrival(free)))
    lines.append(stats_line("free, logic area", arrival([sink for sink in free if sink["channel"] == "-"])))
    lines.append(stats_line("free, in a channel", arrival([sink for sink in free if sink["channel"] != "-"])))
    lines.append(stats_line("behind a gate, in a channel", arrival([sink for sink in gated if sink["channel"] != "-"])))
    lines.append(stats_line("logic area", arrival(logic)))
    lines.append(stats_line("channels", arrival(channel)))
    for name in sorted({sink["channel"] for sink in channel}):
        lines.append(stats_line(f"  {name}", arrival([sink for sink in channel if sink["channel"] == name])))
    lines.append(stats_line("SRAM clock pins", arrival(srams)))
    lines.append(stats_line("clock gates' clock pins", [cell["arrival_ns"] for cell in gates]))
    lines.append(stats_line("axi_clk registers", arrival(axi)))

    # the ends of the spread
    ordered = sorted(registers, key=lambda sink: sink["arrival_ns"])
    lines += ["", "The registers at the ends of clk's spread, with the tree cells from the port (arrival at each cell's clock input)."]
    for label, sink in (("earliest", ordered[0]), ("latest", ordered[-1])):
        lines += ["", f"{label}: {sink['pin'].replace(chr(92), '')} at {sink['arrival_ns']:.3f} ns, "
                  f"{sink['channel'] if sink['channel'] != '-' else 'logic area'}, "
                  f"{'behind the gate of ' + short(sink['gate']) if sink['gate'] != '-' else 'free branch'}, "
                  f"({sink['x_um']:.0f}, {sink['y_um']:.0f}) um"]
        lines.append(f"  {'cell':<56} {'master':<16} {'x_um':>7} {'y_um':>7} {'in_ns':>7} {'fanout':>6} {'wire_um':>8}")
        for cell in tree.chain(sink["leaf"]):
            lines.append(f"  {short(cell['instance'])[-56:]:<56} {cell['master']:<16} {cell['x_um']:7.0f} {cell['y_um']:7.0f} "
                         f"{cell['arrival_ns']:7.3f} {cell['fanout']:6.0f} {cell['wire_um']:8.0f}")

    tail = max(1, len(ordered) // 100)
    early, late = ordered[:tail], ordered[-tail:]
    lines += ["", f"The earliest and latest {tail} registers (1% each) by branch."]
    describe = lambda sink: ("channel" if sink["channel"] != "-" else "logic area") + \
        (", behind a gate" if sink["gate"] != "-" else ", free")
    for label, rows in (("earliest", early), ("latest", late)):
        counts = collections.Counter(describe(sink) for sink in rows)
        lines.append(f"  {label}: " + ", ".join(f"{count} {kind}" for kind, count in counts.most_common()))
    late_gates = collections.Counter(sink["gate"] for sink in late if sink["gate"] != "-")
    lines.append(f"  latest {tail}: {len(late_gates)} gates, the six with most: " +
                 ", ".join(f"{short(gate)} {count}" for gate, count in late_gates.most_common(6)))

    # spread of what is left when one group is taken out
    lines += ["", "Spread of clk's registers left when a group is taken out, in ns."]
    worst_gates = {gate for gate, count in late_gates.most_common(6)}
    for label, rows in (
            ("without channel registers", logic),
            ("without the gated registers", free),
            ("without the free registers", gated),
            ("without the six latest gates' registers", [sink for sink in registers if sink["gate"] not in worst_gates]),
            ("without channels and the six gates", [sink for sink in logic if sink["gate"] not in worst_gates])):
        count, low, mean, high, width = spread(arrival(rows))
        lines.append(f"  {label:<44} {count:>6} {low:7.3f} {high:7.3f} {width:7.3f}")
    return lines, registers


def gate_tables(tree, registers):
    lines = ["", "Clock gates of clk: each gate's branch from its clock input to its registers."]
    rows = []
    for gate in (cell for cell in tree.cells.values() if cell["kind"] == "gate"):
        sinks = [sink for sink in registers if sink["gate"] == gate["instance"]]
        if not sinks:
            continue
        xs = [sink["x_um"] for sink in sinks]
        ys = [sink["y_um"] for sink in sinks]
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        buffers = [cell for cell in tree.cells.values() if cell["gate"] == gate["instance"]]
        times = [sink["arrival_ns"] for sink in sinks]
        rows.append({
            "gate": gate, "sinks": len(sinks), "clock": gate["arrival_ns"], "mean": sum(times) / len(times),
            "max": max(times), "spread": max(times) - min(times),
            "offset": abs(centre[0] - gate["x_um"]) + abs(centre[1] - gate["y_um"]),
            "span": (max(xs) - min(xs)) + (max(ys) - min(ys)),
            "buffers": len(buffers), "wire": gate["wire_um"] + sum(cell["wire_um"] for cell in buffers)})
    if not rows:
        return lines + ["  no clock gate on clk"]
    def summary(label, values, digits, unit):
        values = sorted(values)
        middle = values[len(values) // 2]
        return f"  {label:<44} {values[0]:9.{digits}f} {middle:9.{digits}f} {values[-1]:9.{digits}f} {unit}"
    lines.append(f"  {'figure over ' + str(len(rows)) + ' gates':<44} {'min':>9} {'median':>9} {'max':>9}")
    lines.append(summary("registers behind the gate", [row["sinks"] for row in rows], 0, ""))
    lines.append(summary("arrival at the gate's clock pin", [row["clock"] for row in rows], 3, "ns"))
    lines.append(summary("gate to its registers' mean arrival", [row["mean"] - row["clock"] for row in rows], 3, "ns"))
    lines.append(summary("spread within the gate's registers", [row["spread"] for row in rows], 3, "ns"))
    lines.append(summary("buffers behind the gate", [row["buffers"] for row in rows], 0, ""))
    lines.append(summary("clock wire behind the gate", [row["wire"] for row in rows], 0, "um"))
    lines.append(summary("registers' bounding box, half perimeter", [row["span"] for row in rows], 0, "um"))
    lines.append(summary("gate to its registers' centre", [row["offset"] for row in rows], 0, "um"))
    lines += ["", "The six gates whose registers arrive last."]
    lines.append(f"  {'gate':<34} {'clock_ns':>8} {'mean_ns':>8} {'max_ns':>8} {'buffers':>7} {'wire_um':>8} {'span_um':>8} {'offset_um':>9}")
    for row in sorted(rows, key=lambda row: -row["max"])[:6]:
        name = short(row["gate"]["instance"])
        lines.append(f"  {name:<34} {row['clock']:8.3f} {row['mean']:8.3f} {row['max']:8.3f} {row['buffers']:7d} "
                     f"{row['wire']:8.0f} {row['span']:8.0f} {row['offset']:9.0f}")
    return lines


def channel_tables(tree):
    lines = ["", "Branches through the channels (every register below lies in a channel) and to the SRAM clock pins."]
    lines.append(f"  {'channel':<10} {'regs':>5} {'srams':>5} {'cells':>5} {'inside':>6} {'leaves':>6} {'single':>6} "
                 f"{'wire_um':>8} {'um/sink':>7} {'detour':>6}")
    members = [cell for cell in tree.cells.values() if cell["part"] == "channel and SRAM branches"]
    by_channel = collections.defaultdict(list)
    for cell in members:
        names = {sink["channel"] for sink in tree.below[cell["instance"]] if sink["kind"] == "register"}
        key = names.pop() if len(names) == 1 else ("SRAM only" if not names else "several")
        by_channel[key].append(cell)
    totals = collections.Counter()
    for key in sorted(by_channel):
        cells = by_channel[key]
        leaves = [cell for cell in cells if cell["tree_pf"] == 0]
        registers = sum(1 for cell in leaves for sink in tree.below[cell["instance"]] if sink["kind"] == "register")
        srams = sum(1 for cell in leaves for sink in tree.below[cell["instance"]] if sink["kind"] == "sram")
        single = [cell for cell in leaves if cell["fanout"] == 1]
        wire = sum(cell["wire_um"] for cell in cells)
        # SRAM sinks stand at the macro's centre, not at the pin
        measured = [cell for cell in single if tree.below[cell["instance"]][0]["kind"] == "register"]
        reach = sum(abs(cell["x_um"] - sink["x_um"]) + abs(cell["y_um"] - sink["y_um"])
                    for cell in measured for sink in tree.below[cell["instance"]])
        detour = f"{sum(cell['wire_um'] for cell in measured) / reach:6.2f}" if reach else f"{'-':>6}"
        inside = sum(1 for cell in cells if cell["channel"] != "-")
        lines.append(f"  {key:<10} {registers:5d} {srams:5d} {len(cells):5d} {inside:6d} {len(leaves):6d} {len(single):6d} "
                     f"{wire:8.0f} {wire / max(1, registers + srams):7.0f} {detour}")
        totals.update({"registers": registers, "srams": srams, "cells": len(cells), "inside": inside,
                       "leaves": len(leaves), "single": len(single), "wire": wire})
    lines.append(f"  {'all':<10} {totals['registers']:5d} {totals['srams']:5d} {totals['cells']:5d} {totals['inside']:6d} "
                 f"{totals['leaves']:6d} {totals['single']:6d} {totals['wire']:8.0f} "
                 f"{totals['wire'] / max(1, totals['registers'] + totals['srams']):7.0f}")
    lines.append("  single: leaves with one sink; detour: the wire of those with a register over the leaf-to-register distance")
    return lines


def path_tables(tree):
    lines = ["", "Distance along the tree from the port to each sink (cell to cell, Manhattan) against the direct distance."]
    lines.append(f"  {'sinks':<28} {'count':>6} {'levels':>6} {'tree_um':>8} {'direct_um':>9} {'ratio':>6}")
    groups = collections.defaultdict(list)
    for sink in tree.sinks:
        if sink["clock"] != "clk":
            continue
        cells = tree.chain(sink["leaf"])
        points = [(cell["x_um"], cell["y_um"]) for cell in cells] + [(sink["x_um"], sink["y_um"])]
        along = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        direct = abs(points[0][0] - points[-1][0]) + abs(points[0][1] - points[-1][1])
        key = "SRAM clock pins" if sink["kind"] == "sram" else "channel registers" if sink["channel"] != "-" else \
            "registers behind a gate" if sink["gate"] != "-" else "free registers, logic area"
        groups[key].append((len(cells), along, direct))
    for key in ["registers behind a gate", "free registers, logic area", "channel registers", "SRAM clock pins"]:
        rows = groups[key]
        if rows:
            along = sum(row[1] for row in rows)
            direct = sum(row[2] for row in rows)
            lines.append(f"  {key:<28} {len(rows):6d} {sum(row[0] for row in rows) / len(rows):6.1f} "
                         f"{along / len(rows):8.0f} {direct / len(rows):9.0f} {along / direct:6.2f}")
    return lines


def leaf_tables(tree):
    lines = ["", "Leaf buffers of clk (those that drive registers or SRAM clock pins) by part of the tree."]
    lines.append(f"  {'part':<28} {'leaves':>6} {'sinks':>6} {'fanout':>6} {'single':>6} {'wire_um':>8} {'um/sink':>7}")
    for part in ["gated subtrees", "free branches, logic area", "channel and SRAM branches", "trunk"]:
        leaves = [cell for cell in tree.cells.values() if cell["part"] == part and cell["tree_pf"] == 0
                  and cell["kind"] != "gate" and cell["clock"] == "clk"]
        if not leaves:
            continue
        sinks = sum(cell["fanout"] for cell in leaves)
        wire = sum(cell["wire_um"] for cell in leaves)
        single = sum(1 for cell in leaves if cell["fanout"] == 1)
        lines.append(f"  {part:<28} {len(leaves):6d} {sinks:6.0f} {sinks / len(leaves):6.2f} {single:6d} {wire:8.0f} "
                     f"{wire / sinks:7.1f}")
    histogram = collections.Counter(int(cell["fanout"]) for cell in tree.cells.values()
                                     if cell["tree_pf"] == 0 and cell["kind"] == "buffer" and cell["clock"] == "clk")
    lines.append("  fanout of all leaves: " + ", ".join(f"{fanout}: {count}" for fanout, count in sorted(histogram.items())))
    return lines


def draw(tree, png, width):
    import klayout.db as db
    import klayout.lay as lay

    plan = read_table(tree.folder / "floorplan.tsv", ["kind", "name", "x0_um", "y0_um", "x1_um", "y1_um"])
    wires = read_table(tree.folder / "clock_wires.tsv", ["net", "driver", "clock", "layer", "x0_um", "y0_um", "x1_um", "y1_um"])
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("clock_branches")
    layer = {name: layout.layer(number, 0) for number, name in enumerate(
        ["die", "macro", "channel", "clock", "branch", "feed", "cell", "register"], start=1)}
    box = lambda x0, y0, x1, y1: db.DBox(float(x0), float(y0), float(x1), float(y1))

    for row in plan:
        if row["kind"] in layer:
            top.shapes(layer[row["kind"]]).insert(box(row["x0_um"], row["y0_um"], row["x1_um"], row["y1_um"]))

    # channel branches bright, the cells that feed them in a second colour, the rest of the tree faint
    branch = {name for name, cell in tree.cells.items() if cell["part"] == "channel and SRAM branches"}
    feed = set()
    for name in branch:
        parent = tree.cells[name]["parent"]
        while parent in tree.cells and parent not in branch and parent not in feed and tree.cells[parent]["kind"] != "port":
            feed.add(parent)
            parent = tree.cells[parent]["parent"]
    for row in wires:
        x0, y0, x1, y1 = (float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
        kind = "branch" if row["driver"] in branch else "feed" if row["driver"] in feed else "clock"
        half = {"branch": 1.5, "feed": 1.5, "clock": 0.6}[kind]
        if x1 - x0 >= y1 - y0:
            middle = (y0 + y1) / 2
            shape = db.DBox(x0, middle - half, x1, middle + half)
        else:
            middle = (x0 + x1) / 2
            shape = db.DBox(middle - half, y0, middle + half, y1)
        top.shapes(layer[kind]).insert(shape)
    for name in branch | feed:
        cell = tree.cells[name]
        top.shapes(layer["cell"]).insert(db.DBox(cell["x_um"] - 6, cell["y_um"] - 6, cell["x_um"] + 6, cell["y_um"] + 6))
    for sink in tree.sinks:
        if sink["kind"] == "register" and sink["channel"] != "-":
            top.shapes(layer["register"]).insert(db.DBox(sink["x_um"] - 2.5, sink["y_um"] - 2.5,
                                                         sink["x_um"] + 2.5, sink["y_um"] + 2.5))
    for row in plan:
        if row["kind"] == "channel":
            top.shapes(layer["channel"]).insert(db.DText(row["name"], float(row["x0_um"]) + 4, float(row["y1_um"]) + 2))

    # key below the die
    x = 0.0
    for kind, label in (("branch", "channel and SRAM branches"), ("feed", "tree cells and nets feeding them"),
                        ("cell", "buffers of both"), ("register", "channel registers"), ("clock", "rest of the clk tree"),
                        ("macro", "SRAMs")):
        top.shapes(layer[kind]).insert(db.DBox(x, -70, x + 40, -40))
        top.shapes(layer["die"]).insert(db.DText(label, x + 55, -70))
        x += 580

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "18")
    view.set_config("text-color", "#000000")
    index = view.show_layout(layout, False)
    view.clear_layers()
    style = {
        "die": (0x000000, 0x000000, 1, False), "macro": (0xb0b0b0, 0x808080, 0, True),
        "channel": (0x4060c0, 0x4060c0, 1, False), "clock": (0xd6e0ee, 0xd6e0ee, 0, True),
        "feed": (0xe08a00, 0xe08a00, 0, True), "branch": (0xd01010, 0xd01010, 0, True),
        "cell": (0x000000, 0x000000, 0, True), "register": (0x108a10, 0x108a10, 0, True)}
    for name in ["die", "macro", "channel", "clock", "feed", "branch", "cell", "register"]:
        fill, frame, dither, filled = style[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer[name]).layer}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither if filled else 1
        node.width = 2 if name in ("die", "channel") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(-20, -90, 3460, 1760))
    height = int(width * 1850 / 3480)
    view.save_image(str(png), width, height)


def main():
    parser = argparse.ArgumentParser(description="clock arrivals and branches of a traced clock tree")
    parser.add_argument("--analysis", required=True, type=Path, help="folder of scripts/clock_branches.tcl's tables")
    parser.add_argument("--report", type=Path, help="report file, default ANALYSIS/clock_branches.rpt")
    parser.add_argument("--picture", type=Path, help="PNG of the channel branches")
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()
    try:
        tree = Tree(args.analysis)
        lines, registers = branch_tables(tree)
        lines += gate_tables(tree, registers)
        lines += channel_tables(tree)
        lines += path_tables(tree)
        lines += leaf_tables(tree)
        if args.picture:
            draw(tree, args.picture, args.width)
            lines += ["", f"picture: {args.picture}"]
    except CannotRead as error:
        print(f"clock branches: FAIL, {error}")
        return 1
    report = args.report or args.analysis / "clock_branches.rpt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    count, low, mean, high, width = spread([sink["arrival_ns"] for sink in registers])
    print(f"clock branches: {count} clk registers from {low:.3f} to {high:.3f} ns at slow, spread {width:.3f} ns, see {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

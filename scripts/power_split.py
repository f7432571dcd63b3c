import argparse
import collections
import json
import sys
from pathlib import Path

from clock_branches import CannotRead, Tree

TOLERANCE = 0.001
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    if not path.is_file():
        raise CannotRead(f"{path} is missing")
    power = {}
    with path.open() as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CannotRead(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise CannotRead(f"{path}:{number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise CannotRead(f"{path}:{number}: unparsed line {line.strip()!r}")
            if fields[0] in power:
                raise CannotRead(f"{path}:{number}: {fields[0]} listed twice")
            power[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    if not power:
        raise CannotRead(f"{path} has no instance")
    return power


def read_figures(path):
    if not path.is_file():
        raise CannotRead(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CannotRead(f"{path} has no figure {', '.join(missing)}")
    return figures


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="the power check's instance table split by role on the clock network")
    parser.add_argument("--power", required=True, type=Path, help="sign-off's power folder with instances.tsv")
    parser.add_argument("--figures", type=Path, help="sign-off's report.json, default POWER/../report.json")
    parser.add_argument("--analysis", required=True, type=Path, help="folder of scripts/clock_branches.tcl's tables")
    parser.add_argument("--report", type=Path, help="report file, default ANALYSIS/power_split.rpt")
    args = parser.parse_args()
    try:
        power = read_instances(args.power / "instances.tsv")
        figures = read_figures(args.figures or args.power.parent / "report.json")
        tree = Tree(args.analysis)
    except (CannotRead, json.JSONDecodeError) as error:
        print(f"power split: FAIL, {error}")
        return 1

    # role of every instance from the trace
    role = {}
    for cell in tree.cells.values():
        if cell["kind"] != "port":
            role[plain(cell["instance"])] = "clock gates" if cell["kind"] == "gate" else "clock tree"
    for sink in tree.sinks:
        role[plain(sink["instance"])] = "SRAMs" if sink["kind"] == "sram" else "registers"
    absent = sorted(name for name in role if name not in power)
    if absent:
        print(f"power split: FAIL, {len(absent)} traced instances are not in the power table, the first {absent[0]}")
        return 1

    totals = collections.defaultdict(lambda: collections.Counter())
    for name, row in power.items():
        group = role.get(name, "other logic")
        for column in ("internal", "switching", "leakage", "total"):
            totals[group][column] += row[column] * 1e3
            totals["all"][column] += row[column] * 1e3

    lines = [f"Power at the testbench workload, typical corner, in mW, from {args.power / 'instances.tsv'}.", ""]
    order = ["clock tree", "clock gates", "registers", "SRAMs", "other logic"]
    lines.append(f"{'part':<28} {'instances':>9} {'internal':>9} {'switching':>9} {'mW':>8} {'share':>7}")
    counts = collections.Counter(role.get(name, "other logic") for name in power)
    split_sum = 0.0
    for group in order:
        dynamic = totals[group]["internal"] + totals[group]["switching"]
        split_sum += dynamic
        lines.append(f"{group:<28} {counts[group]:9d} {totals[group]['internal']:9.3f} {totals[group]['switching']:9.3f} "
                     f"{dynamic:8.3f} {dynamic / totals['all']['total']:7.1%}")
    split_sum += totals["all"]["leakage"]
    lines.append(f"{'leakage, every instance':<28} {len(power):9d} {'':>9} {'':>9} {totals['all']['leakage']:8.3f} "
                 f"{totals['all']['leakage'] / totals['all']['total']:7.1%}")
    lines.append(f"{'total':<28} {len(power):9d} {totals['all']['internal']:9.3f} {totals['all']['switching']:9.3f} "
                 f"{split_sum:8.3f} {split_sum / totals['all']['total']:7.1%}")

    # against sign-off's own totals
    checks = [
        ("sum of the parts", split_sum, "power_mw"),
        ("every instance", totals["all"]["total"], "power_mw"),
        ("internal", totals["all"]["internal"], "internal_power_mw"),
        ("switching", totals["all"]["switching"], "switching_power_mw"),
        ("leakage", totals["all"]["leakage"], "leakage_power_mw"),
        ("clock tree and gates", totals["clock tree"]["total"] + totals["clock gates"]["total"], "clock_power_mw"),
        ("registers", totals["registers"]["total"], "sequential_power_mw"),
        ("SRAMs", totals["SRAMs"]["total"], "macro_power_mw"),
        ("other logic", totals["other logic"]["total"], "combinational_power_mw"),
    ]
    lines += ["", f"Against the power check's figures (report.json), each within {TOLERANCE:.1%}; the parts here with their leakage."]
    lines.append(f"  {'sum':<22} {'mW':>9} {'figure':<24} {'mW':>9} {'off':>8}")
    failed = []
    for label, value, figure in checks:
        reference = figures[figure]
        off = (value - reference) / reference if reference else float("inf")
        ok = abs(off) <= TOLERANCE
        lines.append(f"  {label:<22} {value:9.4f} {figure:<24} {reference:9.4f} {off:+8.4%} {'' if ok else 'FAIL'}")
        if not ok:
            failed.append(f"{label} {value:.4f} mW against {figure} {reference:.4f} mW")

    # the clock share by part of the tree
    clock_total = totals["clock tree"]["total"] + totals["clock gates"]["total"]
    lines += ["", "The clock network's power by part of the tree, in mW (leakage included)."]
    lines.append(f"  {'part':<28} {'cells':>6} {'internal':>9} {'switching':>9} {'mW':>8} {'share':>7} {'sinks':>6} {'uW/sink':>8}")
    parts = collections.defaultdict(lambda: collections.Counter())
    for cell in tree.cells.values():
        if cell["kind"] == "port":
            continue
        row = power[plain(cell["instance"])]
        part = parts[cell["part"]]
        part["cells"] += 1
        for column in ("internal", "switching", "total"):
            part[column] += row[column] * 1e3
        part["sinks"] += sum(1 for sink in tree.below[cell["instance"]] if sink["leaf"] == cell["instance"]) \
            if cell["tree_pf"] == 0 and cell["kind"] != "gate" else 0
    for name in ["trunk", "clock gates", "gated subtrees", "free branches, logic area", "channel and SRAM branches",
                 "axi_clk tree"]:
        part = parts[name]
        per_sink = f"{part['total'] * 1e3 / part['sinks']:8.1f}" if part["sinks"] else f"{'':>8}"
        lines.append(f"  {name:<28} {part['cells']:6d} {part['internal']:9.3f} {part['switching']:9.3f} {part['total']:8.3f} "
                     f"{part['total'] / clock_total:7.1%} {part['sinks']:6d} {per_sink}")
    lines.append(f"  {'clock network':<28} {sum(part['cells'] for part in parts.values()):6d} "
                 f"{sum(part['internal'] for part in parts.values()):9.3f} {sum(part['switching'] for part in parts.values()):9.3f} "
                 f"{sum(part['total'] for part in parts.values()):8.3f}")
    lines.append("  sinks: registers and SRAM clock pins on the part's leaf buffers")

    # the clock nets' switching by what the net charges
    shares = collections.Counter()
    capacitance = collections.Counter()
    for cell in tree.cells.values():
        if cell["kind"] == "port":
            continue
        load = cell["wire_pf"] + cell["register_pf"] + cell["tree_pf"] + cell["sram_pf"] + cell["other_pf"]
        switching = power[plain(cell["instance"])]["switching"] * 1e3
        for column, label in (("wire_pf", "wire"), ("register_pf", "register clock pins"),
                              ("tree_pf", "tree cell inputs"), ("sram_pf", "SRAM clock pins"), ("other_pf", "other pins")):
            capacitance[label] += cell[column]
            if load > 0:
                shares[label] += switching * cell[column] / load
    lines += ["", "Switching power of the clock nets, which the table charges to each net's driver, split by the "
              "net's capacitance at typical (an allocation)."]
    lines.append(f"  {'load':<22} {'pF':>8} {'mW':>8} {'share':>7}")
    switching_total = sum(shares.values())
    for label in ("wire", "register clock pins", "tree cell inputs", "SRAM clock pins", "other pins"):
        lines.append(f"  {label:<22} {capacitance[label]:8.2f} {shares[label]:8.3f} {shares[label] / switching_total:7.1%}")
    lines.append(f"  {'all':<22} {sum(capacitance.values()):8.2f} {switching_total:8.3f}")

    # the gated nets switching every cycle, as with every gate open
    gated_pf = sum(cell["wire_pf"] + cell["pin_pf"] for cell in tree.cells.values()
                   if cell["part"] in ("clock gates", "gated subtrees"))
    gated_now = parts["clock gates"]["total"] + parts["gated subtrees"]["total"]
    lines += ["", "With every clock gate open, the nets that the gates and their subtrees drive switch every cycle "
              "(estimate at 1.2 V and 128 MHz, the switching of those nets alone)."]
    lines.append(f"  {gated_pf:.1f} pF, about {gated_pf * 1e-12 * 1.2 ** 2 * 128e6 * 1e3:.1f} mW, against "
                 f"{gated_now:.2f} mW for the gates and subtrees at the workload")

    # cells of the clock network
    masters = collections.defaultdict(lambda: collections.Counter())
    for cell in tree.cells.values():
        if cell["kind"] != "port":
            masters[cell["master"]]["cells"] += 1
            masters[cell["master"]]["total"] += power[plain(cell["instance"])]["total"] * 1e3
    lines += ["", "Clock network cells by master."]
    for master, entry in sorted(masters.items(), key=lambda item: -item[1]["total"]):
        lines.append(f"  {master:<22} {entry['cells']:6d} {entry['total']:8.3f} mW")

    # names as a cross-check of the trace
    traced = {name for name, group in role.items() if group in ("clock tree", "clock gates")}
    named = {name for name in power if name.startswith("clkbuf_") or name.endswith("u_clock_gate.u_cell")
             or name.startswith("axi_clk_delay_")}
    lines += ["", f"Cross-check by name (clkbuf_*, *u_clock_gate.u_cell, axi_clk_delay_*): {len(named)} instances, "
              f"{len(named & traced)} of them traced; {len(traced - named)} traced cells have other names"
              + (f", such as {sorted(traced - named)[0]}" if traced - named else "")
              + (f"; {len(named - traced)} named cells are off the trace, such as {sorted(named - traced)[0]}"
                 if named - traced else "") + "."]

    # the port nets have no driving instance in the table
    lines += ["", "Port nets, which no instance drives, so the table holds no switching power for them "
              "(estimate at 1.2 V, one rise and one fall a period)."]
    for cell in tree.cells.values():
        if cell["kind"] == "port":
            period = {"clk": 7.8125, "axi_clk": 15.625}.get(cell["clock"])
            load = cell["wire_pf"] + cell["pin_pf"]
            estimate = f"{load * 1e-12 * 1.2 ** 2 / (period * 1e-9) * 1e6:.1f} uW" if period else "no period"
            lines.append(f"  {cell['instance']:<10} {load:7.4f} pF  {estimate}")

    report = args.report or args.analysis / "power_split.rpt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print(f"power split: FAIL, {'; '.join(failed)}")
        return 1
    print(f"power split: pass, {split_sum:.2f} mW in {len(order) + 1} parts, clock network {clock_total:.2f} mW, see {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

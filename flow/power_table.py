#!/usr/bin/env python3
"""usage: power_table.py INSTANCES.tsv NETLIST.v [REPORT.json] [--before INSTANCES.tsv NETLIST.v]

Flops, clock gates and SRAMs give their unit by name. A logic cell takes the
unit of the first flop, gate, SRAM or port that its output reaches along the
first load of each net, so a cone shared by two units counts once, for one.
"""
import collections
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS = ("clk", "reg_clk")
KINDS = ("sram", "clock", "sequential", "hold_scan", "hold_functional", "logic")
UNITS = [
    ("u_reg_port", "register port"),
    ("u_regs", "registers"),
    ("u_dm_input", "input buffer"),
    ("u_cce_store", "CCE store"),
    ("u_quality_table", "quality table"),
    ("u_enumerator", "enumerator"),
    ("u_selector", "selector"),
    ("u_dispatch", "dispatch"),
    ("u_assembler.u_reg_order", "list builder"),
    ("u_assembler.u_gold", "Gold generator"),
    ("u_assembler.gen_ring", "assembler ring"),
    ("u_assembler.gen_lane", "lanes"),
    ("u_assembler", "assembler, other"),
    ("u_reset_sync", "reset synchronizers"),
    ("u_reg_reset_sync", "reset synchronizers"),
]


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    for prefix, unit in UNITS:
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return unit
    return None


def read_instances(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
            table[fields[0]] = (fields[1], *values)
    if not table:
        fail(f"{path}: no instances")
    return table


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule", "//")):
            continue
        match = instance.match(statement)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        cells[name] = (master, {pin: net.lstrip("\\").strip() for pin, net in connection.findall(pins) if net})
    if not cells:
        fail(f"{path}: no instances")
    return cells


def tabulate(power_path, netlist_path):
    power = read_instances(power_path)
    cells = read_netlist(netlist_path)

    loads = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    def is_register(master):
        return master.startswith(("SDF", "DFF", "ICG", "fakeram"))

    # clock network, each buffer marked by whether a gate stands above it and
    # whether it drives flops
    clock_cells = set()
    tree = collections.defaultdict(lambda: [0, 0.0])
    nets = [(port, False) for port in CLOCK_PORTS]
    while nets:
        net, gated = nets.pop()
        for name, pin in loads[net]:
            master, pins = cells[name]
            if name in clock_cells:
                continue
            if master.startswith("ICG") and pin == "CLK":
                clock_cells.add(name)
                nets.append((pins["GCLK"], True))
                group = "clock gates"
            elif master.startswith(("BUF", "INV")):
                clock_cells.add(name)
                nets.append((pins["Y"], gated))
                leaf = any(cells[load][0].startswith(("SDF", "DFF")) for load, _ in loads[pins["Y"]])
                group = ("below a gate" if gated else "above the gates, driving flops" if leaf
                         else "above the gates, other")
            else:
                continue
            tree[group][0] += 1
            tree[group][1] += power[name][4] * 1e3 if name in power else 0.0

    # unit of each logic cell along its first loads
    endpoint = {}

    def follow(name):
        seen = []
        while True:
            if name in endpoint:
                result = endpoint[name]
                break
            master, pins = cells[name]
            if is_register(master) or name in clock_cells:
                result = (unit_of(name) or "flow-inserted", None)
                break
            seen.append(name)
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
            targets = loads[outputs[0]] if outputs else []
            if not targets:
                result = ("ports", None)
                break
            following, pin = targets[0]
            if cells[following][0].startswith("SDF") and pin == "SI":
                result = ("scan", None)
                break
            if following in seen:
                result = ("ports", None)
                break
            name = following
        for item in seen:
            endpoint[item] = result
        return result

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    leakage = collections.defaultdict(float)
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    missing = 0
    for name, (master, internal, switching, leak, total) in power.items():
        if name not in cells:
            # fillers, taps and end caps are not in the netlist
            if total != 0.0 or not master.startswith(("FILLER", "DECAP", "TAPCELL")):
                missing += 1
            continue
        if master.startswith("fakeram"):
            kind, unit = "sram", unit_of(name)
        elif name in clock_cells:
            kind, unit = "clock", "clock tree"
        elif master.startswith(("SDF", "DFF")):
            kind, unit = "sequential", unit_of(name) or "flow-inserted"
        elif name.startswith("hold"):
            reached, _ = follow(name)
            kind = "hold_scan" if reached == "scan" else "hold_functional"
            unit = "hold buffers"
        else:
            reached, _ = follow(name)
            kind = "logic"
            unit = "scan links" if reached == "scan" else reached
        table[unit][kind] += total * 1e3
        counts[unit][kind] += 1
        leakage[unit] += leak * 1e3
    if missing:
        fail(f"{missing} instances of the power table are not in the netlist")
    return table, leakage, counts, tree


def check_figures(path, table):
    figures = json.load(open(path)).get("figures")
    if not figures:
        fail(f"{path}: no figures")
    names = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
             "combinational_power_mw", "leakage_power_mw"]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    logic = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    logic_table = sum(value for unit in table.values() for kind, value in unit.items() if kind != "sram")
    if abs(logic_table - logic) > 0.01 * logic:
        fail(f"the table's logic, {logic_table:.3f} mW, is not the sign-off's {logic:.3f} mW")
    return (", ".join(f"{name} {figures[name]:.2f}" for name in names) + f", logic_power_mw {logic:.2f}")


def print_table(heads, rows):
    widths = [max(len(str(row[column])) for row in rows + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(head.ljust(width) for head, width in zip(heads, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def unit_order(*tables):
    order = [unit for _, unit in UNITS]
    order = list(dict.fromkeys(order)) + ["clock tree", "hold buffers", "scan links", "ports", "flow-inserted"]
    present = set().union(*tables)
    return [unit for unit in order if unit in present] + sorted(present - set(order))


def compare(before, after):
    heads = ["unit or kind", "before", "after", "change"]
    rows = []
    for unit in unit_order(before, after):
        old = sum(before.get(unit, {}).values())
        new = sum(after.get(unit, {}).values())
        rows.append([unit, f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"])
    names = dict(zip(KINDS, ["SRAM", "clock tree", "flops", "hold, scan", "hold, functional", "logic"]))
    for kind in KINDS:
        old = sum(unit.get(kind, 0.0) for unit in before.values())
        new = sum(unit.get(kind, 0.0) for unit in after.values())
        rows.append([f"all: {names[kind]}", f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"])
    old = sum(sum(unit.values()) for unit in before.values())
    new = sum(sum(unit.values()) for unit in after.values())
    rows.append(["all", f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"])
    print_table(heads, rows)


def main():
    arguments = sys.argv[1:]
    before = None
    if "--before" in arguments:
        at = arguments.index("--before")
        before = arguments[at + 1:at + 3]
        if len(before) != 2:
            fail("--before needs INSTANCES.tsv and NETLIST.v")
        del arguments[at:at + 3]
    if len(arguments) not in (2, 3):
        fail("usage: power_table.py INSTANCES.tsv NETLIST.v [REPORT.json] [--before INSTANCES.tsv NETLIST.v]")
    table, leakage, counts, tree = tabulate(arguments[0], arguments[1])
    if before:
        compare(tabulate(*before)[0], table)
        if len(arguments) == 3:
            print("sign-off figures after: " + check_figures(arguments[2], table))
        return

    units = unit_order(table)
    heads = ["unit", "SRAM", "clock tree", "flops", "hold, scan", "hold, functional", "logic", "total", "of it leakage"]
    rows = []
    totals = collections.defaultdict(float)
    for unit in units:
        values = [table[unit][kind] for kind in KINDS]
        for kind, value in zip(KINDS, values):
            totals[kind] += value
        totals["leakage"] += leakage[unit]
        rows.append([unit] + [f"{value:.3f}" if value else "" for value in values]
                    + [f"{sum(values):.3f}", f"{leakage[unit]:.3f}"])
    rows.append(["total"] + [f"{totals[kind]:.3f}" for kind in KINDS]
                + [f"{sum(totals[kind] for kind in KINDS):.3f}", f"{totals['leakage']:.3f}"])
    print_table(heads, rows)
    flops = sum(counts[unit]["sequential"] for unit in units)
    print(f"\nmW from the instance table, Liberty only; {flops} flops, "
          f"{sum(counts[u]['clock'] for u in units)} clock tree cells, "
          f"{counts['hold buffers']['hold_scan']} hold buffers on scan links, "
          f"{counts['hold buffers']['hold_functional']} on functional paths")
    print("clock tree: " + ", ".join(f"{group} {count} cells {value:.3f} mW"
                                     for group, (count, value) in sorted(tree.items())))
    if len(arguments) == 3:
        print("sign-off figures: " + check_figures(arguments[2], table))


if __name__ == "__main__":
    main()

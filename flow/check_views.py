#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

CORNERS = ("ss", "ff")

# Liberty values carry two decimals and the output tables are read between
# load points, so a model may be 2 ps optimistic against the block. A more
# pessimistic model costs the parent margin but no failure, and is listed
# up to 20 ps. Beyond that it is taken as a model of another corner or
# another database, and fails.
OPTIMISTIC_PS = 2.0
PESSIMISTIC_PS = 20.0

failures = []


def fail(message):
    failures.append(message)
    print("check_views: FAIL " + message, flush=True)


def note(message):
    print("check_views: " + message, flush=True)


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable("missing file %s" % path)
    with open(path, errors="replace") as handle:
        return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


# RTL ports
def rtl_ports(path, design):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    header = re.search(r"\bmodule\s+%s\b(.*?)\);" % re.escape(design), text, re.S)
    if not header:
        raise Unreadable("%s: no module %s" % (path, design))
    body = header.group(1)
    parameters = re.match(r"\s*#\s*\((.*?)\)\s*\(", body, re.S)
    if parameters:
        body = body[parameters.end():]
    else:
        body = body.lstrip()[1:]
    ports = {}
    for item in body.split(","):
        item = item.strip()
        if not item:
            continue
        match = re.fullmatch(r"(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", item)
        if not match:
            raise Unreadable("%s: port declaration not understood: %r" % (path, item))
        direction, msb, lsb, name = match.groups()
        for bit in bits(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
            ports[bit] = direction
    return ports


# LEF
def read_lef(path, design):
    lines = read_text(path).splitlines()
    macro = None
    size = None
    pins = {}
    obstructions = set()
    section = None
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ;").split()
        keyword = words[0]
        if section is None:
            if keyword == "MACRO":
                macro = words[1]
                section = "macro"
            continue
        if section == "macro":
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and words[1:2] == [macro]:
                section = "done"
            elif keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            else:
                raise Unreadable("%s:%d: line not understood in the macro: %s" % (path, number, raw))
        elif section == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                pass
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                pin["shapes"].append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
            elif keyword == "END" and len(words) > 1:
                section = "macro"
            elif keyword == "END":
                pass
            elif keyword in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL"):
                pass
            else:
                raise Unreadable("%s:%d: line not understood in a pin: %s" % (path, number, raw))
        elif section == "obs":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                obstructions.add((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
            elif keyword == "END":
                section = "macro"
            else:
                raise Unreadable("%s:%d: line not understood in the obstructions: %s" % (path, number, raw))
    if macro != design or size is None or section != "done":
        raise Unreadable("%s: no complete MACRO %s with a SIZE" % (path, design))
    return size, pins, obstructions


# DEF
def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable("missing file %s" % path)
    design = None
    die = None
    pins = {}
    masters = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise Unreadable("%s: the die is not a rectangle: %s" % (path, line.strip()))
                die = tuple(numbers)
            elif words[0] == "COMPONENTS":
                for line in handle:
                    words = line.split()
                    if words[:2] == ["END", "COMPONENTS"]:
                        break
                    if words and words[0] == "-":
                        masters[words[2]] = masters.get(words[2], 0) + 1
            elif words[0] == "PINS":
                statement = []
                for line in handle:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    statement.extend(line.split())
                    if statement and statement[-1] == ";":
                        name, pin = def_pin(path, statement)
                        pins[name] = pin
                        statement = []
                break
    if design is None or die is None or not pins:
        raise Unreadable("%s: no DESIGN, DIEAREA or PINS section" % path)
    return design, die, pins, masters


def def_pin(path, words):
    name = words[1]
    pin = {"direction": None, "use": None, "shapes": []}
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" or word == ";":
            index += 1
            continue
        if word in ("NET", "DIRECTION", "USE"):
            pin[word.lower()] = words[index + 1]
            index += 2
        elif word == "SPECIAL":
            index += 1
        elif word == "PORT":
            ports.append({"layers": [], "place": None})
            index += 1
        elif word == "LAYER":
            if not ports:
                ports.append({"layers": [], "place": None})
            layer = words[index + 1]
            index += 2
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners = words[index:index + 8]
            if corners[0] != "(" or corners[3] != ")" or corners[4] != "(" or corners[7] != ")":
                raise Unreadable("%s: pin %s has a shape that is not a rectangle" % (path, name))
            ports[-1]["layers"].append((layer, tuple(int(corners[position]) for position in (1, 2, 5, 6))))
            index += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            ports[-1]["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 6
        else:
            raise Unreadable("%s: pin %s has a statement that is not understood: %s" % (path, name, word))
    for port in ports:
        if port["place"] is None:
            raise Unreadable("%s: pin %s is not placed" % (path, name))
        x, y, orient = port["place"]
        if orient != "N":
            raise Unreadable("%s: pin %s stands in %s; only N is read" % (path, name, orient))
        for layer, (x1, y1, x2, y2) in port["layers"]:
            pin["shapes"].append((layer, (x + x1, y + y1, x + x2, y + y2)))
    return name, pin


def side(shape, width, height):
    x1, y1, x2, y2 = shape
    edges = [edge for edge, touches in (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0),
                                        ("north", y2 == height)) if touches]
    return edges[0] if len(edges) == 1 else "inside" if not edges else "corner"


def check_layout(lef_path, def_path, design, ports):
    size, lef_pins, obstructions = read_lef(lef_path, design)
    def_design, die, def_pins, masters = read_def(def_path)
    if def_design != design:
        fail("the routed DEF names design %s, not %s" % (def_design, design))
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    if (round(size[0] * 1000), round(size[1] * 1000)) != (width, height):
        fail("LEF size %.3f x %.3f um, die %.3f x %.3f um" % (size[0], size[1], width / 1000, height / 1000))

    signal = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if signal != set(ports):
        fail("LEF signal pins differ from the RTL ports: only in the LEF %s, only in the RTL %s"
             % (sorted(signal - set(ports))[:5], sorted(set(ports) - signal)[:5]))
    if set(lef_pins) != set(def_pins):
        fail("LEF and DEF pins differ: only in the LEF %s, only in the DEF %s"
             % (sorted(set(lef_pins) - set(def_pins))[:5], sorted(set(def_pins) - set(lef_pins))[:5]))

    moved = 0
    sides = {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted((layer, (a - x0, b - y0, c - x0, d - y0)) for layer, (a, b, c, d) in def_pin["shapes"])
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            fail("pin %s is %s %s in the LEF and %s %s in the DEF" % (name, lef_pin["direction"], lef_pin["use"],
                                                                     def_pin["direction"], def_pin["use"]))
        if name in ports and lef_pin["direction"] != ports[name].upper():
            fail("pin %s is %s in the LEF and %s in the RTL" % (name, lef_pin["direction"], ports[name]))
        if lef_shapes != def_shapes:
            moved += 1
            if moved <= 10:
                fail("pin %s: LEF %s, DEF %s" % (name, format_shapes(lef_shapes), format_shapes(def_shapes)))
            continue
        if lef_pin["use"] in ("POWER", "GROUND"):
            continue
        if len(lef_shapes) != 1:
            fail("pin %s has %d shapes, one is expected" % (name, len(lef_shapes)))
            continue
        layer, shape = lef_shapes[0]
        edge = side(shape, width, height)
        if edge in ("inside", "corner"):
            fail("pin %s on %s does not touch exactly one die edge" % (name, layer))
        sides.setdefault((edge, layer), []).append(name)
    if moved > 10:
        fail("%d pins differ between the LEF and the DEF in all" % moved)
    for (edge, layer), names in sorted(sides.items()):
        note("pins: %d on the %s edge on %s agree in the LEF and the DEF" % (len(names), edge, layer))
    supply = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")]
    for name in sorted(supply):
        layers = sorted({layer for layer, shape in lef_pins[name]["shapes"]})
        note("pins: %s, %d shapes on %s agree in the LEF and the DEF" % (name, len(lef_pins[name]["shapes"]),
                                                                         " ".join(layers)))
    blocked = sorted({layer for layer, shape in obstructions if shape == (0, 0, width, height)})
    note("LEF %.3f x %.3f um equals the die; whole-die obstructions on %s" % (size[0], size[1], " ".join(blocked)))
    return masters


def format_shapes(shapes):
    return ", ".join("%s (%.3f %.3f %.3f %.3f)" % ((layer,) + tuple(value / 1000 for value in shape))
                     for layer, shape in shapes)


# netlist
def check_netlist(path, design, ports, masters):
    text = read_text(path)
    modules = re.findall(r"^module\s+(\S+)\s*\(", text, re.M)
    if modules != [design]:
        fail("netlist %s holds modules %s, not the one module %s" % (path, modules, design))
        return
    declared = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 text, re.M):
        for name in names.split(","):
            for bit in bits(name.strip(), None if msb == "" else int(msb), None if lsb == "" else int(lsb)):
                declared[bit] = direction
    if declared != ports:
        fail("netlist ports differ from the RTL ports: only in the netlist %s, only in the RTL %s"
             % (sorted(set(declared) - set(ports))[:5], sorted(set(ports) - set(declared))[:5]))
    counts = {}
    for master in re.findall(r"^\s*([A-Za-z_][\w]*)\s+(?:\\\S+|[\w.$\[\]]+)\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        counts[master] = counts.get(master, 0) + 1
    differ = sorted(master for master in set(counts) | set(masters)
                    if counts.get(master, 0) != masters.get(master, 0) and master in counts)
    physical = sorted(master for master in set(masters) - set(counts))
    if differ:
        fail("netlist and routed DEF differ in the count of %s" % ", ".join(differ[:5]))
    note("netlist: %d instances of %d cells equal the routed DEF's; %d fill, decap and tap cells of %d kinds "
         "are in the DEF alone" % (sum(counts.values()), len(counts), sum(masters[master] for master in physical),
                                   len(physical)))
    unexpected = [master for master in physical if not re.match(r"(FILLER|DECAP|TAPCELL)", master)]
    if unexpected:
        fail("cells in the routed DEF and not in the netlist: %s" % ", ".join(unexpected[:5]))


# SDC
SDC_KEPT = ("current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay",
            "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis", "set_timing_derate",
            "set_load", "set_clock_groups", "set_input_transition")


def read_sdc(path, design, ports):
    statements = []
    pending = ""
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        if not pending and (not raw.strip() or raw.lstrip().startswith("#")):
            continue
        if raw.endswith("\\"):
            pending += raw[:-1] + " "
            continue
        statements.append((number, pending + raw))
        pending = ""
    if pending:
        raise Unreadable("%s: ends inside a statement" % path)
    clocks = {}
    loads = {}
    transitions = {}
    kept = []
    current = None
    for number, statement in statements:
        command = statement.split()[0]
        if command in ("set_input_delay", "set_output_delay"):
            match = re.search(r"-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$", statement)
            if not match:
                raise Unreadable("%s:%d: port delay not understood" % (path, number))
            clock, port = match.groups()
            if clocks.setdefault(port, clock) != clock:
                fail("SDC: port %s has delays on %s and %s" % (port, clocks[port], clock))
            continue
        if command == "set_driving_cell":
            fail("SDC %s:%d sets a driving cell, which the views must not carry" % (path, number))
            continue
        if command not in SDC_KEPT:
            raise Unreadable("%s:%d: command not understood: %s" % (path, number, command))
        if command == "current_design":
            current = statement.split()[1]
        match = re.fullmatch(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", statement.strip())
        if command == "set_load":
            if not match:
                raise Unreadable("%s:%d: load not understood" % (path, number))
            loads[match.group(2)] = float(match.group(1))
        if command == "set_input_transition":
            match = re.fullmatch(r"set_input_transition (\S+) \[get_ports \{(\S+)\}\]", statement.strip())
            if not match:
                raise Unreadable("%s:%d: input transition not understood" % (path, number))
            transitions[match.group(2)] = float(match.group(1))
        kept.append(statement)
    if current != design:
        fail("SDC %s names design %s, not %s" % (path, current, design))
    unknown = sorted(set(clocks) - set(ports))
    if unknown:
        fail("SDC delays on ports that the RTL does not have: %s" % unknown[:5])
    return kept, clocks, loads, transitions


# Liberty
TOKEN = re.compile(r'\s*(?:/\*.*?\*/\s*)*(\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    tokens = [token for token in TOKEN.findall(read_text(path)) if token != "\\\n"]
    tokens.append("}")
    position = 0
    root = Group("file", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            if not stack:
                break
            continue
        if position + 1 >= len(tokens):
            raise Unreadable("%s: ends inside a group" % path)
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position + 2)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position + 2)
            arguments = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            position = end + 1
            if tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(token, arguments)
                if tokens[position] == ";":
                    position += 1
        else:
            raise Unreadable("%s: token %r not understood" % (path, token))
    if len(stack) > 0 or len(root.groups) != 1:
        raise Unreadable("%s: groups do not close" % path)
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def lookup(library, table, first, second):
    template = library[table.arguments[0]] if table.arguments and table.arguments[0] != "scalar" else None
    values = numbers(",".join(table.attributes["values"]))
    if template is None:
        return values[0]
    axes = []
    for index in ("index_1", "index_2"):
        source = table.attributes.get(index) or template.attributes.get(index)
        if source is not None:
            axes.append(numbers(",".join(source)))
    variables = [template.attributes.get("variable_%d" % (index + 1)) for index in range(len(axes))]
    points = [first if variable in ("related_pin_transition", "input_net_transition") else second
              if variable in ("constrained_pin_transition", "total_output_net_capacitance") else None
              for variable in variables]
    if None in points or len(values) != (len(axes[0]) * (len(axes[1]) if len(axes) > 1 else 1)):
        raise Unreadable("table on template %s not understood" % table.arguments[0])

    def place(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
        return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

    if len(axes) == 1:
        low, high, share = place(axes[0], points[0])
        return values[low] + share * (values[high] - values[low])
    row_low, row_high, row_share = place(axes[0], points[0])
    column_low, column_high, column_share = place(axes[1], points[1])
    columns = len(axes[1])

    def value(row, column):
        return values[row * columns + column]

    near = value(row_low, column_low) + column_share * (value(row_low, column_high) - value(row_low, column_low))
    far = value(row_high, column_low) + column_share * (value(row_high, column_high) - value(row_high, column_low))
    return near + row_share * (far - near)


def liberty_arcs(path, design, ports, loads, transitions):
    library = parse_liberty(path)
    templates = {group.arguments[0]: group for group in library.groups if group.kind == "lu_table_template"}
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise Unreadable("%s: units are not ps and fF" % path)
    cells = [group for group in library.groups if group.kind == "cell"]
    if [cell.arguments[0] for cell in cells] != [design]:
        fail("Liberty %s holds cells %s, not the one cell %s" % (path, [cell.arguments[0] for cell in cells], design))
        return {}
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(member for member in group.groups if member.kind == "pin")
    directions = {pin.arguments[0]: pin.attributes.get("direction") for pin in pins}
    if directions != ports:
        fail("Liberty %s pins differ from the RTL ports: only in the Liberty %s, only in the RTL %s, direction %s"
             % (os.path.basename(path), sorted(set(directions) - set(ports))[:5],
                sorted(set(ports) - set(directions))[:5],
                sorted(name for name in set(directions) & set(ports) if directions[name] != ports[name])[:5]))
    arcs = {}
    for pin in pins:
        name = pin.arguments[0]
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                slew = transitions.get(name, 0.0)
                tables = [group for group in timing.groups if group.kind in ("rise_constraint", "fall_constraint")]
                key = (name, kind.split("_")[0], clock)
                value = max(lookup(templates, table, transitions.get(clock, 0.0), slew) for table in tables)
            elif kind == "rising_edge":
                # The model moves the port net's own wire into the output pin's
                # capacitance, and a timer adds that to the parent's load.
                if name not in loads or "capacitance" not in pin.attributes:
                    raise Unreadable("no load in the SDC or no capacitance in the Liberty for output %s" % name)
                load = loads[name] + float(pin.attributes["capacitance"])
                tables = [group for group in timing.groups if group.kind in ("cell_rise", "cell_fall")]
                values = [lookup(templates, table, transitions.get(clock, 0.0), load) for table in tables]
                early = "sdf_cond" in timing.attributes
                key = (name, "early" if early else "late", clock)
                value = min(values) if early else max(values)
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                raise Unreadable("%s: pin %s has a %s arc, which the check does not read" % (path, name, kind))
            if not tables:
                raise Unreadable("%s: pin %s has a %s arc without tables" % (path, name, kind))
            if key in arcs:
                raise Unreadable("%s: pin %s has two %s arcs to %s" % (path, name, key[1], clock))
            arcs[key] = value
    return arcs


# the block's own timing, one sta session a corner
def block_timing(corner, views, design, work, sdc_lines, clocks, ports, threads):
    sdc_path = os.path.join(work, "timing_%s.sdc" % corner)
    with open(sdc_path, "w") as handle:
        for line in sdc_lines:
            handle.write(line + "\n")
        for port, clock in sorted(clocks.items()):
            command = "set_input_delay" if ports[port] == "input" else "set_output_delay"
            handle.write("%s 0 -clock [get_clocks {%s}] [get_ports {%s}]\n" % (command, clock, port))
    netlist = os.path.join(views, design + ".v")
    spef = os.path.join(views, "%s_%s.spef" % (design, corner))
    table = os.path.join(work, "timing_%s.tsv" % corner)
    stamp = os.path.join(work, "timing_%s.inputs" % corner)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    inputs = "\n".join(sha256(path) + "  " + path for path in (netlist, spef, sdc_path, script))
    inputs += "\n" + os.environ["PLATFORM_DIR"] + "\n"
    log = os.path.join(work, "timing_%s.log" % corner)
    if not (os.path.isfile(table) and os.path.isfile(stamp) and read_text(stamp) == inputs):
        for path in (table, stamp):
            if os.path.exists(path):
                os.remove(path)
        environment = dict(os.environ, CHECK_CORNER=corner, CHECK_NETLIST=netlist, CHECK_SPEF=spef,
                           CHECK_SDC=sdc_path, CHECK_TIMING=table, CHECK_DESIGN=design)
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=1800)
        if result.returncode != 0 or not os.path.isfile(table):
            raise Unreadable("sta at %s ended with %d; see %s" % (corner, result.returncode, log))
        with open(stamp, "w") as handle:
            handle.write(inputs)
    return table, log


def read_block_timing(table, log, corner):
    text = read_text(log)
    problems = [line for line in text.splitlines()
                if re.match(r"(Error|Warning)", line) and "timing group from output port" not in line]
    if problems:
        fail("sta at %s: %d errors or warnings, the first: %s" % (corner, len(problems), problems[0]))
    match = re.search(r"annotation: (\d+) drivers without parasitics, (\d+) of them with a load", text)
    if not match:
        raise Unreadable("%s: no parasitic annotation report" % log)
    if int(match.group(2)):
        fail("SPEF at %s leaves %s loaded drivers without parasitics" % (corner, match.group(2)))
    arcs = {}
    throughs = []
    for number, line in enumerate(read_text(table).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "through" and len(fields) == 5:
            throughs.append(fields[1:])
            continue
        if fields[0] not in ("input", "output") or len(fields) != 6:
            raise Unreadable("%s:%d: line not understood" % (table, number))
        arcs[(fields[1], fields[2], fields[3])] = (float(fields[4]), fields[5])
    return arcs, throughs


def compare(corner, library_arcs, block_arcs, clocks):
    worst = {}
    pessimistic = []
    for key in sorted(set(library_arcs) | set(block_arcs)):
        name, kind, clock = key
        if key not in block_arcs:
            fail("%s: %s has a %s arc to %s in the Liberty, and the block has no such path" % (corner, name, kind, clock))
            continue
        value, through = block_arcs[key]
        if clock == "-":
            note("%s: %s has a %s path from an unclocked input (%s), which the model leaves out"
                 % (corner, name, kind, through))
            continue
        if name in clocks and clocks[name] != clock:
            fail("%s: %s is timed against %s, and the SDC gives it %s" % (corner, name, clock, clocks[name]))
        if key not in library_arcs:
            fail("%s: %s has no %s arc to %s in the Liberty (block %.1f ps through %s)"
                 % (corner, name, kind, clock, value, through))
            continue
        # positive: the model asks more of the parent than the block needs
        excess = library_arcs[key] - value
        if kind == "early":
            excess = -excess
        if excess < -OPTIMISTIC_PS or excess > PESSIMISTIC_PS:
            fail("%s: %s %s to %s is %.1f ps in the Liberty and %.1f ps in the block (through %s)"
                 % (corner, name, kind, clock, library_arcs[key], value, through))
        elif excess > OPTIMISTIC_PS:
            pessimistic.append("%s %s %+.1f ps" % (name, kind, excess))
        if kind not in worst or abs(excess) > abs(worst[kind][0]):
            worst[kind] = (excess, name)
    counts = {}
    for name, kind, clock in library_arcs:
        counts[kind] = counts.get(kind, 0) + 1
    for kind in ("setup", "hold", "late", "early"):
        if kind in worst:
            note("%s: %d %s arcs compared, largest difference %+.2f ps at %s (a positive one is pessimistic)"
                 % (corner, counts.get(kind, 0), kind, worst[kind][0], worst[kind][1]))
        else:
            fail("%s: no %s arc compared" % (corner, kind))
    if pessimistic:
        note("%s: pessimistic by more than %.0f ps: %s" % (corner, OPTIMISTIC_PS, ", ".join(pessimistic)))


# planted faults
def plant(fault, views, design, work):
    if fault == "pin":
        source = os.path.join(views, design + ".lef")
        target = os.path.join(work, "fault_pin.lef")
        text = read_text(source)
        match = re.search(r"(PIN rb_data\[100\].*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", text, re.S)
        if not match:
            raise Unreadable("fault pin: rb_data[100] has no shape in %s" % source)
        moved = " ".join("%.3f" % (float(value) + 0.576) if index % 2 == 0 else value
                         for index, value in enumerate(match.groups()[1:]))
        with open(target, "w") as handle:
            handle.write(text[:match.start(2)] + moved + text[match.end(5):])
        note("fault: rb_data[100] moved 0.576 um east in %s" % target)
        return {"lef": target}, "rb_data[100]"
    if fault == "arc":
        source = os.path.join(views, design + "_ss.lib")
        target = os.path.join(work, "fault_arc_ss.lib")
        text = read_text(source)
        pin = text.index('pin("dm_data[64]")')
        setup = text.index("timing_type : setup_rising;", pin)
        start = text.rindex("timing() {", pin, setup)
        depth = 0
        for end in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if text[end] == "}" and depth == 0:
                break
        with open(target, "w") as handle:
            handle.write(text[:start] + text[end + 1:])
        note("fault: setup arc of dm_data[64] removed in %s" % target)
        return {"lib_ss": target}, "dm_data[64]"
    raise Unreadable("unknown fault %s" % fault)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default=os.environ.get("RESULTS_DIR", "build/seremban_bds"))
    parser.add_argument("--design", default=os.environ.get("DESIGN_NAME", "seremban_bds"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    options = parser.parse_args()
    started = time.time()
    design = options.design
    results = options.results
    views = os.path.join(results, "views")
    work = options.work
    os.makedirs(work, exist_ok=True)
    if not shutil.which("sta"):
        raise Unreadable("no sta on PATH")
    if "PLATFORM_DIR" not in os.environ:
        raise Unreadable("PLATFORM_DIR is not set")

    files = {"lef": os.path.join(views, design + ".lef")}
    for corner in CORNERS:
        files["lib_" + corner] = os.path.join(views, "%s_%s.lib" % (design, corner))
    fault = os.environ.get("CHECK_FAULT")
    if fault:
        planted, victim = plant(fault, views, design, work)
        files.update(planted)
    for path in [files["lef"], files["lib_ss"], files["lib_ff"], os.path.join(views, design + ".v"),
                 os.path.join(views, design + ".sdc"), os.path.join(results, "6_final.odb")] + \
            [os.path.join(views, "%s_%s.spef" % (design, corner)) for corner in CORNERS]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Unreadable("missing or empty view %s" % path)

    # views of the release database
    stamp = read_text(os.path.join(views, "views.inputs"))
    database = os.path.join(results, "6_final.odb")
    if sha256(database) + "  " + database not in stamp:
        fail("the views were written from another %s" % database)
    same = [(os.path.join(views, design + ".v"), os.path.join(results, "6_final.v"))] + \
           [(os.path.join(views, "%s_%s.spef" % (design, corner)), os.path.join(results, "6_final_%s.spef" % corner))
            for corner in CORNERS]
    for view, source in same:
        if sha256(view) != sha256(source):
            fail("%s is not the routed database's %s" % (view, os.path.basename(source)))
    for corner in CORNERS:
        with open(os.path.join(views, "%s_%s.spef" % (design, corner))) as handle:
            header = handle.read(4096)
        match = re.search(r'^\*DESIGN "([^"]+)"', header, re.M)
        if not match:
            raise Unreadable("SPEF at %s has no *DESIGN line" % corner)
        if match.group(1) != design:
            fail("SPEF at %s names design %s" % (corner, match.group(1)))
    note("netlist and SPEF at SS and FF are the routed database's, and name %s" % design)

    ports = rtl_ports(os.path.join("rtl", design + ".sv"), design)
    note("RTL: %d port bits in module %s" % (len(ports), design))
    masters = check_layout(files["lef"], os.path.join(results, "6_final.def"), design, ports)
    check_netlist(os.path.join(views, design + ".v"), design, ports, masters)
    sdc_lines, clocks, loads, transitions = read_sdc(os.path.join(views, design + ".sdc"), design, ports)
    note("SDC: %d port delays on %s, loads on %d outputs, no driving cell"
         % (len(clocks), " and ".join(sorted(set(clocks.values()))), len(loads)))

    with concurrent.futures.ThreadPoolExecutor(len(CORNERS)) as pool:
        jobs = {corner: pool.submit(block_timing, corner, views, design, work, sdc_lines, clocks, ports,
                                    options.threads) for corner in CORNERS}
        timing = {corner: job.result() for corner, job in jobs.items()}
    for corner in CORNERS:
        library_arcs = liberty_arcs(files["lib_" + corner], design, ports, loads, transitions)
        block_arcs, throughs = read_block_timing(*timing[corner], corner)
        for port, check, clock, end in throughs:
            fail("%s: input %s reaches output %s through the block, and the check reads no such arc"
                 % (corner, port, end))
        compare(corner, library_arcs, block_arcs, clocks)

    elapsed = time.time() - started
    if fault:
        caught = [message for message in failures if victim in message]
        print("check_views: fault %s: %s" % ("caught" if caught else "missed", caught[0] if caught else victim))
    if failures:
        print("check_views: FAIL, %d finding%s in %.0f s" % (len(failures), "" if len(failures) == 1 else "s", elapsed))
        return 1
    print("check_views: PASS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of %s agree with the routed "
          "database in %.0f s" % (design, elapsed))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, KeyError, IndexError, subprocess.TimeoutExpired) as error:
        print("check_views: FAIL, the check could not run: %s" % error)
        sys.exit(2)

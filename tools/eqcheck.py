#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

JOB = """\
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libs}]
mode: replace
golden_x: {golden_x}
coarse_cells: {coarse_cells}
clock: [{clocks}]
control_rule: off
clock_gates: {clock_gates}
constants: {{{constants}}}
{hints}budget_wall_s: {wall}
threads: {threads}
report_json: report.json
log_file: eqcheck.log
"""

# findings of the reference whose x values the netlist may resolve either way
OPEN_VALUES = ("x", "undriven", "full_case", "parallel_case")

OUTCOMES = {1: "not equivalent", 2: "no answer", 3: "netlist refused",
            4: "job, library or reference refused", 5: "eqcheck could not run"}


def quoted(names):
    return ", ".join(f"'{name}'" for name in names)


def without_ports(text, ports):
    """The netlist with these outputs turned into plain wires."""
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header = re.sub(rf",\s*{re.escape(port)}\b", "", header)
        body, count = re.subn(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", body, count=1, flags=re.M)
        if not count:
            sys.exit(f"eqcheck.py: the netlist has no output {port}")
    return header + body


def clock_gate_pins(libs):
    """Pins of each integrated clock gate of the libraries, by role."""
    roles = {"clock_gate_clock_pin": "clock", "clock_gate_enable_pin": "enable",
             "clock_gate_test_pin": "test", "clock_gate_out_pin": "out"}
    gates = {}
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        cell = pin = None
        with opener(lib, "rt") as file:
            for line in file:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    if match.group(1) == "cell":
                        cell = match.group(2)
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r"\s*(clock_gate_\w+_pin)\s*:\s*true", line)
                if match and match.group(1) in roles:
                    gates.setdefault(cell, {})[roles[match.group(1)]] = pin
    return {cell: pins for cell, pins in gates.items() if {"clock", "enable", "out"} <= set(pins)}


def instances(text, cell):
    pattern = rf"^([ \t]*){re.escape(cell)}\s+(\\\S+ |\S+)\s*\((.*?)\n\s*\);"
    for match in re.finditer(pattern, text, flags=re.M | re.S):
        pins = {name: net.strip() for name, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        yield match, pins


def net_text(net):
    return net + " " if net.startswith("\\") else net


def ungated_macros(text, gates, macros):
    """The netlist with each macro clocked ahead of its clock gate, and the gate's
    enable and test input ANDed into the macro's own enable instead."""
    gated = {}
    for cell, roles in gates.items():
        for _, pins in instances(text, cell):
            gated[pins[roles["out"]]] = (pins[roles["clock"]], pins[roles["enable"]], pins.get(roles.get("test")))

    edits = []
    for macro in macros:
        cell, clock, enable = macro.split(":")
        for match, pins in instances(text, cell):
            if pins.get(clock) not in gated:
                continue
            root, gate_enable, gate_test = gated[pins[clock]]
            access = f"eqcheck_access_{len(edits)}"
            condition = net_text(gate_enable) if not gate_test else f"{net_text(gate_enable)} | {net_text(gate_test)}"
            body = match.group(0)
            body = re.sub(rf"\.{clock}\s*\([^()]*\)", lambda _: f".{clock}({net_text(root)})", body, count=1)
            body = re.sub(rf"\.{enable}\s*\([^()]*\)", lambda _: f".{enable}({access})", body, count=1)
            indent = match.group(1)
            declaration = f"{indent}wire {access};\n{indent}assign {access} = {net_text(pins[enable])} & ({condition});\n"
            edits.append((match.start(), match.end(), declaration + body))
            print(f"eqcheck.py: {match.group(2).strip()} clocked by {root}, its {enable} ANDed with {condition}", flush=True)

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def name_rules(path):
    """Rules from lines 'NEW OLD', where [i] in NEW matches an index and [expression] in OLD computes one."""
    rules = []
    with open(path) as file:
        for line in file:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"eqcheck.py: {path}: expected a new and an old name: {line.strip()}")
            new, old = words
            pattern = ""
            for part in re.split(r"(\[[a-z]\w*\])", new):
                if re.fullmatch(r"\[[a-z]\w*\]", part):
                    pattern += rf"\[(?P<{part[1:-1]}>\d+)\]"
                else:
                    pattern += re.escape(part)
            rules.append((new, re.compile(pattern + r"(?=\$|$)"), old))
    return rules


def index_value(expression, indices):
    if not re.fullmatch(r"[\w\s+*()-]+", expression):
        sys.exit(f"eqcheck.py: an index may be computed with + - * alone: {expression}")
    return eval(expression, {"__builtins__": {}}, indices)


def renamed_registers(text, rules, reference_text):
    """The netlist with the registers named as in the reference, which guides the pairing alone."""
    reference_names = set(re.findall(r"^\s*\w+\s+\\?([^\s$(]+)", reference_text, flags=re.M))
    counts = {new: 0 for new, _, _ in rules}
    missing = []

    def rename(match):
        name = match.group(2)
        for new, pattern, old in rules:
            found = pattern.match(name)
            if not found:
                continue
            indices = {key: int(value) for key, value in found.groupdict().items()}
            target = re.sub(r"\[([^\]]+)\]", lambda index: f"[{index_value(index.group(1), indices)}]", old)
            counts[new] += 1
            if target not in reference_names:
                missing.append(target)
            return f"{match.group(1)}\\{target}{name[found.end():]}"
        return match.group(0)

    text = re.sub(r"^(\s*\w+\s+)\\(\S+)", rename, text, flags=re.M)
    for new, count in counts.items():
        print(f"eqcheck.py: {count} registers {new} named as in the reference", flush=True)
    if not all(counts.values()):
        sys.exit("eqcheck.py: a rule of the register names matches no register")
    if missing:
        sys.exit(f"eqcheck.py: {len(missing)} renamed registers are not in the reference, such as {missing[0]}")
    return text


def linked(source, target):
    try:
        os.link(source, target)
    except OSError:
        shutil.copy2(source, target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="folder of the check, under the stage results")
    parser.add_argument("--stages", help="inner stages written by synthesis")
    parser.add_argument("--reference-netlist", help="a netlist as the reference, in place of the RTL")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--register-names", help="file of rules that give registers of the netlist their name in the reference")
    parser.add_argument("--wall", type=int, default=1200, help="seconds")
    parser.add_argument("--gates-as-enables", action="store_true",
                        help="a clock gate of the netlist may stand for a load enable of the reference")
    parser.add_argument("--macro-enable", action="append", default=[],
                        help="CELL:CLOCK:ENABLE of a macro for which an edge with ENABLE low changes nothing; "
                             "with --gates-as-enables a clock gate before CLOCK is moved into ENABLE")
    args = parser.parse_args()
    if not args.stages and not args.reference_netlist:
        parser.error("the RTL reference needs --stages")

    top = os.environ["DESIGN_NAME"]
    libs = os.environ["LIB_FILES"].split()
    threads = os.environ.get("NUM_THREADS", "4")

    # eqcheck refuses paths through symbolic links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    reference_file = os.path.join(inputs, "ref.v")
    golden_x = "free"
    if args.reference_netlist:
        with open(args.reference_netlist) as netlist:
            reference_text = without_ports(netlist.read(), args.remove_port)
        open(reference_file + ".boxes", "w").close()
    else:
        reference = ["gatesyn", "ref", "--top", top, "-o", reference_file,
                     "--findings", os.path.join(inputs, "ref.findings")]
        reference += [word for lib in libs for word in ("--lib", lib)]
        reference += [word for port in args.remove_port for word in ("--remove-port", port)]
        subprocess.run(reference + os.environ["VERILOG_FILES"].split(), check=True)
        with open(reference_file) as file:
            reference_text = file.read()

        with open(os.path.join(inputs, "ref.findings")) as findings:
            open_values = [line.strip() for line in findings if line.split(" ", 1)[0] in OPEN_VALUES]
        if open_values:
            golden_x = "dont_care"
            print("eqcheck.py: the reference leaves values open, so golden_x is dont_care:", *open_values[:20], sep="\n  ", flush=True)

    # hints must lie below the working folder; hard links save copying the stages
    hints = ""
    if args.stages:
        stages = os.path.join(inputs, "stages")
        shutil.copytree(os.path.realpath(args.stages), stages, copy_function=linked)
        hints = "hints: ['in/stages']\n"

    with open(args.netlist) as netlist:
        text = without_ports(netlist.read(), args.remove_port)
    if args.gates_as_enables and args.macro_enable:
        gates = clock_gate_pins(libs)
        text = ungated_macros(text, gates, args.macro_enable)
        reference_text = ungated_macros(reference_text, gates, args.macro_enable)
    if args.register_names:
        text = renamed_registers(text, name_rules(args.register_names), reference_text)
    with open(reference_file, "w") as file:
        file.write(reference_text)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(text)

    constants = ", ".join(f"{name}: {value}" for name, value in (one.split("=") for one in args.constant))
    clock_gates = "as_enables" if args.gates_as_enables else "as_cells"
    coarse_cells = "false" if args.reference_netlist else "true"
    job = JOB.format(top=top, libs=quoted(libs), golden_x=golden_x, coarse_cells=coarse_cells, clocks=quoted(args.clock),
                     constants=constants, clock_gates=clock_gates, hints=hints, wall=args.wall, threads=threads)
    with open(os.path.join(work, "job.yaml"), "w") as file:
        file.write(job)

    try:
        run = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, timeout=args.wall + 300)
    except subprocess.TimeoutExpired:
        sys.exit("eqcheck.py: eqcheck ran past its budget")
    if run.returncode:
        outcome = OUTCOMES.get(run.returncode, "an unknown code")
        sys.exit(f"eqcheck.py: eqcheck ended with {run.returncode} ({outcome}); only 0 proves the netlist")


if __name__ == "__main__":
    main()

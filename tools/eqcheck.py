#!/usr/bin/env python3
import argparse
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
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{{constants}}}
hints: ['in/stages']
budget_wall_s: {wall}
threads: {threads}
report_json: report.json
log_file: eqcheck.log
"""

# findings of the reference whose x values the netlist may resolve either way
OPEN_VALUES = ("x", "undriven", "full_case", "parallel_case")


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


def linked(source, target):
    try:
        os.link(source, target)
    except OSError:
        shutil.copy2(source, target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="folder of the check, under the stage results")
    parser.add_argument("--stages", required=True, help="inner stages written by synthesis")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    top = os.environ["DESIGN_NAME"]
    libs = os.environ["LIB_FILES"].split()
    sources = os.environ["VERILOG_FILES"].split()
    threads = os.environ.get("NUM_THREADS", "4")

    # eqcheck refuses paths through symbolic links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    reference = ["gatesyn", "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(inputs, "ref.findings")]
    reference += [word for lib in libs for word in ("--lib", lib)]
    reference += [word for port in args.remove_port for word in ("--remove-port", port)]
    subprocess.run(reference + sources, check=True)

    # hints must lie below the working folder; hard links save copying the stages
    stages = os.path.join(inputs, "stages")
    shutil.copytree(os.path.realpath(args.stages), stages, copy_function=linked)

    with open(args.netlist) as netlist:
        text = without_ports(netlist.read(), args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(text)

    golden_x = "free"
    with open(os.path.join(inputs, "ref.findings")) as findings:
        open_values = [line.strip() for line in findings if line.split(" ", 1)[0] in OPEN_VALUES]
    if open_values:
        golden_x = "dont_care"
        print("eqcheck.py: the reference leaves values open, so golden_x is dont_care:", *open_values[:20], sep="\n  ", flush=True)

    constants = ", ".join(f"{name}: {value}" for name, value in (one.split("=") for one in args.constant))
    job = JOB.format(top=top, libs=quoted(libs), golden_x=golden_x, clocks=quoted(args.clock),
                     constants=constants, wall=args.wall, threads=threads)
    with open(os.path.join(work, "job.yaml"), "w") as file:
        file.write(job)

    try:
        run = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, timeout=args.wall + 300)
    except subprocess.TimeoutExpired:
        sys.exit("eqcheck.py: eqcheck ran past its budget")
    if run.returncode:
        sys.exit(f"eqcheck.py: eqcheck ended with {run.returncode}; only 0 proves the netlist")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Equivalence of a layout netlist against the RTL, by gatesyn's reference and eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

# eqcheck's exit codes
VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "candidate refused",
    4: "job, library or golden refused",
    5: "could not run",
}

# Findings of gatesyn ref that make an x of the golden a don't-care.
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def fail(name, message):
    print(f"equiv {name}: FAIL ({message})", flush=True)
    sys.exit(1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def remove_ports(text, top, ports):
    """Turns the named outputs of module top into plain wires, keeping their drivers and readers."""
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ValueError(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"no output declaration of {port} in module {top}")
    return text[:header.start()] + f"module {top}({kept});" + body + text[body_end:]


def tie_box_pin(text, cell, pin, width):
    """Ties a pin of every instance of a box to 0, as the RTL has it before the chains are stitched."""
    instance = re.compile(r"(^\s*" + re.escape(cell) + r"\s+\S+\s*\()(.*?)(\);)", re.M | re.S)
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\((?:[^()]|\([^()]*\))*\)")
    count = 0

    def tie(match):
        nonlocal count
        body, found = connection.subn(f".{pin}({int(width)}'d0)", match.group(2))
        if found != 1:
            raise ValueError(f"an instance of {cell} has no single pin {pin}")
        count += 1
        return match.group(1) + body + match.group(3)

    text = instance.sub(tie, text)
    if count == 0:
        raise ValueError(f"no instance of {cell} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty of cells and macros")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-box-pin", action="append", default=[], help="CELL:PIN:WIDTH")
    parser.add_argument("--control-rule", choices=["on", "off"],
                        help="off by default where several clocks are named")
    parser.add_argument("--budget", type=int, default=3600, help="wall seconds for eqcheck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    name = args.top
    started = time.monotonic()

    # inputs
    for path in [args.netlist, *args.lib, *args.sources]:
        if not os.path.isfile(path):
            fail(name, f"missing input {path}")
    if not os.path.isfile(os.path.join(args.stages, "hints.lec")):
        fail(name, f"no stages in {args.stages}")
    if not args.clock:
        fail(name, "no clock given")

    # run folder
    # eqcheck refuses a path through a symbolic link and inputs in its own folder, so the run
    # goes in the resolved folder and the inputs one level below it.
    run_dir = os.path.realpath(args.run_dir)
    input_dir = os.path.join(run_dir, "in")
    shutil.rmtree(input_dir, ignore_errors=True)
    for stale in ("job.yaml", "report.json", "eqcheck.log", "difference.vcd"):
        if os.path.exists(os.path.join(run_dir, stale)):
            os.remove(os.path.join(run_dir, stale))
    os.makedirs(input_dir)
    libs = [os.path.realpath(lib) for lib in args.lib]

    # reference
    reference = os.path.join(input_dir, "ref.v")
    findings = os.path.join(input_dir, "findings.txt")
    command = [args.gatesyn, "ref", "--top", args.top, "-o", reference, "--findings", findings,
               "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += args.sources
    try:
        with open(os.path.join(run_dir, "ref.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(name, f"gatesyn could not start: {error}")
    if result.returncode != 0 or not os.path.isfile(reference):
        fail(name, f"gatesyn ref exit {result.returncode}, see {run_dir}/ref.log")
    boxes = reference + ".boxes"
    if not os.path.isfile(boxes):
        fail(name, "gatesyn ref wrote no box list")
    kinds = {}
    with open(findings) as lines:
        for line in lines:
            words = line.split()
            if words:
                kinds.setdefault(words[0], []).append(line.strip())
    if "stop" in kinds:
        fail(name, "gatesyn ref stopped: " + "; ".join(kinds["stop"]))
    x_lines = [line for kind in X_FINDINGS for line in kinds.get(kind, [])]
    for line in x_lines:
        print(f"equiv {name}: golden finding {line}")
    golden_x = "dont_care" if x_lines else "free"

    # candidate
    # The scan outputs carry the chains, which the RTL does not have, so they leave both sides.
    with open(args.netlist) as source:
        text = source.read()
    try:
        if args.remove_port:
            text = remove_ports(text, args.top, args.remove_port)
        for item in args.tie_box_pin:
            text = tie_box_pin(text, *item.split(":"))
    except (ValueError, TypeError) as error:
        fail(name, str(error))
    with open(os.path.join(input_dir, "net.v"), "w") as target:
        target.write(text)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(input_dir, "stages"))

    # job
    constants = {}
    for item in args.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(name, f"bad constant {item}")
        constants[port] = value
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
    ]
    # Several clocks need the control rule off, so glitches on clocks and resets and clock
    # domain crossings go unchecked here; timing and the crossing checks of sign-off cover them.
    control_rule = args.control_rule or ("off" if len(args.clock) > 1 else "on")
    if control_rule == "off":
        job.append("control_rule: off")
    if constants:
        job.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")
    job += [
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    with open(os.path.join(run_dir, "job.yaml"), "w") as target:
        target.write("\n".join(job) + "\n")

    # proof
    # Only exit 0 passes, because a real fault can also end as 2, no answer. The time-out backs up
    # the budget, and a run killed by it counts as no answer too.
    try:
        with open(os.path.join(run_dir, "eqcheck.out"), "w") as log:
            result = subprocess.run([args.eqcheck, "--config", "job.yaml"], cwd=run_dir, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.budget + 300)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = 2
    except OSError as error:
        fail(name, f"eqcheck could not start: {error}")
    verdict = ""
    with open(os.path.join(run_dir, "eqcheck.out")) as lines:
        for line in lines:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    seconds = time.monotonic() - started
    if code != 0:
        meaning = VERDICTS.get(code, "unknown exit")
        points = []
        try:
            with open(os.path.join(run_dir, "report.json")) as report:
                differences = json.load(report)["comparison"]["differences"]
            points = [difference["golden"] for difference in differences[:4]]
        except (OSError, ValueError, KeyError, TypeError):
            pass
        where = f"; differs at {', '.join(points)}" if points else ""
        fail(name, f"eqcheck exit {code}, {meaning}: {verdict or 'no verdict'}{where}; {seconds:.0f} s, see {run_dir}")
    print(f"equiv {name}: PASS ({verdict or 'equivalent'}; golden_x {golden_x}; {seconds:.0f} s)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# enable_duty.py : clock-enable duty on the workload run
# ============================================================================

import argparse
import fnmatch
import json
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/duty")
parser.add_argument("--plusargs", default="+test=workload")
parser.add_argument("--pattern", action="append", default=[],
                    help="hierarchical net pattern under dut, / separated")
parser.add_argument("--table", help="write the table here as well")
parser.add_argument("--saif", help="read this SAIF file instead of simulating")
args = parser.parse_args()
patterns = args.pattern or ["*_clock_enable"]

build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)
design = json.loads(Path("design.json").read_text())
period_ns = design["clocks"][0]["period_ns"]

# ============================================================================
# Simulation with SAIF
# ============================================================================
saif_path = Path(args.saif) if args.saif else build / "workload.saif"
if not args.saif:
    wrapper = build / "duty_top.sv"
    wrapper.write_text(
        "module duty_top;\n"
        f"  {design['bench']['top']} bench ();\n"
        "  initial begin\n"
        f"    $dumpfile(\"{saif_path}\");\n"
        "    $dumpvars(0, duty_top);\n"
        "  end\n"
        "endmodule\n")
    models = sorted(str(p) for p in Path("tb/models").glob("*.sv"))
    command = (["verilator", "--binary", "--timing", "--trace-saif", "-Wno-fatal", "-j", "4",
                "--top-module", "duty_top", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
                "-Mdir", str(build / "obj"), "-o", "bench"]
               + design["files"] + models + ["tests/checks/clock_gate_cells.v"]
               + design["bench"]["files"] + [str(wrapper)])
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"enable_duty: bench build failed, see {build / 'build.log'}")
    saif_path.unlink(missing_ok=True)
    run = [str(build / "obj" / "bench")] + args.plusargs.split() + [f"+period_ns={period_ns}"]
    with open(build / "run.log", "w") as log:
        result = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    lines = (build / "run.log").read_text().splitlines()
    if result.returncode or not any(line.strip() == "BENCH PASS" for line in lines):
        sys.exit(f"enable_duty: workload run did not pass, see {build / 'run.log'}")
if not saif_path.exists():
    sys.exit(f"enable_duty: no SAIF file {saif_path}")

# ============================================================================
# SAIF reader
# ============================================================================
tokens = re.findall(r'\(|\)|"[^"]*"|[^\s()]+',
                    "".join(line for line in open(saif_path) if not line.startswith("//")))
position = 0


def parse():
    global position
    if tokens[position] != "(":
        sys.exit(f"enable_duty: unparsed SAIF token {tokens[position]!r}")
    position += 1
    node = [tokens[position]]
    position += 1
    while tokens[position] != ")":
        if tokens[position] == "(":
            node.append(parse())
        else:
            node.append(tokens[position])
            position += 1
    position += 1
    return node


sys.setrecursionlimit(100000)
root = parse()
nets = {}
duration = None


def walk(node, path):
    global duration
    head = node[0]
    if head == "DURATION":
        duration = int(node[1])
    elif head == "INSTANCE":
        for child in node[2:]:
            if isinstance(child, list):
                walk(child, path + [node[1]])
    elif head == "NET":
        for child in node[1:]:
            values = {item[0]: int(item[1]) for item in child[1:] if isinstance(item, list)}
            nets["/".join(path + [child[0].replace("\\", "")])] = values
    else:
        for child in node[1:]:
            if isinstance(child, list):
                walk(child, path)


walk(root, [])
prefix = "duty_top/bench/dut/"
clock = nets.get(prefix + design["clocks"][0]["port"])
if duration is None or clock is None:
    sys.exit("enable_duty: SAIF has no duration or no clock net")
cycles = clock["TC"] // 2

# ============================================================================
# Table
# ============================================================================
rows = []
for name, values in sorted(nets.items()):
    if not name.startswith(prefix):
        continue
    local = name[len(prefix):]
    if any(fnmatch.fnmatchcase(local, pattern) for pattern in patterns):
        rows.append((local, values["T1"] / duration, values["TC"]))
if not rows:
    sys.exit(f"enable_duty: no net matches {patterns}")

lines = ["# generated by flow/enable_duty.py (make enable-duty)",
         f"# workload {args.plusargs}, {cycles} cycles of {design['clocks'][0]['port']}",
         f"{'net':60s} {'duty':>7s} {'toggles':>9s}"]
lines += [f"{name:60s} {duty:7.4f} {toggles:9d}" for name, duty, toggles in rows]
print("\n".join(lines))
if args.table:
    Path(args.table).write_text("\n".join(lines) + "\n")

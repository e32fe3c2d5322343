# ============================================================================
# unit_cells.py : cell count per unit of the flat netlist
# ============================================================================

import gzip
import os
import re
import sys
from collections import defaultdict, deque

# Units in data-flow order, with the instance prefix and the planned cells
UNITS = [
    ("FFT ingest",             r"u_fft_ingest",                1500),
    ("Descrambler",            r"u_descrambler",               1500),
    ("ICI canceller and LS",   r"u_ici_ls",                    3000),
    ("Pilot history",          r"u_pilot_history",             7000),
    ("Doppler correlators",    r"g_antenna\[\d+\]\.u_doppler_corr", 5000),
    ("Doppler estimator",      r"u_doppler_est",               2000),
    ("Doppler loop",           r"u_doppler_loop",              3000),
    ("Pass control",           r"u_pass_ctrl",                 1000),
    ("Coefficient table",      r"u_coef_table",                 500),
    ("Time interpolator",      r"g_lane\[\d+\]\.u_time_interp", 8000),
    ("Frequency interpolator", r"g_lane\[\d+\]\.u_freq_interp", 1200),
    ("SINR",                   r"u_sinr",                      6000),
    ("EESM and RLM",           r"u_eesm_rlm",                  4000),
    ("Memory BIST",            r"u_mbist",                     4500),
    ("AXI4-Lite",              r"u_axi_regs",                  3000),
    ("Clocks and resets",      r"u_clock_reset",                100),
]
OUTSIDE = "Outside any unit"
SHARED = "Shared between units"

netlist_file = os.environ["NETLIST"]
stat_file = os.environ["STAT"]
lib_files = os.environ["LIBS"].split()


def fail(message):
    print(f"unit_cells: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Pin directions
# ============================================================================
outputs = defaultdict(set)
for lib in lib_files:
    opener = gzip.open if lib.endswith(".gz") else open
    with opener(lib, "rt") as handle:
        cell = pin = None
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w]+)', line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
if not outputs:
    fail("no output pins read from the libraries")

# ============================================================================
# Netlist
# ============================================================================
with open(netlist_file) as handle:
    text = handle.read()
modules = re.findall(r"^module ", text, re.M)
if len(modules) != 1:
    fail(f"{len(modules)} modules in {netlist_file}, expected one flat module")

token_re = re.compile(r"\\(\S+)\s*(\[\d+(?::\d+)?\])?|([A-Za-z_][\w$]*)\s*(\[\d+(?::\d+)?\])?|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|([{},])")
ranges = {}


def expand(expression):
    bits = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        if expression[position].isspace():
            position += 1
            continue
        match = token_re.match(expression, position)
        if not match:
            fail(f"cannot parse connection '{expression}'")
        position = match.end()
        if match.group(5) or match.group(6):
            continue
        name = match.group(1) or match.group(3)
        select = match.group(2) or match.group(4)
        if select:
            limits = [int(value) for value in select[1:-1].split(":")]
        elif name in ranges:
            limits = list(ranges[name])
        else:
            bits.append(name)
            continue
        high, low = limits[0], limits[-1]
        step = -1 if high >= low else 1
        bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
    return bits


ports_in, ports_out = set(), set()
for kind, width, names in re.findall(r"^\s*(input|output|wire|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
    for name in names.split(","):
        name = name.strip().lstrip("\\").strip()
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            ranges[name] = (high, low)
        if kind in ("input", "output"):
            target = ports_in if kind == "input" else ports_out
            target.update(expand(name))

# Aliases from assign statements
alias = {}


def root(net):
    while alias.get(net, net) != net:
        net = alias[net]
    return net


for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
    left_bits, right_bits = expand(left), expand(right)
    if len(left_bits) != len(right_bits):
        fail(f"assign widths differ: {left} = {right}")
    for a, b in zip(left_bits, right_bits):
        a, b = root(a), root(b)
        if a != b:
            alias[a] = b

# Cell instances
cells = {}
drivers = defaultdict(list)
loads = defaultdict(list)
instance_re = re.compile(r"^  (\w+) (\\\S+|\w+)\s*\((.*?)\n  \);", re.M | re.S)
for cell_type, name, body in instance_re.findall(text):
    if cell_type in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\")
    if cell_type not in outputs:
        fail(f"cell type {cell_type} of {name} is not in the libraries")
    cells[name] = cell_type
    for pin, expression in re.findall(r"\.(\w+)\((.*?)\)(?:,\s*$|\s*$)", body, re.M | re.S):
        for net in expand(expression):
            net = root(net)
            if pin in outputs[cell_type]:
                drivers[net].append(name)
            else:
                loads[net].append(name)

# Cross-check against the synthesis report
stat_text = open(stat_file).read()
match = re.search(r"^\s*(\d+)\s+\S+\s+cells\s*$", stat_text, re.M)
if not match:
    fail(f"no cell count in {stat_file}")
reported = int(match.group(1))
if len(cells) != reported:
    fail(f"{len(cells)} cells read from {netlist_file}, {reported} in {stat_file}")

# ============================================================================
# Attribution
# ============================================================================
# Registers, macros and the clock gate keep their hierarchical names, and the
# mapped logic does not. A logic cell is counted in the unit whose named cells
# drive it through unnamed logic, because a unit's combinational outputs (the
# history read select, the collar compare) end in the next unit's registers.
# Logic driven by several units, or by input ports alone, is counted in the
# unit that it drives.
unit_res = [(unit, re.compile(pattern + r"\.")) for unit, pattern, _ in UNITS]
owner = {}
for name in cells:
    if name.startswith("_") and name.endswith("_"):
        continue
    for unit, pattern in unit_res:
        if pattern.match(name):
            owner[name] = unit
            break
    else:
        if "." in name.split("[")[0] or name.startswith("g_"):
            fail(f"named cell {name} matches no unit")
        owner[name] = OUTSIDE

fanout = defaultdict(set)
fanin = defaultdict(set)
for net, sources in drivers.items():
    for source in sources:
        fanout[source].update(loads.get(net, ()))
        if net in ports_out:
            fanout[source].add(None)
for net, sinks in loads.items():
    for sink in sinks:
        fanin[sink].update(drivers.get(net, ()))
        if net in ports_in:
            fanin[sink].add(None)


def reach(edges):
    labels = defaultdict(set)
    for name in cells:
        if name in owner:
            continue
        for neighbour in edges[name]:
            if neighbour is None or neighbour in owner:
                labels[name].add(OUTSIDE if neighbour is None else owner[neighbour])
    reverse = fanin if edges is fanout else fanout
    queue = deque(labels)
    while queue:
        name = queue.popleft()
        for neighbour in reverse[name]:
            if neighbour is None or neighbour in owner:
                continue
            if not labels[name] <= labels[neighbour]:
                labels[neighbour] |= labels[name]
                queue.append(neighbour)
    return labels


forward = reach(fanout)
backward = reach(fanin)
counts = defaultdict(int)
for name in cells:
    if name in owner:
        unit = owner[name]
    elif backward[name] - {OUTSIDE} and len(backward[name]) == 1:
        unit = next(iter(backward[name]))
    elif forward[name] - {OUTSIDE} and len(forward[name]) == 1:
        unit = next(iter(forward[name]))
    elif OUTSIDE in backward[name] | forward[name] and len(backward[name]) <= 1 and len(forward[name]) <= 1:
        unit = OUTSIDE
    else:
        unit = SHARED
    counts[unit] += 1

# ============================================================================
# Table
# ============================================================================
rows = [(unit, f"{planned:,}", f"{counts[unit]:,}") for unit, _, planned in UNITS]
for unit in (OUTSIDE, SHARED):
    if counts[unit]:
        rows.append((unit, "", f"{counts[unit]:,}"))
rows.append(("Total", f"{sum(planned for _, _, planned in UNITS):,}", f"{sum(counts.values()):,}"))

widths = [max(len(row[column]) for row in rows + [("Unit", "Planned", "Synthesized")]) for column in range(3)]
rule = "  ".join("=" * width for width in widths)
print(".. Generated by flow/unit_cells.py (make unit-cells) from the netlist of make synth")
print()
print(rule)
print(f"{'Unit':<{widths[0]}}  {'Planned':>{widths[1]}}  {'Synthesized':>{widths[2]}}")
print(rule)
for unit, planned, synthesized in rows:
    print(f"{unit:<{widths[0]}}  {planned:>{widths[1]}}  {synthesized:>{widths[2]}}")
print(rule)

if sum(counts.values()) != reported:
    fail(f"units add up to {sum(counts.values())}, the netlist holds {reported}")

# ============================================================================
# scan_chains.py : scan chain trace, balance and end stages
# ============================================================================

import argparse
import json
import re
import sys

from netlist import Netlist, NetlistError

CHAINS = 12
SPREAD = 0.05               # (longest - shortest) / shortest
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"SDF[HL]x\w+_ASAP7_75t_\w+$")
FLOP = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"TIE(HI|LO)\w*_ASAP7_75t_\w+$")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="ancud_ce")
parser.add_argument("--json", required=True)
parser.add_argument("--hex", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"check scan_chains    FAIL  {message}")
    sys.exit(1)


try:
    netlist = Netlist(arguments.netlist, arguments.top)
except (OSError, NetlistError) as error:
    fail(str(error))

# ============================================================================
# Synchronizer first stages
# ============================================================================
# A first stage clears asynchronously and samples a constant, so its D net is
# a literal or the output of a tie cell. The RTL names it meta_q, which finds
# it too if scan ever replaces it.
def constant(net):
    if re.match(r"\d+'[bh]", net):
        return True
    return any(TIE.match(inst.master) for inst, pin in netlist.connections.get(net, []) if pin in ("H", "L"))


flops = [inst for inst in netlist.instances.values() if FLOP.match(inst.master)]
synchronizers = {inst.name for inst in flops if "RESETN" in inst.pins or "SETN" in inst.pins}
first_stages = {name for name in synchronizers if constant(netlist.instances[name].pins.get("D", ""))}
first_stages |= {inst.name for inst in flops if "meta_q" in inst.name}
scan_flops = {inst.name for inst in flops if SCAN_FLOP.match(inst.master)}
unscanned = {inst.name for inst in flops} - scan_flops - synchronizers

# ============================================================================
# Trace
# ============================================================================
# Repair may leave buffers or inverter pairs on a link, so each link is
# followed through repeaters and the inversions are counted.
def follow(net, seen):
    # Next scan stages behind net, each with the inversions on its way
    if net in seen:
        return []
    seen.add(net)
    stages = []
    for inst, pin in netlist.connections.get(net, []):
        if pin == "SI" and SCAN_FLOP.match(inst.master):
            stages.append((inst, 0))
        elif pin == "A" and REPEATER.match(inst.master):
            step = 1 if INVERTER.match(inst.master) else 0
            stages += [(flop, parity + step) for flop, parity in follow(inst.pins.get("Y", ""), seen)]
    return stages


def reaches(net, target, seen=None):
    # Parity of the inversions from net to the port net, or None
    seen = set() if seen is None else seen
    if net == target:
        return 0
    if net in seen:
        return None
    seen.add(net)
    for inst, pin in netlist.connections.get(net, []):
        if pin == "A" and REPEATER.match(inst.master):
            parity = reaches(inst.pins.get("Y", ""), target, seen)
            if parity is not None:
                return parity + (1 if INVERTER.match(inst.master) else 0)
    return None


if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
    fail("netlist has no scan_in or scan_out port")
chains = []
problems = []
reached = set()
for index in range(CHAINS):
    start = netlist.resolve(f"scan_in[{index}]")
    end = netlist.resolve(f"scan_out[{index}]")
    members = []
    inversions = 0
    net = start
    while True:
        parity = reaches(net, end)
        if parity is not None:
            inversions += parity
            break
        shifts = [(inst, parity) for inst, parity in follow(net, set()) if inst.name not in reached]
        if len(shifts) != 1:
            problems.append(f"chain {index} breaks after {len(members)} flops ({len(shifts)} next stages)")
            break
        inst, parity = shifts[0]
        reached.add(inst.name)
        members.append(inst.name)
        inversions += parity + 1
        net = inst.pins.get("QN", "")
    chains.append({"index": index, "length": len(members), "inversions": inversions,
                   "last": members[-1] if members else None, "flops": members})

# ============================================================================
# Results
# ============================================================================
with open(arguments.json, "w") as handle:
    json.dump({"netlist": arguments.netlist, "chains": chains,
               "synchronizers": sorted(synchronizers), "first_stages": sorted(first_stages)}, handle, indent=1)
with open(arguments.hex, "w") as handle:
    handle.write(f"// generated by tests/checks/scan_chains.py from {arguments.netlist}\n")
    for chain in chains:
        handle.write(f"{chain['inversions'] % 2:01x}{chain['length']:04x}\n")

lengths = [chain["length"] for chain in chains]
if len(first_stages) < 2:
    problems.append(f"{len(first_stages)} synchronizer first stages found, expected at least 2")
for chain in chains:
    if chain["last"] in first_stages:
        problems.append(f"chain {chain['index']} ends on synchronizer stage {chain['last']}")
if reached != scan_flops:
    problems.append(f"{len(scan_flops - reached)} scan flops on no chain")
if unscanned:
    problems.append(f"{len(unscanned)} flops without scan outside the synchronizers ({sorted(unscanned)[0]} ...)")
if min(lengths) == 0:
    problems.append("an empty chain")
spread = (max(lengths) - min(lengths)) / max(min(lengths), 1)
if spread > SPREAD:
    problems.append(f"spread {100 * spread:.1f}% over {100 * SPREAD:.0f}%")

verdict = "FAIL" if problems else "PASS"
detail = "; ".join(problems) if problems else \
    f"{len(synchronizers)} synchronizer flops off the chains, no chain ends on a first stage"
print(f"check scan_chains    {verdict}  {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
      f"spread {100 * spread:.2f}%, {len(reached)} of {len(scan_flops)} scan flops; {detail}")
sys.exit(1 if problems else 0)

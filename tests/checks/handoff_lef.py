# ============================================================================
# handoff_lef.py : hand-off LEF abstract read back by OpenROAD
# ============================================================================

import os
import re
import sys

from openroad import Design, Tech

tech_lef = os.environ["TECH_LEF"]
block_lef = os.environ["LEF"]
netlist = os.environ["NETLIST"]
top = os.environ["TOP"]
OBSTRUCTED = [f"M{level}" for level in range(1, 10)]
SUPPLY_LAYER = "M9"


def verdict(passed, detail):
    print(f"check handoff_lef    {'PASS' if passed else 'FAIL'}  {detail}")
    sys.exit(0 if passed else 1)


tech = Tech()
tech.readLef(tech_lef)
print("handoff-check: kit read", flush=True)
tech.readLef(block_lef)
db = tech.getDB()
master = db.findMaster(top)
if master is None:
    verdict(False, f"no macro {top} in {block_lef}")
dbu = db.getTech().getDbUnitsPerMicron()
width, height = master.getWidth(), master.getHeight()

# ============================================================================
# Ports of the netlist
# ============================================================================
with open(netlist) as handle:
    text = handle.read()
module = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if module is None:
    verdict(False, f"no module {top} in {netlist}")
ports = {}
for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                             module.group(2), re.M):
    for name in (name.strip() for name in names.split(",")):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()

# ============================================================================
# Pins
# ============================================================================
problems = []
pins = {}
supplies = {}
for mterm in master.getMTerms():
    boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    if mterm.getSigType() in ("POWER", "GROUND"):
        supplies[mterm.getName()] = (mterm.getSigType(), boxes)
        continue
    pins[mterm.getName()] = mterm.getIoType()
    on_edge = [box for box in boxes
               if box.xMin() == 0 or box.yMin() == 0 or box.xMax() == width or box.yMax() == height]
    if not on_edge:
        problems.append(f"pin {mterm.getName()} not on the edge")
missing = sorted(set(ports) - set(pins))
extra = sorted(set(pins) - set(ports))
turned = sorted(name for name in set(ports) & set(pins) if ports[name] != pins[name])
if missing:
    problems.append(f"{len(missing)} netlist ports without a pin ({', '.join(missing[:5])})")
if extra:
    problems.append(f"{len(extra)} pins not in the netlist ({', '.join(extra[:5])})")
if turned:
    problems.append(f"{len(turned)} pins of the wrong direction ({', '.join(turned[:5])})")
for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
    if name not in supplies or supplies[name][0] != kind:
        problems.append(f"no {kind.lower()} pin {name}")
    elif not supplies[name][1] or any(box.getTechLayer().getName() != SUPPLY_LAYER for box in supplies[name][1]):
        problems.append(f"{name} not drawn on {SUPPLY_LAYER} alone")

# ============================================================================
# Obstructions
# ============================================================================
covered = {box.getTechLayer().getName() for box in master.getObstructions()
           if box.xMin() <= 0 and box.yMin() <= 0 and box.xMax() >= width and box.yMax() >= height}
open_layers = [layer for layer in OBSTRUCTED if layer not in covered]
if open_layers:
    problems.append(f"layers not obstructed over the outline: {', '.join(open_layers)}")

verdict(not problems,
        f"{top} {width / dbu:.2f} x {height / dbu:.2f} um, {len(pins)} signal pins against {len(ports)} netlist ports, "
        f"{', '.join(f'{name} {len(boxes)} straps' for name, (_, boxes) in sorted(supplies.items()))}, "
        f"{len(OBSTRUCTED) - len(open_layers)} of {OBSTRUCTED[0]}-{OBSTRUCTED[-1]} obstructed" + (f"; {'; '.join(problems)}" if problems else ""))

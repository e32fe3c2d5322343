# ============================================================================
# route_layers.py : signal layers and the M8 and M9 power mesh
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

TOP_SIGNAL = 7                   # highest metal for signal and clock wires
SUPPLY_ONLY = {"M8", "M9"}
SUPPLY = ("POWER", "GROUND")


def verdict(passed, detail):
    print(f"check route_layers   {'PASS' if passed else 'FAIL'}  {detail}")
    sys.exit(0 if passed else 1)


source = os.environ["INPUT"]
if not os.path.exists(source):
    verdict(False, f"no database {source}")
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def metal(layer):
    name = layer.getName()
    return int(name[1:]) if name.startswith("M") and name[1:].isdigit() else None


def via_layers(via):
    return [via.getBottomLayer(), via.getTopLayer()]


# ============================================================================
# Signal and clock wires
# ============================================================================
# Every layer that a net's wire touches is collected, the metal on both sides
# of each via included.
def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.TECH_VIA:
            layers.update(via_layers(decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.VIA:
            layers.update(via_layers(decoder.getVia()))
        elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT,
                        odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer())
        opcode = decoder.next()
    return layers


def special_layers(net):
    layers = set()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers.update(via_layers(via))
            else:
                layers.add(box.getTechLayer())
    return layers


signal_nets = 0
unrouted = 0
offenders = []
highest = 0
for net in block.getNets():
    if net.getSigType() in SUPPLY:
        continue
    pins = net.getITermCount() + net.getBTermCount()
    if pins < 2:
        continue
    signal_nets += 1
    wire = net.getWire()
    layers = special_layers(net)
    if wire is None and not layers:
        unrouted += 1
        continue
    if wire is not None:
        layers |= wire_layers(wire)
    metals = [metal(layer) for layer in layers if metal(layer) is not None]
    highest = max([highest] + metals)
    if any(value > TOP_SIGNAL for value in metals):
        offenders.append(f"{net.getName()} on M{max(metals)}")

pin_offenders = []
for term in block.getBTerms():
    if term.getSigType() in SUPPLY:
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            value = metal(box.getTechLayer())
            if value is not None and value > TOP_SIGNAL:
                pin_offenders.append(f"pin {term.getName()} on M{value}")

# ============================================================================
# Power mesh
# ============================================================================
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in SUPPLY:
        supply_layers |= {layer.getName() for layer in special_layers(net)}

problems = []
if signal_nets == 0 or unrouted:
    problems.append(f"{unrouted} of {signal_nets} signal nets unrouted")
if offenders or pin_offenders:
    problems.append(f"{len(offenders) + len(pin_offenders)} signal nets or pins above M{TOP_SIGNAL} "
                    f"({', '.join((offenders + pin_offenders)[:3])})")
missing = SUPPLY_ONLY - supply_layers
if missing:
    problems.append(f"no supply mesh on {', '.join(sorted(missing))}")
verdict(not problems,
        f"{signal_nets} signal and clock nets, highest metal {f'M{highest}' if highest else 'none'}; supply on "
        f"{', '.join(sorted(supply_layers & SUPPLY_ONLY)) or 'neither M8 nor M9'}"
        + (f"; {'; '.join(problems)}" if problems else ""))

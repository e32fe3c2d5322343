# ============================================================================
# stitch.py : balanced scan chains stitched by location
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

CHAINS = 12

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
if len(flops) < CHAINS:
    print(f"stitch: only {len(flops)} scan flops", file=sys.stderr)
    sys.exit(1)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# ============================================================================
# Order
# ============================================================================
# Each chain takes an equal slice of the flops sorted west to east. Inside a
# slice the chain climbs the western half and comes back down the eastern
# half, so both of its ends are near the south edge.
flops.sort(key=lambda inst: centre(inst))
chains = []
for index in range(CHAINS):
    members = flops[len(flops) * index // CHAINS:len(flops) * (index + 1) // CHAINS]
    half = len(members) // 2
    rising = sorted(members[:half], key=lambda inst: centre(inst)[1])
    falling = sorted(members[half:], key=lambda inst: -centre(inst)[1])
    chains.append(rising + falling)

# ============================================================================
# Stitch
# ============================================================================
def output_net(inst):
    pin = inst.findITerm("QN")
    net = pin.getNet()
    if net is None:
        net = odb.dbNet_create(block, inst.getName() + "_scan")
        pin.connect(net)
    return net


for index, chain in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    previous = scan_in.getNet()
    for inst in chain:
        shift = inst.findITerm("SI")
        shift.disconnect()
        shift.connect(previous)
        previous = output_net(inst)

    # The RTL ties scan_out low. The port leaves the tie net for the last QN.
    tied = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(previous)
    if tied is not None and not list(tied.getBTerms()) and len(list(tied.getITerms())) <= 1:
        for iterm in list(tied.getITerms()):
            odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(tied)

lengths = [len(chain) for chain in chains]
print(f"stitch: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
design.writeDb(os.environ["OUTPUT"])

# ============================================================================
# scan.py : scan twins for every flop and test-enabled clock gates
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
db = block.getDb()

scan_enable = block.findBTerm("scan_en").getNet()
test_mode = block.findBTerm("test_mode").getNet()

# ============================================================================
# Flop swap
# ============================================================================
# DFFHQNxN and DFFLQNxN have twins SDFHxN and SDFLxN with the same QN. The
# reset synchronizers use DFFASRHQN, which has no twin and stays out of scan.
# swapMaster needs equal pin counts, so each twin is a new instance that takes
# over the name and the connections.
flops = [inst for inst in block.getInsts()
         if re.match(r"DFF[HL]QNx\d_ASAP7_75t_\w+$", inst.getMaster().getName())]
for inst in flops:
    edge, drive, vt = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", inst.getMaster().getName()).groups()
    twin = db.findMaster(f"SDF{edge}x{drive}_ASAP7_75t_{vt}")
    if twin is None:
        print(f"scan: no twin for {inst.getName()}", file=sys.stderr)
        sys.exit(1)
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    inst.rename(name + "_plain")
    replacement = odb.dbInst_create(block, twin, name)
    odb.dbInst_destroy(inst)
    for pin, net in nets.items():
        if net is not None and not net.isSpecial():
            replacement.findITerm(pin).connect(net)
    replacement.findITerm("SE").connect(scan_enable)

# ============================================================================
# Clock gates
# ============================================================================
# Synthesis tied SE of its own gates low. Every gate takes test_mode instead,
# so that shift clocks reach all flops.
gates = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("ICG"):
        continue
    enable = inst.findITerm("SE")
    if enable.getNet() is not None and enable.getNet().getName() == test_mode.getName():
        continue
    enable.disconnect()
    enable.connect(test_mode)
    gates += 1

# Drop tie cells that no longer drive anything
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal())
    if net is not None and len(list(net.getITerms())) == 1 and not list(net.getBTerms()):
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)

design.evalTclString("global_connect")
print(f"scan: {len(flops)} flops swapped, {gates} clock gates on test_mode")
design.writeDb(os.environ["OUTPUT"])

# ============================================================================
# outline.py : die aspect and utilization of the routed block
# ============================================================================

import os
import sys

from openroad import Design, Tech

# ============================================================================
# Rules
# ============================================================================
ASPECT        = 1.5
ASPECT_SPREAD = 0.01     # relative
UTILIZATION   = 53.0     # percent, cells, taps and macros over the core
UTIL_SPREAD   = 0.5      # percentage points, the target's last digit


def verdict(passed, detail):
    print(f"check outline        {'PASS' if passed else 'FAIL'}  {detail}")
    sys.exit(0 if passed else 1)


source = os.environ["INPUT"]
if not os.path.exists(source):
    verdict(False, f"no database {source}")
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# ============================================================================
# Routed database
# ============================================================================
# The figure counts on the routed block, where repair, the tree and fill are
# final. Fill and decap cells are left out of the count.
nets = [net for net in block.getNets()
        if net.getSigType() not in ("POWER", "GROUND") and net.getITermCount() + net.getBTermCount() > 1]
routed = sum(1 for net in nets if net.getWire() is not None)

# ============================================================================
# Figures
# ============================================================================
die = block.getDieArea()
core = block.getCoreArea()
aspect = die.dx() / die.dy()

area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
fill = 0
decap = 0
for inst in block.getInsts():
    master = inst.getMaster()
    size = master.getWidth() * master.getHeight() / dbu / dbu
    kind = master.getType()
    if master.getName().startswith("DECAP"):
        decap += 1
    elif kind == "CORE_SPACER" or master.getName().startswith("FILLER"):
        fill += 1
    elif master.isBlock():
        area["macros"] += size
    elif kind in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or master.getName().startswith("TAPCELL"):
        area["taps"] += size
    else:
        area["cells"] += size
core_area = core.dx() * core.dy() / dbu / dbu
utilization = 100 * sum(area.values()) / core_area

problems = []
if not nets or routed < len(nets):
    problems.append(f"{len(nets) - routed} of {len(nets)} signal nets unrouted")
if abs(aspect / ASPECT - 1) > ASPECT_SPREAD:
    problems.append(f"aspect off {ASPECT}:1 by more than {100 * ASPECT_SPREAD:.0f}%")
if abs(utilization - UTILIZATION) > UTIL_SPREAD:
    problems.append(f"utilization off {UTILIZATION:.0f}% by more than {UTIL_SPREAD} points")
verdict(not problems,
        f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {aspect:.3f}:1; utilization {utilization:.2f}% "
        f"(cells {area['cells']:.0f}, taps {area['taps']:.0f}, macros {area['macros']:.0f} um2 over core "
        f"{core_area:.0f} um2, {fill} fill and {decap} decap cells left out)" + (f"; {'; '.join(problems)}" if problems else ""))

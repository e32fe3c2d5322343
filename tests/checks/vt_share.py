# ============================================================================
# vt_share.py : SLVT share of the standard cells
# ============================================================================

import os
import re
import sys

from openroad import Design, Tech

SLVT_LIMIT = 25.0           # percent of cells


def verdict(passed, detail):
    print(f"check vt_share       {'PASS' if passed else 'FAIL'}  {detail}")
    sys.exit(0 if passed else 1)


source = os.environ["INPUT"]
if not os.path.exists(source):
    verdict(False, f"no database {source}")
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# ============================================================================
# Count
# ============================================================================
# Macros, taps, fill and decap cells have no Vt choice and are left out. Every
# other cell must carry one of the three flavours in its name.
flavours = {"L": 0, "R": 0, "SL": 0}
physical = 0
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") \
            or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        physical += 1
        continue
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
    if match is None:
        unknown.append(name)
        continue
    flavours[match.group(1)] += 1

cells = sum(flavours.values())
if unknown or not cells:
    verdict(False, f"{len(unknown)} cells of no known flavour ({unknown[0] if unknown else 'no cells'})")
share = 100 * flavours["SL"] / cells
verdict(share <= SLVT_LIMIT,
        f"SLVT {share:.1f}% of {cells} cells (limit {SLVT_LIMIT:.0f}%); LVT {flavours['L']}, RVT {flavours['R']}, "
        f"SLVT {flavours['SL']}; {physical} macros, taps and fill left out")

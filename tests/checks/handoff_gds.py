# ============================================================================
# handoff_gds.py : hand-off GDS read back by KLayout
# ============================================================================

import os
import sys

import klayout.db as db

source, top = sys.argv[1], sys.argv[2]
kit_gds = os.path.join(os.environ["PLATFORM_DIR"], "gds")

# The SRAMs have no layout in the kit. They stay references without a
# definition, for the chip to merge, and nothing else may.
ALLOWED_EMPTY = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")


def verdict(passed, detail):
    print(f"check handoff_gds    {'PASS' if passed else 'FAIL'}  {detail}")
    sys.exit(0 if passed else 1)


layout = db.Layout()
try:
    layout.read(source)
except RuntimeError as error:
    verdict(False, f"{source} unreadable: {error}")

# ============================================================================
# Cells
# ============================================================================
# A cell that is placed but never defined reads back as a ghost cell.
problems = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    problems.append(f"top cells {tops}, expected [{top}]")
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()
          and not (cell.name in ALLOWED_EMPTY and not os.path.exists(os.path.join(kit_gds, f"{cell.name}.gds")))]
if ghosts:
    problems.append(f"{len(ghosts)} cells placed but not defined ({', '.join(sorted(ghosts)[:5])})")
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and not cell.is_ghost_cell() and cell.name not in ALLOWED_EMPTY)
if empty:
    problems.append(f"{len(empty)} cells without layout ({', '.join(empty[:5])})")
if layout.cell(top) is not None and layout.cell(top).bbox().empty():
    problems.append(f"{top} has no shapes")

if layout.cell(top) is None:
    verdict(False, "; ".join(problems))
box = layout.cell(top).dbbox()
verdict(not problems,
        f"{layout.cells()} cells, top {top} {box.width():.2f} x {box.height():.2f} um, "
        f"{', '.join(name for name in ALLOWED_EMPTY if layout.cell(name) is not None)} referenced without layout "
        f"as in the kit"
        + (f"; {'; '.join(problems)}" if problems else ""))

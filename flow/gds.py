# ============================================================================
# gds.py : final layout streamed with the kit's cell layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
top = os.environ["TOP"]
def_file = os.environ["DEF"]
output = os.environ["OUTPUT"]

# The SRAMs have no layout in the kit, so they stay empty cells at their
# places and are judged by their LEF pins.
ALLOWED_EMPTY = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")

# ============================================================================
# Read
# ============================================================================
# LEF paths are given whole. The technology file's own are relative to the
# DEF's folder, and a DEF read from elsewhere loses its vias with a warning.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")),
    *(f"{platform}/lef/{macro}.lef" for macro in ALLOWED_EMPTY),
]

# The router leaves a few jogs shorter than a wire's width (18 nm) that end
# with an explicit extension of 0. The database draws them with the default
# half-width extension and KLayout's reader without, so the GDS lost 11 such
# shapes in run I. Those ends are given the default extension.
with open(def_file) as handle:
    text = handle.read()


jogs = []


def short_jog(match):
    start, end = int(match.group(1)), int(match.group(2))
    if abs(start - end) >= 18:
        return match.group(0)
    jogs.append(match.group(0))
    return match.group(0)[:-4] + " )"


text = re.sub(r"\( (-?\d+) (?:-?\d+|\*) \)\s+\( (-?\d+) \* 0 \)", short_jog, text)
text = re.sub(r"\( (?:-?\d+|\*) (-?\d+) \)\s+\( \* (-?\d+) 0 \)", short_jog, text)
print(f"gds: {len(jogs)} short jogs ending with a zero extension given the default")
routed_def = os.path.join(os.path.dirname(os.path.abspath(output)), "gds_input.def")
with open(routed_def, "w") as handle:
    handle.write(text)

layout = db.Layout()
layout.read(routed_def, options)
top_index = layout.cell(top).cell_index()

# Cell abstracts from the LEF give way to the kit's layouts. The vias that
# the DEF reader draws are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")

# ============================================================================
# Top cell alone
# ============================================================================
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

errors = []
for cell in final.each_cell():
    if cell.is_empty() and cell.name not in ALLOWED_EMPTY:
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")
for message in errors:
    print(f"gds: {message}", file=sys.stderr)
if errors:
    sys.exit(1)

final.write(output)
print(f"gds: {output}, {final.cells()} cells")

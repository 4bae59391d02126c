# ==============================================================================
# gds.py : GDS of the routed layout with the kit's cells
# ==============================================================================

import os
import sys

import pya

platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
top_name = "mdet"

# The SRAMs are black boxes of the kit, with a LEF view only.
black_boxes = {"fakeram_256x64", "fakeram_256x128"}


# KLayout's own exit code ignores sys.exit, so a failure ends the process.
def stop(message):
    print(message, file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)


# ------------------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------------------

# The technology file names its LEF relative to the DEF's folder, which loses
# every via of a DEF read from elsewhere. The LEF files are given here with
# full paths instead.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform_dir, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
    )
] + [os.path.join(lef_dir, name + ".lef") for name in sorted(black_boxes)]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    stop("gds: no cell %s in %s" % (top_name, def_file))

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# Each cell that the DEF placed keeps its instances; its LEF abstract is
# replaced by the kit's drawn layout. Vias made by the DEF reader stay.
library = pya.Layout()
gds_dir = os.path.join(platform_dir, "gds")
for name in ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds",
             "asap7sc7p5t_28_SL_220121a.gds"):
    library.read(os.path.join(gds_dir, name))

drawn = {cell.name: cell for cell in library.each_cell()}
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.name in black_boxes:
        cell.clear()
        continue
    source = drawn.get(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    stop("gds: no drawn layout for %s" % ", ".join(sorted(missing)))

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

# Only the top's tree goes out, so no library cell is left as an orphan.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)
orphans = [cell.name for cell in output.each_cell()
           if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    stop("gds: orphan cells %s" % ", ".join(orphans))
output.write(gds_file)
print("gds: %d cell layouts merged, %d black boxes, written %s" % (replaced, len(black_boxes), gds_file))

import os
import re
import sys

import klayout.db as kdb

platform_dir = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1:3]
design_name = "seremban_bds"

# cells that the kit ships without a layout
empty_allowed = re.compile(r"fakeram_.*")
pin_datatype = 251
drawing_datatype = 0

lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL")]
lef_files.append(os.path.join(lef_dir, "fakeram_256x128.lef"))
gds_dir = os.path.join(platform_dir, "gds")
cell_gds_files = [os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL")]

# The technology file's LEF paths count from the DEF's folder, so the LEFs
# are named here in full, or vias would be lost with only a warning.
technology = kdb.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# the kit's cell layouts stand in for the LEF macros
cell_layouts = []
for path in cell_gds_files:
    library = kdb.Layout()
    library.read(path)
    cell_layouts.append(library)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = kdb.Layout()
layout.read(def_file, options)
top = layout.cell(design_name)
if top is None:
    sys.exit(f"gds: no top cell {design_name} in {def_file}")

# every placed cell needs a layout
missing = []
left_empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        if empty_allowed.fullmatch(cell.name):
            left_empty.append(cell.name)
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"gds: cells without a layout: {' '.join(sorted(missing))}")

# block pins also as drawn metal
# The DEF's pin shapes land on the pin datatype alone, so the top level's
# wires would stop short of them in another layout; they are copied to the
# drawing datatype of their layer.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    target = layout.layer(info.layer, drawing_datatype)
    top.shapes(target).insert(shapes)
    copied += shapes.size()

layout.write(gds_file)
print(f"gds: {gds_file} from {def_file}, {len(list(top.each_inst()))} instances, "
      f"{copied} pin shapes copied to datatype {drawing_datatype}, "
      f"left empty: {' '.join(sorted(left_empty)) or 'none'}")

# GDS merge

import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
macros = ["fakeram7_2048x39", "fakeram7_256x256", "fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64"]

# Read the kit's layer map and LEF settings
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] + \
    [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

# Read the routed DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge: read {def_file}, top cell {top.name}")

# Replace the cell abstracts by their drawn layout; the macros keep their LEF views
cell_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
drawn = pya.LoadLayoutOptions()
drawn.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_files:
    layout.read(path, drawn)
    print(f"merge: read {os.path.basename(path)}")

# Check that every standard cell now has drawn shapes
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith(("fakeram", "fakeregfile"))]
if empty:
    raise RuntimeError(f"cells without layout: {', '.join(sorted(empty)[:10])}")

# Write the merged GDS with the design as its only top cell
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(gds_file)
print(f"merge: wrote {gds_file}")

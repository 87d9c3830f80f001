import os
import pya

platform = os.path.abspath(platform)
cell_gds = gds.split()

# READ THE DEF
# The platform's layer map, with the LEF files named by absolute path, because the
# technology's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
]]
lefdef.read_lef_with_def = False

# Every macro is drawn from its LEF first, since the SRAMs name a foreign cell that the kit
# does not ship. The standard cells are drawn again from the kit's layouts below.
lefdef.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(os.path.abspath(def_path), options)
top = layout.top_cell()

# MERGE THE CELLS
# Standard cells take their drawn layout from the kit. The SRAMs have no drawn layout in the
# kit, so they keep the pin shapes of their LEF.
drawn = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for path in cell_gds:
    layout.read(path)

missing = []
used = set()
for index in top.called_cells():
    cell = layout.cell(index)
    used.add(cell.name)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(set(missing))))

top.write(out)
print("wrote %s with %d cells under %s" % (out, len(used), top.name))

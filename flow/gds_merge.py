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
lefdef.lef_files += [os.path.abspath(path) for path in (lefs.split() if "lefs" in globals() else [])]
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

# SRAM PIN EDGES
# The SRAMs' LEF draws each M4 supply stripe 24 nm from the signal pins at the pin edge, under
# the 40 nm end-to-end spacing of M4, and the router's wire ends on the pin. Each stripe that
# faces a signal pin on its track is drawn from 40 nm beyond the pin instead. The stripe keeps
# the rest of its length and every via that the grid put on it.
END_TO_END = 0.040


def lef_pins(path):
    pins = {}
    macro = pin = use = layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin and layer == "M4":
            box = pya.DBox(*[float(value) for value in words[1:5]])
            pins.setdefault(macro, []).append((use in ("POWER", "GROUND"), box))
    return pins


# The platform's layer map puts the LEF's M4 pin shapes on 40/251.
m4_pins = layout.layer(40, 251)
trimmed = 0
for path in lefdef.lef_files:
    for macro, pins in lef_pins(path).items():
        cell = layout.cell(macro)
        if cell is None or not cell.is_leaf():
            continue
        signals = [box for supply, box in pins if not supply]
        for supply, box in pins:
            if not supply:
                continue
            new = pya.DBox(box.left, box.bottom, box.right, box.top)
            for signal in signals:
                if min(box.top, signal.top) <= max(box.bottom, signal.bottom):
                    continue
                if 0 <= box.left - signal.right < END_TO_END:
                    new.left = max(new.left, signal.right + END_TO_END)
                if 0 <= signal.left - box.right < END_TO_END:
                    new.right = min(new.right, signal.left - END_TO_END)
            if new != box:
                shapes = cell.shapes(m4_pins)
                found = [shape for shape in shapes.each() if shape.is_box() and shape.dbox == box]
                if len(found) != 1:
                    raise RuntimeError("%s: no single M4 shape at %s" % (macro, box))
                found[0].dbox = new
                trimmed += 1
print("trimmed %d SRAM supply stripes at their signal pins" % trimmed)

# HARDENED BLOCKS
# A hardened block is drawn from its own GDS. The cell drawn from its LEF steps aside, the
# block's layout is read with the cells already present kept, and every instance moves to it.
for path in blocks.split() if "blocks" in globals() else []:
    library = pya.Layout()
    library.read(path)
    name = library.top_cell().name
    abstract = layout.cell(name)
    if abstract is None:
        raise RuntimeError("%s: no cell %s in the layout" % (path, name))
    abstract.name = name + "_abstract"
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, block_options)
    block = layout.cell(name)
    moved = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = block.cell_index()
            moved += 1
    abstract.delete()
    print("drew %d instances of %s from %s" % (moved, name, path))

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

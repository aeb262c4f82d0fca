# GDS of a routed level from its DEF and the cells' layouts, named by klayout -rd

import re
import sys

import pya


def macro_sizes(lef_files):
    sizes = {}
    name = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                    sizes[name] = None
                    continue
                found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if found and name is not None and sizes[name] is None:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
                if re.match(r"\s*END\s+" + re.escape(name or "") + r"\s*$", line):
                    name = None
    return sizes


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lef_files = lefs.split()

# The technology file names its LEFs relative to the DEF's folder, so the
# full list is given here to keep every via.
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
sizes = macro_sizes(lef_files)

# The reader places a hardened block, which it draws from its abstract and
# not as a foreign cell, by the outline of what it drew. That outline is
# empty, so a mirrored slice landed a slice's height below its place. Each
# such instance is placed again from the SIZE in its LEF.
for inst in list(top.each_inst()):
    cell = inst.cell
    if cell.is_ghost_cell() or sizes.get(cell.name) is None:
        continue
    width, height = sizes[cell.name]
    turn = pya.Trans(inst.trans.angle, inst.trans.is_mirror(), 0, 0)
    drawn = cell.bbox() if not cell.bbox().empty() else pya.Box(0, 0, 0, 0)
    corner = drawn.transformed(turn).p1
    outline = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(turn).p1
    shift = pya.Vector(inst.trans.disp.x + corner.x - outline.x, inst.trans.disp.y + corner.y - outline.y)
    inst.trans = pya.Trans(inst.trans.angle, inst.trans.is_mirror(), shift)

# Cells with a LEF view lose their abstract and take the kit's layout.
macros = set(sizes)
used = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in macros:
        cell.clear()
        used.add(cell.name)

# A cell that several files hold, such as a block's own copies of the kit's
# cells, is taken once.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in layouts.split():
    layout.read(path, merge)

missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty():
        if re.fullmatch(allow_empty, name):
            print(f"gds: {name} has no layout and stays empty")
        else:
            missing.append(name)
if missing:
    print(f"gds: no layout for {', '.join(missing)}")
    sys.exit(1)

# No write time in the header, so that a rebuild from the same inputs gives
# the same file, which the top's sign-off compares with the slice's own run.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(out, save)
print(f"gds: {top.name} written to {out}, {len(used)} cell masters")

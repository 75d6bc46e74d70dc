import re
import sys

import pya

# variables from klayout -rd: design_def, lefs, gds, empty, bands, tech, out
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# cell views from the LEFs give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds.split(","):
    layout.read(path, gds_options)

allowed = re.compile(empty)
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        if allowed.fullmatch(cell.name):
            print(f"no layout for {cell.name}, kept empty")
        else:
            missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

# the reserved M7 bands must stay empty, as the chip routes its buses there
if not bands:
    print("no reserved M7 bands to check against", file=sys.stderr)
    sys.exit(1)
m7 = layout.find_layer(70, 0)
dbu = layout.dbu
reserved = pya.Region()
box = top.bbox()
for band in bands.split(","):
    left, right = (float(value) for value in band.split(":"))
    reserved.insert(pya.Box(int(round(left / dbu)), box.bottom, int(round(right / dbu)), box.top))
intruding = pya.Region() if m7 is None else pya.Region(top.begin_shapes_rec(m7)) & reserved
if not intruding.is_empty():
    print(f"{intruding.count()} M7 shapes lie in the reserved bands, first at {intruding[0].bbox()}", file=sys.stderr)
    sys.exit(1)
print(f"M7 bands clear: {len(bands.split(','))}")

# only the design's own tree goes into the file
keep = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep and cell.parent_cells() == 0:
        layout.delete_cell_rec(cell.cell_index())

writer = pya.SaveLayoutOptions()
writer.write_context_info = False
layout.write(out, writer)
print(f"wrote {out}: {len(keep)} cells")

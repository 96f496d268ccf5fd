# GDS of the routed design from its DEF and the kit's cell layouts

import fnmatch
import sys

import pya

lefs, layouts, empty_allowed = [], [], []
with open(sources) as listing:
    for line in listing:
        kind, path = line.split()
        {"lef": lefs, "gds": layouts, "empty": empty_allowed}[kind].append(path)

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
# Cells stay references by name, and the GDS files give their layouts; no LEF
# geometry goes in. The SRAMs have no layout, so they stay empty: their LEF
# abstracts, drawn in, put each M4 pin 24 nm from an obstruction, which the
# kit's deck reads as metal. The LEF paths are given whole, since the
# technology's own count from the DEF.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}
for path in layouts:
    layout.read(path)

# Library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = sorted(name for name in used if layout.cell(name).bbox().empty()
                 and not any(fnmatch.fnmatch(name, pattern) for pattern in empty_allowed))
if missing:
    print("cells without layout: " + " ".join(missing))
    sys.exit(1)

layout.write(out_file)
print(f"wrote {out_file}: {len(used)} cells under {top.name}")

import re
import sys

import pya

# klayout -zz -rd def=... -rd out=... -rd tech=... -rd lefs="..." -rd gds="..." -rd allow_empty=REGEX -r merge_gds.py
settings = {name: globals().get(name, "") for name in ("def", "out", "tech", "lefs", "gds", "allow_empty")}
missing = [name for name in ("def", "out", "tech", "lefs", "gds") if not settings[name]]
if missing:
    print(f"error: no {', '.join(missing)} given")
    sys.exit(1)

# the layer map comes from the technology; the LEF paths are given here, because the technology's
# count from the folder of the DEF, and a DEF read with none of them loses its vias
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lefs"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(settings["def"], options)
if len(layout.top_cells()) != 1:
    print(f"error: {settings['def']} gives {len(layout.top_cells())} top cells")
    sys.exit(1)
top = layout.top_cell()

# the kit's layouts take the place of the cells that the DEF reader left empty
kit = pya.LoadLayoutOptions()
kit.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in settings["gds"].split():
    layout.read(path, kit)

# drop the kit's cells that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

allow = re.compile(settings["allow_empty"]) if settings["allow_empty"] else None
empty = []
allowed = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        (allowed if allow and allow.fullmatch(cell.name) else empty).append(cell.name)
for name in sorted(allowed):
    print(f"note: {name} has no layout and stays a black box")
if empty:
    for name in sorted(empty):
        print(f"error: {name} has no layout")
    sys.exit(1)

layout.write(settings["out"])
print(f"wrote {settings['out']}: top {top.name}, {len(top.called_cells())} cells under it, {len(allowed)} black boxes")

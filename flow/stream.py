import os
import re
import sys

import pya


def fail(message):
    print(f"stream: {message}", flush=True)
    sys.exit(1)


# settings come as global variables of the script
settings = {name: globals().get(name, "") for name in ("def", "tech", "lefs", "gds", "empty", "out")}
missing = [name for name in ("def", "tech", "lefs", "out") if not settings[name]]
if missing:
    fail(f"no {', '.join(missing)} given")

# layout from the DEF
# the technology gives the layer map; LEF paths are made absolute, since the reader counts relative ones from
# the DEF's folder, and a GDS streamed from elsewhere would lose its vias
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.abspath(path) for path in settings["lefs"].split()]
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(settings["def"], options)
top = layout.top_cell()

# cell layouts
# each cell that the DEF placed takes the kit's drawing in place of its LEF abstract; the DEF's vias are
# cells of the layout too, which the LEF files do not name
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
placed = {layout.cell(index).name for index in top.each_child_cell()} & masters
drawn = set()
for path in settings["gds"].split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in placed or cell.name in drawn:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)

# cells without a drawing are allowed only where the kit has none, as for the SRAM macros
empty = re.compile(settings["empty"]) if settings["empty"] else None
undrawn = sorted(name for name in placed - drawn if not (empty and empty.fullmatch(name)))
if undrawn:
    fail(f"no drawing for {len(undrawn)} cells, such as {', '.join(undrawn[:5])}")

# no dates in the library header, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(settings["out"], options)
print(f"stream: {settings['out']} with {len(drawn)} drawn cells and {len(placed - drawn)} abstracts, top cell {top.name}")

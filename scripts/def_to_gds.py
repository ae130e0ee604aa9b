import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# READER
# The technology's reader settings and layer map are kept, but its LEF list is replaced by full paths: the
# technology counts its own paths from the DEF's folder, and a LEF that is not found there costs the vias silently.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_path, options)
top = layout.top_cell()
vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
if not vias:
    sys.exit("no via cells were made from the DEF: the LEF files were not read")

# CELL LAYOUTS
# The outlines that the LEF gave each cell are cleared and the libraries' layouts read over them; the vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

# Only the design's own tree is written, with cells as instances.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
empty = re.compile(arguments.allow_empty) if arguments.allow_empty else None
missing = [cell.name for cell in result.each_cell() if cell.is_empty() and not (empty and empty.match(cell.name))]
if missing:
    sys.exit(f"{len(missing)} cells have no layout, such as {missing[0]}")

result.write(arguments.out)
print(f"wrote {arguments.out}: top {top.name}, {len(list(result.each_cell()))} cells, {len(vias)} via cells")

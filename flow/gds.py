# GDS merge

import os
import re
import sys

import klayout.db as db

def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_FILE"]
tech_file = os.environ["GDS_TECH"]
lef_files = os.environ["LEF_FILES"].split()
cell_files = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# Read the routed DEF with the platform's layer map
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()

# Read the cells' own layouts
cells = db.Layout()
for path in cell_files:
    print(f"gds: reading {path}")
    cells.read(path)

# Find the library cells, as against the vias that the DEF reader also makes cells of
macros = set()
for path in lef_files:
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macros.add(match.group(1))

# Replace each library cell's abstract by its layout, keeping it an instance
missing = []
emptied = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    source = cells.cell(cell.name)
    if source is None:
        if allow_empty.fullmatch(cell.name):
            cell.clear()
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")
    sys.exit(1)
print(f"gds: {replaced} cells from their layouts, {len(emptied)} left empty: {' '.join(sorted(emptied))}")

# Write the top cell and what it holds, without the writer's dates, so that the
# manifest's sum of the GDS holds for every build from the same layout
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"gds: wrote {out_file}")

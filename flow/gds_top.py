# ============================================================================
# gds_top.py  Top GDS stream with the partition's own layout merged
# ============================================================================

import os
import re
import sys

import pya

# The technology's LEF paths count from the DEF's folder, so the LEFs are
# given here in full and the layer map is the platform's own.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cell bodies from the DEF's LEF views are cleared and read again from the
# kit's layouts, so each cell stays an instance of its own layout.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# ----------------------------------------------------------------------------
# Partition layouts
# ----------------------------------------------------------------------------
# A partition's GDS holds its own copies of the kit cells, which are
# emptied so that reading it adds nothing to the cells already read, and
# its own via cells, which are renamed because the top's DEF may use the
# same names for other shapes.
errors = 0
for block_gds in block_gds_files.split():
    block = pya.Layout()
    block.read(block_gds)
    block_top = block.top_cell()
    if block_top is None or layout.cell(block_top.name) is None:
        print("GDS ERROR: %s has no top cell that %s places" % (block_gds, design))
        errors += 1
        continue
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            cell.name = "%s_%s" % (block_top.name, cell.name)
        elif layout.cell(cell.name) is not None:
            cell.clear()
    merged = os.path.join(os.path.dirname(out_file), "%s_merge.gds" % block_top.name)
    block.write(merged)
    merge_options = pya.LoadLayoutOptions()
    merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
    layout.read(merged, merge_options)
    os.remove(merged)
    print("GDS %s merged from %s" % (block_top.name, block_gds))

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

# Empty cells
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print("GDS cell %s has no layout and stays empty" % cell.name)
        else:
            print("GDS ERROR: cell %s has no layout" % cell.name)
            errors += 1

# Orphans
for cell in stream.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print("GDS ERROR: cell %s is not placed in %s" % (cell.name, design))
        errors += 1

stream.write(out_file)
print("GDS %s written, %d cells, %d errors" % (out_file, stream.cells(), errors))
sys.exit(1 if errors else 0)

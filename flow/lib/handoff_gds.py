# ============================================================================
# handoff_gds.py : top GDS with the hardened bank merged
# ============================================================================

import argparse
import hashlib
import shutil
import sys

import klayout.db as db


# The stream step merges the bank's GDS cell by cell, which draws the
# standard cells that the bank shares with the top twice. Repeated shapes
# are therefore counted once.
def digest(layout, name):
    cell = layout.cell(name)
    lines = []
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in child.shapes(layer).each():
                lines.append(f"{child.name} {info.layer}/{info.datatype} {shape}")
        for instance in child.each_inst():
            lines.append(f"{child.name} {instance.cell.name} {instance.cplx_trans} {instance.size()}")
    lines = sorted(set(lines))
    return hashlib.sha256("\n".join(lines).encode()).hexdigest(), len(lines)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

top = db.Layout()
top.read(arguments.top)
block = db.Layout()
block.read(arguments.block)

if block.cell(arguments.cell) is None:
    sys.exit(f"handoff_gds: {arguments.block} has no cell {arguments.cell}")
if top.cell(arguments.cell) is None:
    sys.exit(f"handoff_gds: {arguments.top} has no cell {arguments.cell}")

block_digest, block_lines = digest(block, arguments.cell)
placed = top.cell(arguments.cell)
instances = sum(parent.child_inst().size() for parent in placed.each_parent_inst())
print(f"handoff_gds: {instances} instances of {arguments.cell} in {arguments.top}")

# An empty cell is the abstract that the stream step left without the
# block's own layout. It is overwritten with the bank's final GDS, whose
# standard cells are the same masters as the top's.
if placed.is_empty():
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    top.read(arguments.block, options)
    merged_digest, merged_lines = digest(top, arguments.cell)
    if merged_digest != block_digest:
        sys.exit(f"handoff_gds: {arguments.cell} after the merge differs from {arguments.block}")
    top.write(arguments.out)
    print(f"handoff_gds: merged {arguments.block} into {arguments.out}, {merged_lines} shapes and instances")
    sys.exit(0)

# A layout that differs from the bank's own GDS was merged from an earlier
# bank, and the top must be streamed again
top_digest, top_lines = digest(top, arguments.cell)
if top_digest != block_digest:
    sys.exit(f"handoff_gds: {arguments.cell} in {arguments.top} ({top_lines} shapes and instances) differs from "
             f"{arguments.block} ({block_lines}), so the top GDS holds an earlier bank")
shutil.copyfile(arguments.top, arguments.out)
print(f"handoff_gds: {arguments.cell} in {arguments.top} matches {arguments.block} ({block_lines} shapes and instances), copied")

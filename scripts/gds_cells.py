#!/usr/bin/env python3
# ==============================================================================
# gds_cells.py
# Cell names and repeated shapes of a streamed layout
# ==============================================================================

# Run as: $PYTHON_EXE scripts/gds_cells.py LEVEL INPUT_GDS OUTPUT_GDS
#
# The stream merge names each level's vias after its DEF, and pdngen gives
# vias of one name different enclosures in different levels
# (VIA_VIA56_2_2_66_58 is 0.144 um high in the decoder and 0.150 um in the
# transmit partition). The merge adds the shapes of a cell that it meets
# again to that cell, so the top held both, and its standard cells held
# their shapes once for each GDS that was read (the libraries and every
# partition's). Sign-off then found the partitions not drawn as in their
# own GDS (run 022).
#
# So every level's own vias are named after the level (a partition's
# already are when the top reads them), and a library cell
# that was read k times keeps each of its shapes' counts divided by k, the
# greatest common divisor of those counts (some library cells hold a shape
# twice themselves). Only cells of up to SMALL_CELL shapes are searched for
# repeats, since the partitions' and the top's own cells are read once.

import math
import sys

import klayout.db as db

SMALL_CELL = 20000

level, source, target = sys.argv[1:4]

layout = db.Layout()
layout.read(source)

# Own vias
renamed = 0
for cell in list(layout.each_cell()):
    if cell.name.startswith("VIA"):
        layout.rename_cell(cell.cell_index(), f"{level}_{cell.name}")
        renamed += 1

# Library cells read more than once
removed = 0
cleaned = 0
for cell in layout.each_cell():
    layers = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
    if sum(cell.shapes(index).size() for index in layers) > SMALL_CELL:
        continue
    counts = {}
    for index in layers:
        for shape in cell.shapes(index).each():
            key = (index, shape.to_s())
            counts[key] = counts.get(key, 0) + 1
    reads = 0
    for count in counts.values():
        reads = math.gcd(reads, count)
    if reads <= 1:
        continue
    for index in layers:
        shapes = cell.shapes(index)
        kept = {}
        extra = []
        for shape in shapes.each():
            key = (index, shape.to_s())
            kept[key] = kept.get(key, 0) + 1
            if kept[key] > counts[key] // reads:
                extra.append(shape)
        for shape in extra:
            shapes.erase(shape)
        removed += len(extra)
    cleaned += 1

options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(target, options)
print(f"gds_cells {level}: {renamed} vias renamed, {removed} repeated shapes out of {cleaned} cells")

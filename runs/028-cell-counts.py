# ----------------------------------------------------------------------------
# 028-cell-counts.py
# Cells, flops and macros of routed databases
# ----------------------------------------------------------------------------
# Run with: openroad -python -exit runs/028-cell-counts.py DESIGN.odb ...
# Fillers, tap cells and decaps are left out of the cell count, hardened
# blocks and memories are counted as macros.
import sys

import odb

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")

for path in sys.argv[1:]:
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    cells = flops = macros = physical = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
        elif master.getName().startswith(PHYSICAL):
            physical += 1
        else:
            cells += 1
            if master.isSequential():
                flops += 1
    print(f"{path}: {cells} cells, {flops} sequential, {macros} macros, {physical} fill and tap cells left out")

#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py
# SLVT share of the placed cells
# ==============================================================================

# Run as: openroad -python -exit scripts/check_slvt.py ODB

import sys

import odb

LIMIT_PCT = 28.0

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# Taps and fillers are physical only and count as no cell.
counts = {"L": 0, "R": 0, "SL": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    tag = name.rsplit("_", 1)[-1]
    counts[tag] = counts.get(tag, 0) + 1

total = sum(counts.values())
share = 100.0 * counts["SL"] / total if total else 0.0
print(f"info  cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
verdict = "PASS" if total and share <= LIMIT_PCT else "FAIL"
print(f"{verdict}  check_slvt: SLVT {share:.2f}% of cells, limit {LIMIT_PCT}%")
sys.exit(0 if verdict == "PASS" else 1)

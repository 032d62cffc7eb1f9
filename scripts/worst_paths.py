#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py
# Worst setup paths with their logic depth
# ==============================================================================

import argparse
import json
import re


def depth(points):
    """Cells on the path after its startpoint, and those that are not buffers."""
    cells = []
    for point in points[1:]:
        if point["instance"] and (not cells or cells[-1][0] != point["instance"]):
            cells.append((point["instance"], point["cell"]))
    logic = [cell for cell in cells[:-1] if not re.match(r"(BUF|INV|HB)", cell[1])]
    return len(cells) - 1, len(logic)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--by-unit", action="store_true", help="worst path into each unit")
    args = parser.parse_args()
    checks = json.load(open(args.paths))["checks"]
    if args.by_unit:
        units = {}
        for check in checks:
            parts = check["endpoint"].split("/")[0].split(".")
            unit = ".".join(parts[:3] if parts[0].startswith("g_") else parts[:1])
            units.setdefault(unit, check)
        checks = sorted(units.values(), key=lambda check: check["slack"])
    print(f"{'slack ps':>9}  {'cells':>5}  {'logic':>5}  startpoint -> endpoint")
    for check in checks[:args.count]:
        cells, logic = depth(check["source_path"])
        slack = check["slack"] * 1e12
        print(f"{slack:9.1f}  {cells:5d}  {logic:5d}  {check['startpoint']} -> {check['endpoint']}")


if __name__ == "__main__":
    main()

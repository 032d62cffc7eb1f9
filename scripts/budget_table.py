#!/usr/bin/env python3
# ==============================================================================
# budget_table.py
# Port budgets against flat and partition slack
# ==============================================================================

# Run as: scripts/budget_table.py --flat DIR --out FILE.rst [--csv FILE.csv]
# DIR holds LEVEL/MODE_CORNER/ports.csv from scripts/flat_timing.tcl.

import argparse
import csv
import fnmatch
import sys
import tomllib
from pathlib import Path

TOP = "arq_link"
PARTITIONS = ["lane_decoder", "tx_engine"]
MODE = "func"
SETUP_CORNER = "slow"
HOLD_CORNER = "fast"


def budgets(partition):
    """The func entries of [[timing.port]], in the order that binds."""
    configuration = tomllib.loads(Path(f"signoff/{partition}.toml").read_text())
    entries = []
    for name in configuration.get("include", []):
        entries += tomllib.loads(Path(name).read_text()).get("timing", {}).get("port", [])
    entries += configuration.get("timing", {}).get("port", [])
    return [entry for entry in entries if MODE in entry.get("modes", [MODE])]


def budget_ps(entries, port, direction):
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if fnmatch.fnmatchcase(port, entry["name"]) and key in entry:
            return round(entry[key][1] * 1000)
    return None


def read_ports(path):
    if not path.exists():
        sys.exit(f"FAIL {path} is missing, run make check-flat-timing first")
    with open(path) as handle:
        return {(row["instance"], row["group"], row["direction"]): row for row in csv.DictReader(handle)}


def slack(rows, key, column):
    row = rows.get(key)
    return "" if row is None or row[column] == "none" else row[column]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--csv")
    arguments = parser.parse_args()
    flat = Path(arguments.flat)

    top_setup = read_ports(flat / TOP / f"{MODE}_{SETUP_CORNER}" / "ports.csv")
    top_hold = read_ports(flat / TOP / f"{MODE}_{HOLD_CORNER}" / "ports.csv")

    records = []
    lines = []
    for partition in PARTITIONS:
        entries = budgets(partition)
        alone_setup = read_ports(flat / partition / f"{MODE}_{SETUP_CORNER}" / "ports.csv")
        alone_hold = read_ports(flat / partition / f"{MODE}_{HOLD_CORNER}" / "ports.csv")
        instances = sorted({row["instance"] for row in top_setup.values() if row["partition"] == partition})
        setup_rows = []
        hold_rows = []
        for (_, group, direction), row in alone_setup.items():
            values = sorted({budget_ps(entries, port, direction) for port in row["ports"].split()},
                            key=lambda value: -1 if value is None else value)
            budget = " or ".join("none" if value is None else str(value) for value in values)
            key = (partition, group, direction)
            setup = [slack(top_setup, (instance, group, direction), "setup_ps") for instance in instances]
            hold = [slack(top_hold, (instance, group, direction), "hold_ps") for instance in instances]
            alone = [slack(alone_setup, key, "setup_ps"), slack(alone_hold, key, "hold_ps")]
            setup_rows.append([group, direction, budget, alone[0], *setup])
            hold_rows.append([group, direction, budget, alone[1], *hold])
            for instance, setup_slack, hold_slack in zip(instances, setup, hold):
                records.append([partition, instance, group, direction, budget,
                                setup_slack, hold_slack, alone[0], alone[1]])

        lines += [f"Setup slack of {partition} ports (ps), {MODE} mode, {SETUP_CORNER} corner.", ""]
        lines += rst_table(["Ports", "Direction", "Budget", partition, *instances], setup_rows)
        lines += ["", f"Hold slack of {partition} ports (ps), {MODE} mode, {HOLD_CORNER} corner.", ""]
        lines += rst_table(["Ports", "Direction", "Budget", partition, *instances], hold_rows)
        lines.append("")

    Path(arguments.out).write_text("\n".join(lines))
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["partition", "instance", "ports", "direction", "budget_ps",
                             "flat_setup_ps", "flat_hold_ps", "partition_setup_ps", "partition_hold_ps"])
            writer.writerows(records)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Hand-off views agree on every level's pins
# ==============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")
GDS_HEADER = b"\x00\x06\x00\x02"
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}


def bit(name):
    """Base name and index of a pin bit, rx_data[3] or clk."""
    found = re.fullmatch(r"(.+?)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def ports(bits):
    """Pins by base name: direction and width, from (name, direction) bits."""
    grouped = {}
    problems = []
    for name, direction in bits:
        base, index = bit(name)
        port = grouped.setdefault(base, {"direction": direction, "indices": set()})
        if port["direction"] != direction:
            problems.append(f"{base} has bits of direction {port['direction']} and {direction}")
        port["indices"].add(index)
    result = {}
    for base, port in grouped.items():
        indices = port["indices"]
        if None in indices and len(indices) > 1:
            problems.append(f"{base} is both a scalar and a bus")
        width = 1 if indices == {None} else len(indices)
        if None not in indices and sorted(indices) != list(range(width)):
            problems.append(f"{base} has bits {sorted(indices)}, not 0 to {width - 1}")
        result[base] = (port["direction"], width)
    return result, problems


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def lef_pins(path, level):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(level)}\n(.*?)^END {re.escape(level)}\b", text, re.M | re.S)
    if not macro:
        return None, set(), [f"no MACRO {level}"]
    signals = []
    supplies = set()
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1[ \t]*$", macro.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        signals.append((name, direction.group(1).lower() if direction else "none"))
    found, problems = ports(signals)
    return found, supplies, problems


def liberty_pins(path, level):
    text = path.read_text()
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(level)}"?\s*\)\s*{{', text)
    if not cell:
        return None, [f"no cell {level}"]
    widths = {name: int(width) for name, width in
              re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*{[^}]*?bit_width\s*:\s*(\d+)', text)}
    bits = re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*{\s*direction\s*:\s*(\w+)', text[cell.end():])
    found, problems = ports(bits)
    for bus, bus_type in re.findall(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*{\s*bus_type\s*:\s*"?(\w+)"?', text[cell.end():]):
        if bus in found and widths.get(bus_type) != found[bus][1]:
            problems.append(f"bus {bus} is of type {bus_type} ({widths.get(bus_type)} bits) "
                            f"with {found[bus][1]} bit pins")
    return found, problems


def netlist_ports(path, level):
    """Ports of the level's module, and the masters of its instances."""
    text = path.read_text()
    module = re.search(rf"^module {re.escape(level)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        return None, set(), [f"no module {level}"]
    listed = {name.strip() for name in module.group(1).split(",")}
    body = module.group(2)
    found = {}
    problems = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in (item.strip() for item in names.split(",")):
            found[name] = (DIRECTIONS[direction], width)
    if set(found) != listed:
        problems.append(f"port list and declarations differ in {sorted(set(found) ^ listed)[:4]}")
    masters = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", body, re.M)) - {"input", "output", "inout", "wire", "assign"}
    return found, masters, problems


def sdc_ports(path):
    text = path.read_text()
    names = set()
    for group in re.findall(r"get_ports\s+{([^}]*)}", text) + re.findall(r"get_ports\s+([^\s\]{}]+)", text):
        names.update(group.split())
    return text, {bit(name)[0] for name in names}


# ------------------------------------------------------------------------------
# Checks of one level
# ------------------------------------------------------------------------------

def compare(label, found, reference, problems):
    for name in sorted(set(reference) - set(found)):
        problems.append(f"{label} has no pin {name}")
    for name in sorted(set(found) - set(reference)):
        problems.append(f"{label} has pin {name}, which the netlist has not")
    for name in sorted(set(found) & set(reference)):
        direction, width = found[name]
        expected_direction, expected_width = reference[name]
        if direction != expected_direction:
            problems.append(f"{label} pin {name} is {direction}, the netlist's {expected_direction}")
        if width != expected_width:
            problems.append(f"{label} pin {name} is {width} bits, the netlist's {expected_width}")


def check_level(folder, level):
    problems = []
    names = {
        "gds": f"{level}.gds",
        "lef": f"{level}.lef",
        "netlist": f"{level}.v",
        "netlist_physical": f"{level}_physical.v",
        "spef": f"{level}.spef",
    }
    names.update({f"sdc_{mode}": f"{level}_{mode}.sdc" for mode in MODES})
    names.update({f"liberty_{corner}": f"{level}_{corner}.lib" for corner in CORNERS})
    missing = [name for name in names.values() if not (folder / name).is_file()]
    problems.extend(f"missing {name}" for name in missing)

    def present(kind):
        return names[kind] not in missing

    if not present("netlist"):
        return problems
    reference, masters, found_problems = netlist_ports(folder / names["netlist"], level)
    problems.extend(f"{names['netlist']}: {text}" for text in found_problems)
    if reference is None:
        return problems
    physical_cells = sorted(m for m in masters if m.startswith(PHYSICAL_CELLS))
    if physical_cells:
        problems.append(f"{names['netlist']} holds physical cells ({', '.join(physical_cells[:3])})")
    supplies = set()

    if present("lef"):
        pins, supplies, found_problems = lef_pins(folder / names["lef"], level)
        problems.extend(f"{names['lef']}: {text}" for text in found_problems)
        if pins is not None:
            compare(names["lef"], pins, reference, problems)
            if not supplies:
                problems.append(f"{names['lef']} has no supply pin")
    for name in sorted(supplies & set(reference)):
        problems.append(f"{names['netlist']} has the supply port {name}")

    for corner in CORNERS:
        kind = f"liberty_{corner}"
        if not present(kind):
            continue
        pins, found_problems = liberty_pins(folder / names[kind], level)
        problems.extend(f"{names[kind]}: {text}" for text in found_problems)
        if pins is not None:
            signal_pins = {name: value for name, value in pins.items() if name not in supplies}
            compare(names[kind], signal_pins, reference, problems)

    if present("netlist_physical"):
        pins, masters, found_problems = netlist_ports(folder / names["netlist_physical"], level)
        problems.extend(f"{names['netlist_physical']}: {text}" for text in found_problems)
        if pins is not None:
            signal_pins = {name: value for name, value in pins.items() if name not in supplies}
            compare(names["netlist_physical"], signal_pins, reference, problems)
            for name in sorted(supplies - set(pins)):
                problems.append(f"{names['netlist_physical']} has no supply port {name}")

    bits = sum(width for _, width in reference.values())
    print(f"info  {level}: {len(reference)} ports of {bits} bits, supplies {' '.join(sorted(supplies)) or 'none'}")

    for mode in MODES:
        kind = f"sdc_{mode}"
        if not present(kind):
            continue
        text, named = sdc_ports(folder / names[kind])
        if "create_clock" not in text:
            problems.append(f"{names[kind]} defines no clock")
        value = "1" if mode == "shift" else "0"
        if not re.search(rf"set_case_analysis {value} \[get_ports {{?scan_en}}?\]", text):
            problems.append(f"{names[kind]} does not hold scan_en at {value}")
        for name in sorted(named - set(reference)):
            problems.append(f"{names[kind]} names port {name}, which the netlist has not")

    if present("spef"):
        with open(folder / names["spef"], errors="replace") as file:
            head = "".join(file.readline() for _ in range(4))
        if not head.startswith("*SPEF") or f'*DESIGN "{level}"' not in head:
            problems.append(f"{names['spef']} is no SPEF of {level}")
    if present("gds"):
        with open(folder / names["gds"], "rb") as file:
            if file.read(4) != GDS_HEADER:
                problems.append(f"{names['gds']} is no GDSII stream")
    return problems


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(root, levels, hashes):
    problems = []
    path = root / "manifest.json"
    if not path.is_file():
        return ["missing manifest.json"]
    manifest = json.loads(path.read_text())
    for level in sorted(set(levels) ^ set(manifest["levels"])):
        problems.append(f"manifest and folders differ in level {level}")
    for level, record in manifest["levels"].items():
        listed = set()
        for item in record["files"]:
            listed.add(item["file"])
            file = root / level / item["file"]
            if not file.is_file():
                problems.append(f"manifest lists {level}/{item['file']}, which is missing")
                continue
            if file.stat().st_size != item["bytes"]:
                problems.append(f"{level}/{item['file']} has {file.stat().st_size} bytes, the manifest {item['bytes']}")
            elif hashes and sha256(file) != item["sha256"]:
                problems.append(f"{level}/{item['file']} differs from its sha256 in the manifest")
            if not item.get("made_by", {}).get("stage"):
                problems.append(f"{level}/{item['file']} has no stage in the manifest")
        if (root / level).is_dir():
            for name in sorted({p.name for p in (root / level).iterdir()} - listed):
                problems.append(f"{level}/{name} is not in the manifest")

    # Flat timing reports and the budget table go with the views.
    if "flat_timing" not in manifest:
        problems.append("manifest has no flat timing reports")
        return problems
    for item in manifest["flat_timing"]:
        file = root / "flat" / item["file"]
        if not file.is_file():
            problems.append(f"manifest lists flat/{item['file']}, which is missing")
        elif file.stat().st_size != item["bytes"] or (hashes and sha256(file) != item["sha256"]):
            problems.append(f"flat/{item['file']} differs from the manifest")
    if not any(item["file"] == "budget_table.rst" for item in manifest["flat_timing"]):
        problems.append("manifest has no budget table")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--hashes", action="store_true", help="also compare every file's sha256")
    args = parser.parse_args()

    levels = sorted(p.name for p in args.handoff.iterdir() if p.is_dir() and p.name != "logs") \
        if args.handoff.is_dir() else []
    results = {"levels": [] if levels else [f"no levels in {args.handoff}"]}
    levels = [level for level in levels if level != "flat"]
    if levels and args.top not in levels:
        results["levels"].append(f"missing level {args.top}")
    results["manifest"] = check_manifest(args.handoff, levels, args.hashes) if levels else []
    for level in levels:
        results[level] = check_level(args.handoff / level, level)
    for item, found in results.items():
        for text in found:
            print(f"FAIL  {item}: {text}")
    failed = sum(1 for found in results.values() if found)
    print(f"views: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

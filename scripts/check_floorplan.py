#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Floorplan and scan targets on a placed database
# ==============================================================================

# Run as: openroad -python -exit scripts/check_floorplan.py LEVEL ODB [OUTLINE]

import json
import re
import sys
from pathlib import Path

import odb

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION = {"lane_decoder": 54.0, "tx_engine": 52.0}
UTILIZATION_TOLERANCE = 1.0
ASPECT = (1.386, 1.414)
CHANNEL_MAX = 12.0
CHAINS = 8
TOP_SIGNAL_LAYER = {"lane_decoder": "M6", "tx_engine": "M6", "arq_link": "M7"}
SUPPLY_LAYERS = {"lane_decoder": {"M6"}, "tx_engine": {"M6"}, "arq_link": {"M9"}}
HOLD_STRIP = 4.0
HOLD_STRIP_LIMIT = 65
SIDES = {
    "lane_decoder": [
        (r"rx_", "west"),
        (r"(seg|vrd|cfg)_", "east"),
        (r"clk$", "east"),
        (r"(rst_n|scan_)", "north"),
    ],
    "tx_engine": [
        (r"tx[0-3]_", "west"),
        (r"(seg|cfg)_", "west"),
        (r"clk$", "west"),
        (r"(rst_n|scan_)", "north"),
    ],
    "arq_link": [
        (r"dsp_", "west"),
        (r"(ing|egr|req)_", "east"),
        (r"(clk|rst_n|scan_)", "north"),
    ],
}
# A partition's clock pin lies this close to the middle of its edge, so that
# mirrored placements have it at the same place.
CLOCK_PIN_CENTRE = 0.1
# Each transmit output stage register and its port buffer lie this close to
# their DSP pin. A pin's flop, inverter and buffer fill the rows beside the
# pin column, and legalization left four of them 10.0 to 10.3 um away (run
# 023); 15 um of wire costs under 2 ps, against 100 to 300 um along the lane
# channel where placement alone left them.
STAGE_DISTANCE = 15.0
# The decoder column stands this far east of the core's west edge, and each
# receive port's input buffer lies in the rows between, next to its pin.
RX_GAP = 5.184
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def expect(condition, message):
    status = "pass" if condition else "FAIL"
    print(f"{status:4}  {message}")
    if not condition:
        failures.append(message)


def microns(value):
    return value / dbu


def side_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def settings(level):
    """Plain 'set name value' lines of the level's flow settings."""
    found = {}
    for line in Path(f"flow/config/{level}.tcl").read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2).strip("{}")
    return found


level = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[2])
outline = json.loads(Path(sys.argv[3]).read_text()) if len(sys.argv) > 3 else None
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
config = settings(level)

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
srams = [inst for inst in macros if inst.getMaster().getName().startswith("fakeram")]
partitions = [inst for inst in macros if not inst.getMaster().getName().startswith("fakeram")]
partition_names = {inst.getName() for inst in partitions}
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
# Filler and taps fill whatever the logic leaves, so the keep-out and halo
# checks below read only logic cells.
logic = [inst for inst in cells if not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]
core_area = microns(core.dx()) * microns(core.dy())
cell_area = sum(microns(i.getMaster().getWidth()) * microns(i.getMaster().getHeight()) for i in cells)
macro_area = sum(microns(i.getMaster().getWidth()) * microns(i.getMaster().getHeight()) for i in macros)
placed_utilization = 100.0 * (cell_area + macro_area) / core_area
print(f"info  die {microns(die.dx()):.3f} x {microns(die.dy()):.3f} um, "
      f"core {microns(core.dx()):.3f} x {microns(core.dy()):.3f} um, "
      f"placed utilization {placed_utilization:.2f}%")
if level in UTILIZATION:
    expect(outline is not None, "outline of the synthesized netlist is given")
    if outline:
        start = 100.0 * outline["synthesized"]["area"] / core_area
        target = UTILIZATION[level]
        expect(abs(start - target) <= UTILIZATION_TOLERANCE,
               f"starting utilization {start:.2f}% within {UTILIZATION_TOLERANCE} of {target}%")
else:
    aspect = die.dy() / die.dx()
    expect(ASPECT[0] <= aspect <= ASPECT[1], f"outline height/width {aspect:.4f} in {ASPECT[0]}..{ASPECT[1]}")
    expect(die.dy() > die.dx(), "long side runs west and east")

# ------------------------------------------------------------------------------
# Placement legality
# ------------------------------------------------------------------------------

unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
expect(not unplaced, f"every instance is placed ({len(unplaced)} not)")

# ------------------------------------------------------------------------------
# Macros: orientation, pins facing the logic, halos and keep-outs
# ------------------------------------------------------------------------------

halo = float(config.get("macro_halo", "0")) * dbu
for inst in srams:
    box = inst.getBBox()
    expect(inst.getOrient() == "R0",
           f"{inst.getName()} is R0, pins facing west to its logic ({inst.getOrient()})")
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and \
        core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    expect(inside, f"{inst.getName()} lies inside the core")
    strip = (box.xMin() - halo - HOLD_STRIP * dbu, box.yMin(), box.xMin() - halo, box.yMax())
    used = 0.0
    for cell in logic:
        cell_box = cell.getBBox()
        dx = min(cell_box.xMax(), strip[2]) - max(cell_box.xMin(), strip[0])
        dy = min(cell_box.yMax(), strip[3]) - max(cell_box.yMin(), strip[1])
        if dx > 0 and dy > 0:
            used += dx * dy
    density = 100.0 * used / ((strip[2] - strip[0]) * (strip[3] - strip[1]))
    expect(density <= HOLD_STRIP_LIMIT,
           f"{inst.getName()} keep-out at its pins is {density:.0f}% full, at most {HOLD_STRIP_LIMIT}%")
    crowding = [c.getName() for c in logic
                if c.getBBox().xMax() > box.xMin() - halo and c.getBBox().xMin() < box.xMax() + halo
                and c.getBBox().yMax() > box.yMin() - halo and c.getBBox().yMin() < box.yMax() + halo]
    expect(not crowding, f"{inst.getName()} halo holds no cell ({len(crowding)} found)")

if level == "arq_link":
    decoders = sorted((p for p in partitions if p.getName().startswith("u_dec")), key=lambda p: p.getName())
    expect(len(decoders) == 4, f"four decoder placements ({len(decoders)})")
    for lane, inst in enumerate(decoders):
        wanted = "R0" if lane % 2 == 0 else "MX"
        expect(inst.getOrient() == wanted, f"{inst.getName()} is {wanted} ({inst.getOrient()})")
        gap = microns(inst.getBBox().xMin() - core.xMin())
        expect(abs(gap - RX_GAP) < 0.001, f"{inst.getName()} stands {gap:.3f} um east of the west core edge ({RX_GAP})")
    tx = [p for p in partitions if p.getName() == "u_tx"]
    expect(len(tx) == 1 and tx[0].getOrient() == "R0", "u_tx is placed R0")

    # Receive ports: one top cell on the port's net, in the receive rows
    column_x = min(p.getBBox().xMin() for p in decoders)
    rx_ports = [b for b in block.getBTerms() if b.getName().startswith("dsp_rx")]
    unbuffered = []
    outside = []
    for bterm in rx_ports:
        loads = [i for i in bterm.getNet().getITerms() if i.isInputSignal()]
        cells = [i.getInst() for i in loads if not i.getInst().getMaster().isBlock()]
        if len(loads) != 1 or len(cells) != 1:
            unbuffered.append(bterm.getName())
        elif cells[0].getBBox().xMax() > column_x:
            outside.append(bterm.getName())
    expect(rx_ports and not unbuffered,
           f"{len(rx_ports)} receive ports each drive one top cell ({len(unbuffered)} do not"
           + (f", first {unbuffered[0]})" if unbuffered else ")"))
    expect(not outside, f"receive port buffers lie in the rows west of the decoders ({len(outside)} outside"
           + (f", first {outside[0]})" if outside else ")"))

    # Plain channels: the lane channel above each decoder
    ordered = sorted(decoders, key=lambda p: -p.getBBox().yMax())
    edges = [core.yMax()] + [p.getBBox().yMin() for p in ordered]
    tops = [p.getBBox().yMax() for p in ordered]
    for lane, inst in enumerate(ordered):
        channel = microns(edges[lane] - tops[lane])
        expect(0 < channel <= CHANNEL_MAX, f"channel above {inst.getName()} is {channel:.2f} um")
    if tx:
        spine = microns(tx[0].getBBox().xMin() - max(p.getBBox().xMax() for p in decoders))
        print(f"info  spine between decoders and u_tx {spine:.2f} um")

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

top_signal = LAYER_ORDER.index(TOP_SIGNAL_LAYER[level])
wrong_side = []
high_pins = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        expect(layers and layers <= SUPPLY_LAYERS[level], f"supply pin {name} on {sorted(layers)}")
        continue
    for pattern, side in SIDES[level]:
        if re.match(pattern, name):
            break
    else:
        pattern, side = None, None
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if LAYER_ORDER.index(box.getTechLayer().getName()) > top_signal:
                high_pins.append(name)
            if side and side_of(box, die) != side:
                wrong_side.append(f"{name} on {side_of(box, die)}")
    if not bterm.getBPins():
        wrong_side.append(f"{name} has no pin")
expect(not wrong_side, f"every pin on its side ({', '.join(wrong_side[:4])})")
expect(not high_pins, f"no signal pin above {TOP_SIGNAL_LAYER[level]} ({', '.join(high_pins[:4])})")

if level in ("lane_decoder", "tx_engine"):
    clock = block.findBTerm("clk")
    boxes = [box for pin in clock.getBPins() for box in pin.getBoxes()] if clock else []
    expect(len(boxes) == 1, f"one clock pin shape ({len(boxes)})")
    if boxes:
        offset = microns((boxes[0].yMin() + boxes[0].yMax()) / 2 - (die.yMin() + die.yMax()) / 2)
        expect(abs(offset) <= CLOCK_PIN_CENTRE,
               f"clock pin {offset:+.3f} um from the middle of its edge, at most {CLOCK_PIN_CENTRE}")

if level == "arq_link":
    far = []
    staged = 0
    for bterm in block.getBTerms():
        if not re.match(r"dsp_tx[0-3]_", bterm.getName()) or bterm.getNet() is None:
            continue
        pin = bterm.getBPins()[0].getBBox()
        pin_x, pin_y = (pin.xMin() + pin.xMax()) / 2, (pin.yMin() + pin.yMax()) / 2
        # Port buffer, then the stage register that drives it
        net = bterm.getNet()
        for step in range(3):
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            if len(drivers) != 1:
                break
            inst = drivers[0].getInst()
            box = inst.getBBox()
            distance = microns(abs((box.xMin() + box.xMax()) / 2 - pin_x) + abs((box.yMin() + box.yMax()) / 2 - pin_y))
            if distance > STAGE_DISTANCE:
                far.append(f"{inst.getName()} {distance:.1f} um")
            if inst.getMaster().getName().startswith("SDFH"):
                staged += 1
                break
            inputs = [i for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
            if len(inputs) != 1:
                break
            net = inputs[0].getNet()
    expect(staged == 132, f"every DSP transmit pin driven by a stage register ({staged} of 132)")
    expect(not far, f"stage registers and port buffers within {STAGE_DISTANCE} um of their DSP pins "
                    f"({len(far)} not: {', '.join(far[:4])})")

if level == "arq_link":
    band = outline["band"] if outline else None
    if band:
        south = [b.getName() for b in block.getBTerms() if re.match(r"(ing|egr|req)_", b.getName())
                 and any((box.yMin() + box.yMax()) / 2 > band[3] * dbu
                         for pin in b.getBPins() for box in pin.getBoxes())]
        expect(not south, f"host pins on the south part of the east edge ({len(south)} above the band)")
if level == "tx_engine" and outline:
    for lane, (y0, y1) in enumerate(outline["lane_pins"]):
        off = [b.getName() for b in block.getBTerms() if b.getName().startswith(f"tx{lane}_")
               and any(not y0 * dbu <= (box.yMin() + box.yMax()) / 2 <= y1 * dbu
                       for pin in b.getBPins() for box in pin.getBoxes())]
        expect(not off, f"tx{lane}_ pins at the height of lane channel {lane} ({len(off)} off)")

supply_top = max(SUPPLY_LAYERS[level], key=LAYER_ORDER.index)
too_high = set()
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer().getName() if not wire.isVia() else None
            if layer and LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply_top):
                too_high.add(layer)
expect(not too_high, f"supply grid ends on {supply_top} ({sorted(too_high)})")
expect(config.get("supply_pin_layer") == supply_top,
       f"flow setting supply_pin_layer is {supply_top} ({config.get('supply_pin_layer')})")

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

flops = {i.getName(): i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
plain = [i.getName() for i in block.getInsts() if re.match(r"DFF", i.getMaster().getName())]
expect(not plain, f"every flop is a scan flop ({len(plain)} plain)")


def reached(net, depth=0):
    """Scan inputs, latches, partitions and ports that a net reaches, through buffers.

    Repair buffers a long chain link, nine deep across tx_engine.
    """
    found = []
    if net is None or depth > 24:
        return found
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "SI" and inst.getName() in flops:
            found.append(("flop", inst))
        elif master.startswith("DLL") and pin == "D":
            found.append(("latch", inst))
        elif inst.getName() in partition_names and pin.startswith("scan_in"):
            found.append(("partition", inst))
        elif master.startswith("BUF") and pin == "A":
            found.extend(reached(inst.findITerm("Y").getNet(), depth + 1))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm))
    return found


seen = set()
lengths = []
for chain in range(CHAINS):
    out_name = f"scan_out[{chain}]"
    start = block.findBTerm(f"scan_in[{chain}]")
    net = start.getNet() if start else None
    length = 0
    ending = None
    visited = []
    previous = "port"
    direct = []
    while net is not None:
        targets = reached(net)
        following = [(kind, inst) for kind, inst in targets if kind in ("flop", "partition")]
        if len(following) != 1:
            ending = targets
            break
        kind, inst = following[0]
        if inst.getName() in seen:
            break
        seen.add(inst.getName())
        if kind == "partition":
            if previous == "partition":
                direct.append(inst.getName())
            visited.append(inst.getName())
            net = inst.findITerm(out_name).getNet()
        else:
            length += 1
            net = inst.findITerm("QN").getNet()
        previous = kind
    lengths.append(length)
    ends = ending or []
    if level == "arq_link":
        ok = previous == "flop" and any(kind == "port" and item.getName() == out_name for kind, item in ends)
        expect(ok and len(visited) == len(partitions),
               f"chain {chain} passes {len(visited)} partitions and ends in a top flop at {out_name} ({length} flops)")
        expect(not direct, f"chain {chain} catches every partition output in a top flop ({', '.join(direct)})")
        seen.difference_update(visited)
    else:
        latches = [item for kind, item in ends if kind == "latch"]
        ok = len(latches) == 1 and any(kind == "port" and item.getName() == out_name
                                       for kind, item in reached(latches[0].findITerm("Q").getNet()))
        expect(ok, f"chain {chain} ends in a lockup latch at {out_name} ({length} flops)")
expect(len(seen) == len(flops), f"every scan flop is on a chain ({len(seen)} of {len(flops)})")
if lengths:
    expect(max(lengths) - min(lengths) <= 1, f"chains balanced ({min(lengths)} to {max(lengths)})")

print(f"{'FAIL' if failures else 'PASS'}  check_floorplan {level}: {len(failures)} failed")
sys.exit(1 if failures else 0)
